# Rewarewa-WMSP sign-off configuration of revision 1.2: the output stall
# flag, made as a metal-only ECO on the 125 MHz grade's spare-cell layout.
# It reads the revision 1.2 copy's design description at 8.0 ns, the
# synthesis of that copy and the layout of the ECO.

include = ["signoff/wmsp_125_rev12.limits.toml", "signoff/chip.toml", "signoff/modes_125.toml"]
design = "$rev12/src/design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D rev12=...
[vars]
flow = "build/flow"
eco = "build/eco"
grade = "build/g125"
spares = "build/g125s"
rev12 = "build/r12"

[files]
synth = "$rev12/synth/wmsp_chip.v"
def = "$rev12/flow/final.def"
gds = "$rev12/flow/final.gds"

# The change is metal and vias alone on the finished spare base: the same
# cells in the same places, fill included
[frozen]
start = "$spares/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# Targets of the ECO, set from its plan before the run (doc/plan.rst,
# Revision 1.2 ECO)
[[goal]]
# the change joins spare cells that the base placed; none is added
figure = "cells_added"
max = 0

[[goal]]
# no base cell is removed; the tie cells of the used spares stay in place
figure = "cells_removed"
max = 0

[[goal]]
# every base cell stays where the base placed it
figure = "cells_moved"
max = 0

[[goal]]
# every base cell keeps its master
figure = "cells_resized"
max = 0

[[goal]]
# the plan changes 33 nets: 10 new outputs of the 7 gates and 3 taps, 3 old
# D nets, 11 nets that gain a load and 9 tie nets that lose one
figure = "nets_rerouted"
max = 33
