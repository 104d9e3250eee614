#!/usr/bin/env python3
"""Clock gates, their banks and the power they save"""

import argparse
import collections
import re
import sys

# Clock power of one scan flop and of one idle gate, in uW at 125 MHz. The
# flop figure is sign-off's average for the core-clock flops of revision 1.2
# (run R7), nearly all of it clock pin power; the gate's is its clock pin's
# internal energy (0.0152 pJ a cycle) and pin load (5.0 fF) in the typical
# Liberty.
FLOP_UW = 4.83
GATE_UW = 2.8
# Share of the clock tree that a stopped flop saves: its pin's load and the
# leaf buffers' internal power, 15.2 mW of tree over 8,146 flops and SRAM pins
TREE_UW = 1.5

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    """Return each gate's clock net and each flop's clock net"""
    gates = {}
    flops = collections.defaultdict(list)
    cell, name, pins = None, None, {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cell, name, pins = match.group(1), match.group(2).lstrip("\\"), {}
            if cell is None:
                continue
            for pin, net in PIN.findall(line):
                pins[pin] = net.strip()
            if line.rstrip().endswith(");"):
                if re.match(r"sg13g2_s?lgcp_\d", cell):
                    gates[name] = pins.get("GCLK")
                elif re.match(r"sg13g2_s?dfrbpq?_\d", cell) and "CLK" in pins:
                    flops[pins["CLK"]].append(name)
                cell = None
    return gates, flops


def read_rtl(list_path):
    """Return each module's text, from the RTL files of a file list"""
    modules = {}
    for line in open(list_path):
        path = re.sub(r"//.*", "", line).strip()
        if not path or not path.endswith(".sv"):
            continue
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def balanced(text, start):
    """Return the text inside the parentheses that open at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return None


def gate_enables(modules):
    """Return the child module of every instance and the enable of every gate"""
    children = {}
    enables = {}
    names = "|".join(sorted(modules, key=len, reverse=True))
    for module, text in modules.items():
        for match in re.finditer(rf"\b({names})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", text):
            children[(module, match.group(2))] = match.group(1)
        for match in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", text):
            ports = balanced(text, match.end() - 1) or ""
            enable = re.search(r"\.en\s*\(", ports)
            if enable:
                enables[(module, match.group(1))] = " ".join(balanced(ports, enable.end() - 1).split())
    return children, enables


def bank_of(instance, children, top="wmsp_chip"):
    """Return the module and gate instance names of a gate's path"""
    module = top
    parts = instance.split(".")
    for part in parts[:-1]:
        child = children.get((module, re.sub(r"\[\d+\]$", "", part)))
        if child:
            module = child
    return module, parts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("counts", help="loads and cycles of each gate on the workload")
    parser.add_argument("--goal-mw", type=float, default=50.0)
    parser.add_argument("--before-mw", type=float, required=True, help="power before the gates")
    parser.add_argument("--rtl", help="file list of the RTL, whose gate enables are listed by bank")
    args = parser.parse_args()

    gates, flops = read_netlist(args.netlist)
    if not gates:
        sys.exit(f"gate-plan: FAIL, no clock gate in {args.netlist}")
    counts = {}
    with open(args.counts) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"gate-plan: FAIL, unread line in {args.counts}: {line.strip()}")
            path, loads, cycles = fields
            counts[re.sub(r"^\w+\.dut\.", "", path)] = (int(loads), int(cycles))

    # One row a gate: its bank, its load share and the power it saves
    rows = []
    for gate, net in sorted(gates.items()):
        instance = re.sub(r"\.u_cell$", "", gate)
        if instance not in counts:
            sys.exit(f"gate-plan: FAIL, no workload count for {instance}")
        loads, cycles = counts[instance]
        if cycles == 0:
            sys.exit(f"gate-plan: FAIL, the clock of {instance} never ran")
        bank = len(flops.get(net, []))
        duty = loads / cycles
        scale = (cycles / max(count[1] for count in counts.values())) if counts else 1.0
        saving = (bank * (FLOP_UW + TREE_UW) * (1.0 - duty) - GATE_UW) * scale
        rows.append((instance, bank, duty, saving))

    # Print the gates by unit, then the sum against the goal
    print(f"# Written by flow/gate_plan.py (make rev13-gate-plan) from {args.netlist}, {args.counts}"
          + (f" and {args.rtl}" if args.rtl else ""))
    units = collections.OrderedDict()
    print(f"{'gate':<58} {'flops':>6} {'loads':>7} {'saves uW':>9}")
    for instance, bank, duty, saving in rows:
        print(f"{instance:<58} {bank:>6} {100 * duty:>6.2f}% {saving:>9.1f}")
        unit = instance.split(".")[1] if instance.count(".") > 1 else instance
        entry = units.setdefault(unit, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += bank
        entry[2] += saving
    print()
    print(f"{'unit':<20} {'gates':>6} {'flops':>6} {'saves mW':>9}")
    for unit, (count, bank, saving) in units.items():
        print(f"{unit:<20} {count:>6} {bank:>6} {saving / 1000:>9.2f}")
    total = sum(row[3] for row in rows) / 1000
    after = args.before_mw - total
    # List each gate of the RTL once, with its copies, flops, loads and enable
    if args.rtl:
        children, enables = gate_enables(read_rtl(args.rtl))
        banks = collections.OrderedDict()
        for instance, bank, duty, saving in rows:
            key = bank_of(instance, children)
            entry = banks.setdefault(key, [0, 0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += bank
            entry[2] += duty
            entry[3] += saving
        print()
        print(f"{'module':<16} {'gate':<22} {'copies':>6} {'flops':>6} {'loads':>7} {'saves uW':>9}  enable")
        for (module, gate), (copies, bank, duty, saving) in banks.items():
            if (module, gate) not in enables:
                sys.exit(f"gate-plan: FAIL, no enable of {gate} found in module {module}")
            print(f"{module:<16} {gate:<22} {copies:>6} {bank:>6} {100 * duty / copies:>6.2f}% {saving:>9.1f}  "
                  f"{enables[(module, gate)]}")
        print()

    print(f"gate-plan: {len(rows)} gates, {sum(row[1] for row in rows)} flops behind them, "
          f"{total:.2f} mW saved, {after:.2f} mW expected against the goal of {args.goal_mw:.1f} mW")
    if any(row[1] == 0 for row in rows):
        print("gate-plan: gates with no flop behind them: " +
              ", ".join(row[0] for row in rows if row[1] == 0))


if __name__ == "__main__":
    main()
