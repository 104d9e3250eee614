#!/usr/bin/env python3
"""Write the design description of a speed grade of revision 1.1.

Generated file: the grade's design.json is written by this script from the
design description of the revision 1.1 copy. The RTL, bench and data stay
those of the copy. The core clock takes the grade's period, and every bench
run gets it as +period_ns, which the bench reads for its core clock.

usage: design_grade.py COPY_DESIGN_JSON PERIOD_NS
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_grade.py COPY_DESIGN_JSON PERIOD_NS")
    source, period_text = sys.argv[1], sys.argv[2]
    period = float(period_text)
    with open(source) as handle:
        design = json.load(handle)

    # Set the core clock's period and target
    cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(cores) != 1 or design["clocks"][0] is not cores[0]:
        sys.exit("design_grade: FAIL, core_clk is not the first clock of " + source)
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period

    # Give every bench run the period
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        sys.exit("design_grade: FAIL, the bench runs of " + source + " are missing or set a period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period_text}" for run in runs]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
