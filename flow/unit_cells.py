#!/usr/bin/env python3
"""Cells and area by unit"""

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SLOW_LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
] + [
    f"{KIT}/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib"
    for macro in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_512x16_c2_bm_bist",
        "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_256x32_c2_bm_bist",
    )
]

UNIT_ORDER = [
    "adc_rx", "calib", "sequencer", "labeler", "features", "closer",
    "out_tx", "spi_regs", "mbist", "clock_reset", "SRAM wrappers",
]
RING_CELL = re.compile(r"^sg13g2_(Corner|Filler\d+)$")
WRAPPERS = re.compile(r"^(ref\d|lmap\d|feat\d|parent|free|ofifo|ofifo_clk_mux)$")


def read_liberty(path, cells):
    """Add each cell's area, output pins and storage flag from one Liberty file"""
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        start = position
        while depth > 0:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        outputs = set()
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{([^{}]*)", body):
            if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                outputs.add(pin.group(1))
        storage = re.search(r"\b(ff|latch|ff_bank)\s*\(", body) is not None
        cells[name] = {
            "area": float(area.group(1)) if area else 0.0,
            "outputs": outputs,
            "storage": storage,
        }


def net_names(expression):
    """Split a port connection into its nets, constants dropped"""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for part in re.findall(r"\\\S+|[^,\s]+", expression):
        if re.match(r"^\d+'[bhd]", part):
            continue
        names.append(part.lstrip("\\"))
    return names


def read_netlist(path):
    """Return the instances: name, cell and the nets on each pin"""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(((?:[^()\\]|\\\S+)*)\)", body):
            pins[pin.group(1)] = net_names(pin.group(2))
        instances.append({"cell": cell, "name": name.lstrip("\\"), "pins": pins})
    return instances


def unit_of_name(name):
    """Unit of an instance or net by its name, or None"""
    match = re.match(r"^u_core\.u_(\w+?)(?:\.|\[|$|\$)", name)
    if not match:
        return None
    unit = match.group(1)
    if WRAPPERS.match(unit):
        return "SRAM wrappers"
    return unit


def kind_of(cell, liberty):
    """Flop, logic or buffer, by the cell's Liberty and name"""
    if liberty[cell]["storage"]:
        return "flop"
    if re.match(r"^sg13g2_(buf_\d+|dlygate\w+)$", cell):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/wmsp_chip.v")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    arguments = parser.parse_args()

    # Read the slow corner's cells
    liberty = {}
    for path in SLOW_LIBERTY:
        if not os.path.exists(path):
            print(f"unit-cells: FAIL, missing Liberty {path}")
            return 1
        read_liberty(path, liberty)
    print(f"unit-cells: {len(liberty)} cells read from the slow Liberty files")

    if not os.path.exists(arguments.netlist):
        print(f"unit-cells: FAIL, missing netlist {arguments.netlist}")
        return 1
    instances = read_netlist(arguments.netlist)
    print(f"unit-cells: {len(instances)} instances in {arguments.netlist}")
    # Count the ring's fillers and corners apart, since no timing view has them
    ring_cells = [inst for inst in instances if RING_CELL.match(inst["cell"]) and inst["cell"] not in liberty]
    instances = [inst for inst in instances if not (RING_CELL.match(inst["cell"]) and inst["cell"] not in liberty)]
    missing = sorted({inst["cell"] for inst in instances if inst["cell"] not in liberty})
    if missing:
        print(f"unit-cells: FAIL, cells without Liberty: {' '.join(missing)}")
        return 1

    # Name pads and macros, and the units of named instances
    unit = {}
    for index, inst in enumerate(instances):
        if inst["name"].startswith("u_pad_"):
            unit[index] = "pads"
        elif inst["cell"].startswith("RM_IHPSG13_"):
            unit[index] = "macros"
        else:
            named = unit_of_name(inst["name"])
            if named:
                unit[index] = named
    named_count = len(unit)

    # Map every net to its driver and its loads
    drivers = {}
    loads = collections.defaultdict(list)
    for index, inst in enumerate(instances):
        outputs = liberty[inst["cell"]]["outputs"]
        for pin, nets in inst["pins"].items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # Give a cell the unit of the register it drives by name
    for index, inst in enumerate(instances):
        if index in unit:
            continue
        outputs = liberty[inst["cell"]]["outputs"]
        for pin, nets in inst["pins"].items():
            if pin in outputs:
                for net in nets:
                    if unit_of_name(net):
                        unit[index] = unit_of_name(net)

    # Spread units backwards from the loads, then forwards from the drivers
    # A cell takes the unit that most of its loads (or drivers) belong to,
    # so shared logic goes to its main user. Pads and macros give no unit.
    def spread(direction):
        changed = True
        rounds = 0
        while changed:
            changed = False
            rounds += 1
            for index, inst in enumerate(instances):
                if index in unit:
                    continue
                outputs = liberty[inst["cell"]]["outputs"]
                votes = collections.Counter()
                for pin, nets in inst["pins"].items():
                    if (pin in outputs) != (direction == "loads"):
                        continue
                    for net in nets:
                        neighbours = loads[net] if direction == "loads" else [drivers.get(net)]
                        for other in neighbours:
                            if other is not None and unit.get(other) not in (None, "pads", "macros"):
                                votes[unit[other]] += 1
                if votes:
                    best = max(sorted(votes), key=lambda name: votes[name])
                    unit[index] = best
                    changed = True
        return rounds

    rounds = spread("loads")
    by_loads = len(unit)
    spread("drivers")
    print(f"unit-cells: {named_count} cells named by unit, {by_loads - named_count} placed by their loads "
          f"in {rounds} rounds, {len(unit) - by_loads} by their drivers, "
          f"{len(instances) - len(unit)} left over")

    # Find the logic that feeds each flop's output back to its input
    # The kit has no flop with an enable, so a register that holds its value
    # gets a multiplexer of one or two cells in front of D.
    def inputs_of(index):
        outputs = liberty[instances[index]["cell"]]["outputs"]
        return [net for pin, nets in instances[index]["pins"].items() if pin not in outputs for net in nets]

    holding = 0
    hold_cells = set()
    flops = 0
    for index, inst in enumerate(instances):
        if not liberty[inst["cell"]]["storage"] or "D" not in inst["pins"] or "Q" not in inst["pins"]:
            continue
        flops += 1
        output = inst["pins"]["Q"][0] if inst["pins"]["Q"] else None
        first = drivers.get(inst["pins"]["D"][0]) if inst["pins"]["D"] else None
        if output is None or first is None:
            continue
        if output in inputs_of(first):
            holding += 1
            hold_cells.add(first)
            continue
        for net in inputs_of(first):
            second = drivers.get(net)
            if second is not None and output in inputs_of(second):
                holding += 1
                hold_cells.update((first, second))
                break
    print(f"unit-cells: {holding} of {flops} flops hold their value through logic in front of D, "
          f"{len(hold_cells)} cells in those multiplexers")

    # Sum count and area by unit and kind
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for index, inst in enumerate(instances):
        name = unit.get(index, "no unit")
        kind = "all" if name in ("pads", "macros") else kind_of(inst["cell"], liberty)
        entry = table[name][kind]
        entry[0] += 1
        entry[1] += liberty[inst["cell"]]["area"]

    order = [name for name in UNIT_ORDER if name in table]
    order += sorted(name for name in table if name not in UNIT_ORDER and name not in ("pads", "macros"))
    rows = []
    totals = collections.defaultdict(lambda: [0, 0.0])
    for name in order:
        counts = table[name]
        row = [name]
        cells = 0
        area = 0.0
        for kind in ("flop", "logic", "buffer"):
            count, kind_area = counts[kind]
            row += [count, kind_area]
            cells += count
            area += kind_area
            totals[kind][0] += count
            totals[kind][1] += kind_area
        row += [cells, area]
        rows.append(row)
    standard = ["standard cells"]
    for kind in ("flop", "logic", "buffer"):
        standard += totals[kind]
    standard += [sum(totals[k][0] for k in totals), sum(totals[k][1] for k in totals)]
    rows.append(standard)
    for name in ("macros", "pads"):
        count, area = table[name]["all"]
        rows.append([name, "", "", "", "", "", "", count, area])

    # Print the table, plain or as reStructuredText
    header = ["Unit", "Flops", "Flop um2", "Logic", "Logic um2", "Buffers", "Buffer um2", "Cells", "Area um2"]
    text_rows = [header]
    for row in rows:
        text_rows.append([row[0]] + [
            (f"{value:,.0f}" if isinstance(value, float) else f"{value:,}") if value != "" else ""
            for value in row[1:]
        ])
    widths = [max(len(r[i]) for r in text_rows) for i in range(len(header))]
    if arguments.rst:
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(text_rows[0][i].ljust(widths[i]) for i in range(len(header))).rstrip())
        print(rule)
        for text_row in text_rows[1:]:
            print(" ".join(text_row[0].ljust(widths[0]) if i == 0 else text_row[i].rjust(widths[i])
                           for i in range(len(header))).rstrip())
        print(rule)
    else:
        for text_row in text_rows:
            print("  ".join(text_row[0].ljust(widths[0]) if i == 0 else text_row[i].rjust(widths[i])
                            for i in range(len(header))))
    all_cells = standard[7] + table["macros"]["all"][0] + table["pads"]["all"][0]
    print(f"unit-cells: {standard[7]} standard cells, {all_cells} cells with macros and pads")
    if ring_cells:
        print(f"unit-cells: {len(ring_cells)} pad ring fillers and corners left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
