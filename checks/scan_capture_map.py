#!/usr/bin/env python3
# Capture map of the scan chains

import argparse
import re
import sys

CELL_LIMIT = 40
LEAF_LIMIT = 16

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"scan-capture: FAIL, {text}")
    sys.exit(1)


# Read the logic function of every single-output combinational cell
def read_functions(path):
    functions = {}
    inputs = {}
    cell = None
    sequential = False
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            sequential = False
            inputs[cell] = []
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential = True
            functions.pop(cell, None)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                inputs[cell].append(pin)
            continue
        match = re.match(r"\s*(three_state)\s*:", line)
        if match:
            sequential = True
            functions.pop(cell, None)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and direction == "output" and not sequential:
            if cell in functions:
                functions.pop(cell)
                sequential = True
            else:
                functions[cell] = (pin, match.group(1))
    return {cell: (pin, text, inputs[cell]) for cell, (pin, text) in functions.items()}


# Turn a Liberty function into a SystemVerilog expression of its pin values
def translate(text, values):
    if text.strip() in ("0", "1"):
        return f"1'b{text.strip()}"
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"({values[match.group(1)]})", text)


functions = read_functions(args.liberty)
if not functions:
    fail(f"no cell functions in {args.liberty}")

# Read the chain map, with the brackets unescaped as in the netlist
chain_of = {}
index_of = {}
lengths = [0, 0, 0, 0]
rows = []
with open(args.chains) as source:
    header = source.readline().strip().split(",")
    for line in source:
        fields = line.strip().split(",")
        if len(fields) < 3:
            continue
        rows.append((int(fields[0]), int(fields[1]), fields[2].replace("\\", "")))
for chain, order, name in rows:
    lengths[chain] += 1
offsets = [sum(lengths[:chain]) for chain in range(4)]
for chain, order, name in rows:
    chain_of[name] = chain
    index_of[name] = offsets[chain] + order
if 0 in lengths:
    fail(f"the map {args.chains} has an empty chain")

# Read every cell instance and its pin connections
text = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    pins = {pin: net.lstrip("\\") for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins)
    output = functions[cell][0] if cell in functions else None
    for pin, net in pins.items():
        if pin == output or (name in index_of and pin == "Q"):
            drivers[net] = (name, pin)
missing = [name for name in index_of if name not in instances]
if missing:
    fail(f"{len(missing)} flops of the map are not in the netlist, {missing[0]} first")


# Express a net by the loaded values of flops of one chain, through
# combinational cells only
def cone(net, chain, budget):
    if net in ("1'b0", "1'b1"):
        return net, set()
    driver = drivers.get(net)
    if driver is None:
        return None
    name, pin = driver
    if name in index_of:
        if chain_of[name] != chain:
            return None
        return f"loaded[{index_of[name]}]", {name}
    cell, pins = instances[name]
    if cell not in functions:
        return None
    budget[0] -= 1
    if budget[0] < 0:
        return None
    output, function, inputs = functions[cell]
    values = {}
    leaves = set()
    for input_pin in inputs:
        if input_pin not in pins:
            return None
        result = cone(pins[input_pin], chain, budget)
        if result is None:
            return None
        values[input_pin] = result[0]
        leaves |= result[1]
    return translate(function, values), leaves


# Name a flat net or pin for a hierarchical reference
def reference(name):
    return f"dut.\\{name} "


# Find the clock gate, if any, behind a flop's clock pin, through the
# buffers and inverters of the tree
gate_of_net = {}
for name, (cell, pins) in instances.items():
    if re.match(r"sg13g2_s?lgcp_\d", cell) and "GCLK" in pins:
        gate_of_net[pins["GCLK"]] = name


def clock_gate(net):
    for _ in range(64):
        if net in gate_of_net:
            return gate_of_net[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver[0]]
        if not re.match(r"sg13g2_(buf|inv)_\d", cell):
            return None
        net = pins.get("A", "")
    return None


# A gated flop takes its data input when its gate is open and keeps its
# value when closed, and its gate's enable must be known from the chain too
gate_of = {}
known = []
for name, index in sorted(index_of.items(), key=lambda item: item[1]):
    cell, pins = instances[name]
    gate = clock_gate(pins.get("CLK", ""))
    if gate:
        gate_of[name] = gate
    result = cone(pins.get("D", ""), chain_of[name], [CELL_LIMIT])
    if result and gate:
        enable = cone(instances[gate][1].get("GATE", ""), chain_of[name], [CELL_LIMIT])
        if enable:
            result = (f"(({enable[0]}) ? ({result[0]}) : loaded[{index}])", result[1] | enable[1] | {name})
        else:
            result = None
    if result and 0 < len(result[1]) <= LEAF_LIMIT:
        known.append((index, result[0]))

# Find the staged scan enable of every group
enables = []
for group in range(4):
    net = f"u_core.u_clock_reset.scan_en_group{group}"
    if net not in drivers and not re.search(re.escape(f"\\{net} "), text):
        fail(f"no net {net} in the netlist")
    enables.append(net)

with open(args.out, "w") as out:
    out.write(f"// Generated by checks/scan_capture_map.py from {args.netlist} and {args.chains}\n")
    out.write(f"localparam int MAP_LENGTH [4] = '{{{', '.join(map(str, lengths))}}};\n")
    out.write(f"localparam int MAP_OFFSET [4] = '{{{', '.join(map(str, offsets))}}};\n")
    out.write(f"localparam int FLOPS = {sum(lengths)};\n")
    out.write(f"localparam int KNOWN = {len(known)};\n\n")
    out.write("wire [3:0] group_enable = {" + ", ".join(reference(net) for net in reversed(enables)) + "};\n\n")

    for name, index in sorted(index_of.items(), key=lambda item: item[1]):
        flop = reference(name)
        if name in gate_of:
            gate = reference(gate_of[name])
            out.write(f"always @(posedge {gate}.CLK) sample_gated_flop({index}, {flop}.SCE, {gate}.GATE | {gate}.SCE, "
                      f"{flop}.D, {flop}.Q);\n")
        else:
            out.write(f"always @(posedge {flop}.CLK) sample_flop({index}, {flop}.SCE, {flop}.D, {flop}.Q);\n")

    out.write("\ntask automatic expect_known();\n")
    for position, (index, expression) in enumerate(known):
        out.write(f"    known_flop[{position}] = {index};\n")
        out.write(f"    known_value[{position}] = {expression};\n")
    out.write("endtask\n")

print(f"scan-capture: map of {sum(lengths)} flops in chains of {', '.join(map(str, lengths))}, "
      f"{len(gate_of)} behind clock gates, {len(known)} with a capture value known from their own chain")
