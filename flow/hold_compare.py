#!/usr/bin/env python3
"""Hold slack of every endpoint, sign-off's beside the flow's.

Sign-off extracts the clock trunk's double-width wires with the resistance
of the rule table's single width, about 1.6 times what the flow's extraction
gives them at their drawn width (runs/extraction.rst). The two therefore
disagree on hold where the launch and capture clocks run through different
lengths of trunk. This joins sign-off's hold slack at the fast corner with
the flow's, endpoint for endpoint and mode for mode, and fails where an
endpoint has negative hold slack with the flow's parasitics, or where an
endpoint could not be timed.

usage: hold_compare.py endpoints SIGNOFF_TIMING_DIR OUT_TSV
       hold_compare.py compare JOINED_TSV
"""
import os
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNER = "fast_1p32V_m40C"
BOUND_NS = 0.05


def fail(message):
    print(f"hold-compare: FAIL, {message}")
    sys.exit(1)


def endpoints(timing_dir, out_path):
    total = 0
    with open(out_path, "w") as out:
        out.write("mode\tendpoint\tsignoff_ns\n")
        for mode in MODES:
            path = os.path.join(timing_dir, mode, CORNER, "sta.tsv")
            if not os.path.exists(path):
                fail(f"missing sign-off table {path}")
            slacks = {}
            with open(path) as table:
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or fields[1] != "min":
                        continue
                    if len(fields) < 6:
                        fail(f"unparsed slack line in {path}: {line.strip()}")
                    endpoint, slack = fields[5], float(fields[4])
                    slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            if not slacks:
                fail(f"no hold slack in {path}")
            for endpoint, slack in sorted(slacks.items()):
                out.write(f"{mode}\t{endpoint}\t{slack:.4f}\n")
            total += len(slacks)
            print(f"hold-compare: {mode}: {len(slacks)} endpoints from {path}")
    print(f"hold-compare: wrote {total} endpoints to {out_path}")


def compare(joined_path):
    rows = []
    with open(joined_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["mode", "endpoint", "signoff_ns", "flow_ns"]:
            fail(f"{joined_path} has no joined table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {joined_path}: {line.strip()}")
            mode, endpoint, signoff, flow = fields
            if flow in ("missing", "untimed"):
                fail(f"{mode} endpoint {endpoint} is {flow} in the flow's session")
            rows.append((mode, endpoint, float(signoff), float(flow)))
    if not rows:
        fail(f"no endpoint in {joined_path}")

    print(f"{'mode':8} {'endpoints':>9} {'sign-off worst':>14} {'flow worst':>10} "
          f"{'flow - sign-off':>21} {'over bound':>10}")
    for mode in MODES:
        subset = [row for row in rows if row[0] == mode]
        if not subset:
            fail(f"no {mode} endpoint in {joined_path}")
        differences = [flow - signoff for _, _, signoff, flow in subset]
        over = sum(1 for difference in differences if abs(difference) > BOUND_NS)
        print(f"{mode:8} {len(subset):9d} {min(row[2] for row in subset):14.4f} "
              f"{min(row[3] for row in subset):10.4f} "
              f"{min(differences):+10.4f} {max(differences):+10.4f} {over:10d}")

    ranked = sorted(rows, key=lambda row: row[3] - row[2])
    print("\nwhere sign-off reads the most hold slack above the flow's:")
    for mode, endpoint, signoff, flow in ranked[:5]:
        print(f"  {mode:8} {endpoint[-58:]:58} sign-off {signoff:7.4f} flow {flow:7.4f} {flow - signoff:+.4f}")
    print("where sign-off reads the least hold slack below the flow's:")
    for mode, endpoint, signoff, flow in ranked[-5:]:
        print(f"  {mode:8} {endpoint[-58:]:58} sign-off {signoff:7.4f} flow {flow:7.4f} {flow - signoff:+.4f}")
    print("lowest flow slack:")
    for mode, endpoint, signoff, flow in sorted(rows, key=lambda row: row[3])[:5]:
        print(f"  {mode:8} {endpoint[-58:]:58} sign-off {signoff:7.4f} flow {flow:7.4f} {flow - signoff:+.4f}")

    negative = [row for row in rows if row[3] < 0]
    if negative:
        mode, endpoint, signoff, flow = min(negative, key=lambda row: row[3])
        fail(f"{len(negative)} endpoints miss hold with the flow's parasitics, "
             f"worst {mode} {endpoint} {flow:+.4f} ns (sign-off {signoff:+.4f} ns)")
    print(f"hold-compare: PASS, {len(rows)} endpoints of {len(MODES)} modes hold with the flow's "
          f"parasitics, worst {min(row[3] for row in rows):+.4f} ns")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "endpoints":
        endpoints(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "compare":
        compare(sys.argv[2])
    else:
        sys.exit(__doc__)
