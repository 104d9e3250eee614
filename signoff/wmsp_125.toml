# Rewarewa-WMSP sign-off configuration of the 125 MHz speed grade:
# revision 1.1's function laid out again with core_clk at 8.0 ns, in
# release 1.0's outline and pad ring. It reads the grade's design
# description of the revision 1.1 copy, the grade's synthesis of that copy
# and the grade's layout.

include = ["signoff/wmsp_125.limits.toml", "signoff/chip.toml", "signoff/modes_125.toml"]
design = "$grade/src/design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D eco=... -D grade=...
[vars]
flow = "build/flow"
eco = "build/eco"
grade = "build/g125"

[files]
synth = "$grade/synth/wmsp_chip.v"
def = "$grade/flow/final.def"
gds = "$grade/flow/final.gds"

# The grade is a new layout of the same chip, so it is held pin for pin to
# the finished release 1.0 layout that make rebuilt: the same ports, pad
# pins, pad order and outline, while cells, macros and wires may move
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
