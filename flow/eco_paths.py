#!/usr/bin/env python3
"""Flow and sign-off setup slack of the ECO layout, endpoint by endpoint.

Reads the ten worst setup endpoints of the ECO's timing round (the flow's
table of one mode and corner) and the sign-off run's own slack of the same
endpoints, and prints them side by side with their difference. Fails when
the round and sign-off differ by more than the bound on any of them.

usage: eco_paths.py FLOW_TSV SIGNOFF_STA_TSV [BOUND_NS]
"""
import sys


def flow_slacks(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "endpoint", "startpoint", "slack_ns"]:
            sys.exit(f"eco-paths: FAIL, {path} has no timing round header")
        for line in table:
            check, endpoint, startpoint, slack = line.rstrip("\n").split("\t")
            if check == "setup":
                rows.append((endpoint, startpoint, float(slack)))
    if len(rows) < 10:
        sys.exit(f"eco-paths: FAIL, {path} lists {len(rows)} setup endpoints, not 10")
    return rows[:10]


def signoff_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or len(fields) < 6:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"eco-paths: FAIL, no setup slack in {path}")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: eco_paths.py FLOW_TSV SIGNOFF_STA_TSV [BOUND_NS]")
    bound = float(sys.argv[3]) if len(sys.argv) == 4 else 0.05
    flow = flow_slacks(sys.argv[1])
    signoff = signoff_slacks(sys.argv[2])
    print(f"{'endpoint':58} {'flow':>8} {'sign-off':>9} {'diff':>7}")
    worst = 0.0
    for endpoint, _, slack in flow:
        if endpoint not in signoff:
            sys.exit(f"eco-paths: FAIL, sign-off gives no slack for {endpoint}")
        other = signoff[endpoint]
        worst = max(worst, abs(slack - other))
        print(f"{endpoint:58} {slack:8.3f} {other:9.3f} {slack - other:+7.3f}")
    print(f"eco-paths: largest difference {worst:.3f} ns over the ten worst setup endpoints")
    if worst > bound:
        sys.exit(f"eco-paths: FAIL, the round differs from sign-off by more than {bound:.3f} ns")
    print(f"eco-paths: PASS, within {bound:.3f} ns")


if __name__ == "__main__":
    main()
