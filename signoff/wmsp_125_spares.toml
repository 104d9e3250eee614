# Rewarewa-WMSP sign-off configuration of the 125 MHz grade's spare base:
# the grade's netlist laid out again with a spare-cell fabric and decap
# cells. It reads the grade's design description and synthesis and the
# spare base's layout.

include = ["signoff/wmsp_125_spares.limits.toml", "signoff/chip.toml", "signoff/modes_125.toml"]
design = "$grade/src/design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D grade=... -D spares=...
[vars]
flow = "build/flow"
eco = "build/eco"
grade = "build/g125"
spares = "build/g125s"

[files]
synth = "$grade/synth/wmsp_chip.v"
def = "$spares/flow/final.def"
gds = "$spares/flow/final.gds"

# The spare cells' outputs are open, so the structure check finds no
# constant net in them and nothing is listed under [[allow]]

# Held pin for pin to the finished release 1.0 layout that make rebuilt
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
