#!/usr/bin/env python3
"""Power by unit and cell group"""

import argparse
import collections
import re
import sys

UNITS = [
    "adc_rx", "calib", "sequencer", "labeler", "features", "closer",
    "out_tx", "spi_regs", "mbist", "clock_reset",
]
SRAMS = ["ref0", "ref1", "ref2", "ref3", "parent", "free", "feat0", "feat1", "feat2",
         "lmap0", "lmap1", "lmap2", "ofifo"]
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$|^sg13g2_dllrq_\d$")
GATE = re.compile(r"^sg13g2_(s)?lgcp_\d$")
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^sg13g2_(IOPad\w+|Corner|Filler\d+)$|^bondpad_")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")
SPARE = re.compile(r"^spare_\d+_")
PASSIVE = re.compile(r"^sg13g2_(decap_\d+|fill_\d+|antennanp|tiehi|tielo)$")


def group_of(instance, cell):
    """Name the group that one instance's power is summed into"""
    if MACRO.match(cell):
        match = re.match(r"^u_core\.u_(\w+)\.", instance)
        return f"SRAM {match.group(1) if match else instance}"
    if PAD.match(cell):
        return "pads"
    if CLOCK_TREE.match(instance):
        return "clock tree buffers"
    if SPARE.match(instance):
        return "spare cells"
    if PASSIVE.match(cell):
        return "decap, fill, ties and diodes"
    match = re.match(r"^u_core\.u_(\w+)\.", instance)
    unit = match.group(1) if match else None
    if unit in SRAMS:
        unit = "SRAM wrappers"
    elif unit not in UNITS:
        unit = None
    if unit is None:
        if re.match(r"^(hold|rebuffer|split|load_slew|fanout|remap|wire|input|output|max_cap|max_length)\d", instance):
            return "repair and hold buffers"
        return "logic without a unit name"
    if GATE.match(cell):
        return f"{unit} clock gates"
    if FLOP.match(cell):
        return f"{unit} flops"
    return f"{unit} logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--total", type=float, help="sign-off's power_mw, which the sum must match")
    args = parser.parse_args()

    groups = collections.OrderedDict()
    rows = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power-units: FAIL, unexpected header in {args.instances}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power-units: FAIL, line {number} of {args.instances} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power-units: FAIL, line {number} of {args.instances} is not numeric")
            entry = groups.setdefault(group_of(instance, cell), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            rows += 1
    if rows == 0:
        sys.exit(f"power-units: FAIL, {args.instances} lists no instance")

    # Print the groups largest first, then the total
    total = [sum(entry[index] for entry in groups.values()) for index in range(5)]
    print(f"{'group':<32} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for name, entry in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"{name:<32} {entry[0]:>7} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>9.3f} "
              f"{entry[3] * 1e3:>8.4f} {entry[4] * 1e3:>9.3f}")
    print(f"{'total':<32} {total[0]:>7} {total[1] * 1e3:>9.3f} {total[2] * 1e3:>9.3f} "
          f"{total[3] * 1e3:>8.4f} {total[4] * 1e3:>9.3f}")

    # Hold the sum to sign-off's own figure
    if args.total is not None:
        difference = abs(total[4] * 1e3 - args.total)
        if difference > 0.01:
            sys.exit(f"power-units: FAIL, the instances sum to {total[4] * 1e3:.3f} mW, sign-off reports {args.total:.3f} mW")
        print(f"power-units: PASS, the sum matches sign-off's {args.total:.3f} mW within {difference:.4f} mW")


if __name__ == "__main__":
    main()
