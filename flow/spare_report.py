#!/usr/bin/env python3
"""Spare cells of a finished layout and their reach

usage: spare_report.py FINAL_DEF [LEF ...]

Counts the spare cells by master with their area, the decap and fill
cells, and for every unit the distance from its cells to the nearest spare
group (group centre to cell origin, Manhattan). Fails when the layout holds
no spare group or a unit lies further than the limit from every group.
"""

import collections
import re
import sys

LIMIT_UM = 400.0


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes = {}
    for lef in sys.argv[2:]:
        text = open(lef).read()
        for match in re.finditer(r"MACRO (\S+)\s(.*?)\nEND \1\s", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(sys.argv[1]).read()).group(1))
    cells = []
    in_components = False
    for line in open(sys.argv[1]):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))

    groups = collections.defaultdict(list)
    masters = collections.Counter()
    spare_area = 0.0
    decap = collections.Counter()
    decap_area = 0.0
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups[match.group(1)].append((x, y))
            masters[master] += 1
            spare_area += sizes.get(master, 0.0)
        elif "decap" in master:
            decap[master] += 1
            decap_area += sizes.get(master, 0.0)
    if not groups:
        print("spare-report: FAIL, the layout holds no spare group")
        return 1
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in groups.values()]

    print(f"spare-report: {len(groups)} groups, {sum(masters.values())} cells, {spare_area:.1f} um2")
    for master, count in sorted(masters.items()):
        print(f"spare-report: {master:24s} {count:5d}")
    for master, count in sorted(decap.items()):
        print(f"spare-report: decap {master:18s} {count:7d}")
    print(f"spare-report: decap area {decap_area:.1f} um2")

    # Distance of each unit's cells to the nearest group
    reach = collections.defaultdict(list)
    for name, master, x, y in cells:
        if name.startswith("spare_") or "fill" in master or "decap" in master or not name.startswith("u_core."):
            continue
        unit = name.split(".")[1]
        if not unit.startswith("u_"):
            continue
        reach[unit].append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    status = 0
    for unit in sorted(reach):
        distances = sorted(reach[unit])
        median = distances[len(distances) // 2]
        worst = distances[-1]
        print(f"spare-report: {unit:16s} {len(distances):6d} cells, nearest group median {median:6.1f} um, worst {worst:6.1f} um")
        if worst > LIMIT_UM:
            print(f"spare-report: FAIL, a cell of {unit} lies {worst:.1f} um from every group")
            status = 1
    if status == 0:
        print(f"spare-report: PASS, every cell of every unit lies within {LIMIT_UM:.0f} um of a group")
    return status


if __name__ == "__main__":
    sys.exit(main())
