#!/usr/bin/env python3
"""Splice the wiring of named nets from one DEF into another

usage: def_splice.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF

Every net named in NET_LIST takes its whole entry (connections and wires)
from ROUTED_DEF; every other line is BASE_DEF's. Fails when a named net is
missing from either file, its connections differ between them, or a net
with more than one connection has no wires.
"""

import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, as lists of lines"""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = [index, index]
        if name is not None:
            entries[name][1] = index
    return entries


def connections(lines):
    text = " ".join(lines)
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base = open(sys.argv[1]).read().split("\n")
    routed = open(sys.argv[2]).read().split("\n")
    names = [line.strip() for line in open(sys.argv[3]) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replace = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"def-splice: FAIL, net {name} is missing from a DEF")
        first, last = base_entries[name]
        new_first, new_last = routed_entries[name]
        new_lines = routed[new_first:new_last + 1]
        if connections(base[first:last + 1]) != connections(new_lines):
            sys.exit(f"def-splice: FAIL, the connections of {name} differ")
        if len(connections(new_lines)) > 1 and "ROUTED" not in " ".join(new_lines):
            sys.exit(f"def-splice: FAIL, net {name} has no wires in {sys.argv[2]}")
        replace[first] = (last, new_lines)
    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, new_lines = replace[index]
            out.extend(new_lines)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    open(sys.argv[4], "w").write("\n".join(out))
    print(f"def-splice: {len(replace)} nets spliced into {sys.argv[4]}")


if __name__ == "__main__":
    main()
