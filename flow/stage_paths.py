#!/usr/bin/env python3
"""Slack that each layout stage predicted, beside sign-off's.

The first form lists sign-off's ten worst functional setup endpoints at the
slow corner and ten worst hold endpoints at the fast corner, from its timing
tables, for the stage sessions to time. The second form joins the stages'
tables with sign-off's slack and fails where the routed stage differs from
sign-off by more than the bound.

usage: stage_paths.py endpoints SLOW_STA_TSV FAST_STA_TSV OUT_TSV
       stage_paths.py compare ENDPOINTS_TSV STAGE_TSV... BOUND_NS
"""
import sys

STAGES = ["place", "cts", "grt", "route"]
KINDS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}


def signoff_slacks(path, kind):
    delay, checks = KINDS[kind]
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != delay or fields[2] not in checks:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"stage-paths: FAIL, no {kind} slack in {path}")
    return slacks


def endpoints(slow_path, fast_path, out_path):
    with open(out_path, "w") as out:
        out.write("check\tendpoint\tsignoff_ns\n")
        for kind, path in (("setup", slow_path), ("hold", fast_path)):
            slacks = signoff_slacks(path, kind)
            worst = sorted(slacks.items(), key=lambda item: item[1])[:10]
            if len(worst) < 10:
                sys.exit(f"stage-paths: FAIL, {path} has {len(worst)} {kind} endpoints, not 10")
            for endpoint, slack in worst:
                out.write(f"{kind}\t{endpoint}\t{slack:.4f}\n")
    print(f"stage-paths: wrote the 20 endpoints to {out_path}")


def compare(endpoint_path, stage_paths, bound):
    rows = []
    with open(endpoint_path) as table:
        table.readline()
        for line in table:
            check, endpoint, slack = line.rstrip("\n").split("\t")
            rows.append((check, endpoint, float(slack)))
    predicted = {}
    for path in stage_paths:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["stage", "check", "endpoint", "slack_ns"]:
                sys.exit(f"stage-paths: FAIL, {path} has no stage table header")
            for line in table:
                stage, check, endpoint, slack = line.rstrip("\n").split("\t")
                predicted[(stage, check, endpoint)] = float(slack)

    print(f"{'check':6} {'endpoint':60} " + " ".join(f"{stage:>7}" for stage in STAGES)
          + f" {'sign-off':>8} {'diff':>7}")
    worst = 0.0
    status = 0
    for check, endpoint, slack in rows:
        values = []
        for stage in STAGES:
            key = (stage, check, endpoint)
            if key not in predicted:
                sys.exit(f"stage-paths: FAIL, the {stage} stage gives no {check} slack for {endpoint}")
            values.append(predicted[key])
        difference = values[-1] - slack
        worst = max(worst, abs(difference))
        flag = "" if abs(difference) <= bound else "  MISS"
        if flag:
            status = 1
        print(f"{check:6} {endpoint[-60:]:60} " + " ".join(f"{value:7.3f}" for value in values)
              + f" {slack:8.3f} {difference:+7.3f}{flag}")
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"stage-paths: {verdict}, routed stage within {worst:.3f} ns of sign-off "
          f"over {len(rows)} endpoints (bound {bound:.3f} ns)")
    return status


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "endpoints":
        endpoints(*sys.argv[2:5])
    elif len(sys.argv) >= 5 and sys.argv[1] == "compare":
        sys.exit(compare(sys.argv[2], sys.argv[3:-1], float(sys.argv[-1])))
    else:
        sys.exit(__doc__.split("\n\n")[-1])


if __name__ == "__main__":
    main()
