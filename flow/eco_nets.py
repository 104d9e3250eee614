#!/usr/bin/env python3
"""Nets of a given function in a gate netlist

usage: eco_nets.py NETLIST LIBERTY OUT_TSV

Finds, for each function that revision 1.2's change reads, the nets of the
finished layout's netlist that compute it or its complement from register
outputs. Each candidate is proved by evaluating its cone over every value of
its support, so a match is exact. A function with no match is written with
the net '-'; the ECO then builds it from spare gates.
"""

import random
import re
import sys

SUPPORT_LIMIT = 20


def parse_liberty(path):
    """Output functions and input pins of every combinational cell"""
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "state": False})
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            cell["state"] = True
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cell["inputs"].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin and direction == "output":
            cell["outputs"][pin] = match.group(1)
    return cells


class Expression:
    """Liberty function as a tree of tuples"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+&|^']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"eco_nets: cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("eco_nets: unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"eco_nets: unexpected {token!r} in function")
        return ("pin", token)


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def parse_netlist(path):
    """Instances with their cell and pin nets, and assign aliases"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(?:\\\S+\s|[\w$]+)"
    instances = []
    for match in re.finditer(rf"^\s*([\w]+)\s+({name})\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(rf"\.(\w+)\(\s*({name})?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((cell, instance.lstrip("\\"), pins))
    aliases = {}
    for match in re.finditer(rf"assign\s+({name})\s*=\s*({name})\s*;", text):
        aliases[match.group(1).strip().lstrip("\\")] = match.group(2).strip().lstrip("\\")
    return instances, aliases


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = parse_liberty(liberty)
        self.functions = {}
        instances, aliases = parse_netlist(netlist)
        self.driver = {}
        self.instances = {}
        for cell, instance, pins in instances:
            self.instances[instance] = (cell, pins)
            model = self.cells.get(cell)
            if model is None or model["state"]:
                continue
            for pin, function in model["outputs"].items():
                if pin in pins:
                    if function not in self.functions:
                        self.functions[function] = Expression(function).tree
                    self.driver[pins[pin]] = (instance, cell, function, pins)
        for target, source in aliases.items():
            self.driver[target] = ("assign", "assign", "A", {"A": source})
            self.functions.setdefault("A", Expression("A").tree)
        self.support_memo = {}

    def inputs_of(self, net):
        instance, cell, function, pins = self.driver[net]
        model = self.cells.get(cell)
        names = model["inputs"] if model else ["A"]
        return [pins[pin] for pin in names if pin in pins]

    def support(self, net):
        """Cut nets (register outputs, ports, macro outputs) under a net, or None past the limit"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.support_memo[current] = frozenset([current])
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            pending = [name for name in inputs if name not in self.support_memo]
            if pending:
                stack.extend(pending)
                continue
            result = set()
            for name in inputs:
                part = self.support_memo[name]
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > SUPPORT_LIMIT:
                    result = None
                    break
            self.support_memo[current] = frozenset(result) if result is not None else None
            stack.pop()
        return self.support_memo[net]

    def value(self, net, values, mask, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        instance, cell, function, pins = self.driver[net]
        model = self.cells.get(cell)
        names = model["inputs"] if model else ["A"]
        pin_values = {pin: self.value(pins[pin], values, mask, memo) for pin in names if pin in pins}
        result = evaluate(self.functions[function], pin_values, mask)
        memo[net] = result
        return result


def exhaustive(names):
    """Bit vectors that enumerate every value of the named variables"""
    count = 1 << len(names)
    mask = (1 << count) - 1
    values = {}
    for index, name in enumerate(names):
        block = 1 << index
        pattern = 0
        for start in range(0, count, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[name] = pattern & mask
    return values, mask


def find(netlist, name, support, target):
    """Nets whose function over the support equals the target, or its complement"""
    values, mask = exhaustive(support)
    wanted = target(values, mask)
    allowed = set(support)
    found = []
    for net in netlist.driver:
        cut = netlist.support(net)
        if cut is None or not cut or not cut <= allowed:
            continue
        result = netlist.value(net, values, mask, {})
        if result == wanted:
            found.append((net, "true"))
        elif result == mask ^ wanted:
            found.append((net, "inverted"))
    print(f"eco-nets: {name}: {len(found)} nets over {len(support)} registers")
    return found


def register_net(netlist, suffix):
    """Output net of the register whose instance name ends in suffix"""
    matches = [pins["Q"] for instance, (cell, pins) in netlist.instances.items()
               if "Q" in pins and re.sub(r"\$_[A-Z0-9_]+_$", "", instance).endswith(suffix)]
    if len(matches) != 1:
        sys.exit(f"eco-nets: FAIL, {len(matches)} registers match {suffix}")
    return matches[0]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist = Netlist(sys.argv[1], sys.argv[2])
    print(f"eco-nets: {len(netlist.instances)} instances, {len(netlist.driver)} driven nets")

    # Registers that the new functions read
    read_gray = [register_net(netlist, f"u_out_tx.gen_pointer_sync[{bit}].u_sync_read_gray.q") for bit in range(9)]
    accept = [register_net(netlist, f"u_out_tx.accept_bin[{bit}]") for bit in range(9)]
    void_count = [register_net(netlist, f"u_labeler.void_count[{bit}]") for bit in range(3)]
    state = [register_net(netlist, f"u_closer.state[{bit}]") for bit in range(4)]
    read_sync = register_net(netlist, "u_spi_regs.u_sync_spi_read.q")
    read_seen = register_net(netlist, "u_spi_regs.read_seen")
    cmd_addr = [register_net(netlist, f"u_spi_regs.cmd_addr[{bit}]") for bit in range(7)]

    def fifo_full(values, mask):
        result = mask
        for bit in range(9):
            gray = values[accept[bit]] ^ (values[accept[bit + 1]] if bit < 8 else 0)
            if bit >= 7:
                gray ^= mask
            result &= mask ^ (values[read_gray[bit]] ^ gray)
        return result

    def vf_valid(values, mask):
        return values[void_count[0]] | values[void_count[1]] | values[void_count[2]]

    def state_is(values, mask, code):
        result = mask
        for bit in range(4):
            result &= values[state[bit]] if (code >> bit) & 1 else mask ^ values[state[bit]]
        return result

    def rec_valid(values, mask):
        return state_is(values, mask, 7) | state_is(values, mask, 10)

    def read_strobe(values, mask):
        return values[read_sync] ^ values[read_seen]

    def address(code):
        def decode(values, mask):
            result = mask
            for bit in range(7):
                result &= values[cmd_addr[bit]] if (code >> bit) & 1 else mask ^ values[cmd_addr[bit]]
            return result
        return decode

    targets = [
        ("fifo_full", read_gray + accept, fifo_full),
        ("vf_valid", void_count, vf_valid),
        ("rec_valid", state, rec_valid),
        ("read_strobe", [read_sync, read_seen], read_strobe),
        ("address_revision", cmd_addr, address(0x0F)),
        ("address_errors", cmd_addr, address(0x03)),
    ]
    with open(sys.argv[3], "w") as out:
        out.write("function\tnet\tpolarity\tdriver\n")
        for name, support, target in targets:
            found = find(netlist, name, support, target)
            for net, polarity in found:
                out.write(f"{name}\t{net}\t{polarity}\t{netlist.driver[net][1]}\n")
            if not found:
                out.write(f"{name}\t-\t-\t-\n")
        for label, nets in (("read_gray", read_gray), ("accept", accept), ("void_count", void_count),
                            ("state", state), ("cmd_addr", cmd_addr)):
            for bit, net in enumerate(nets):
                out.write(f"register\t{net}\t{label}[{bit}]\t-\n")
        out.write(f"register\t{read_sync}\tread_sync\t-\n")
        out.write(f"register\t{read_seen}\tread_seen\t-\n")


if __name__ == "__main__":
    main()
