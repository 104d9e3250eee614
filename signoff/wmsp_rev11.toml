# Rewarewa-WMSP sign-off configuration of revision 1.1: the revision
# register, made as a functional ECO on the routed database of release 1.0.
# It reads the patched copy of the RTL and bench, the synthesis of that copy,
# and the layout that the ECO script writes.

include = ["signoff/wmsp_rev11.limits.toml", "signoff/chip.toml", "signoff/modes.toml"]
design = "$eco/src/design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D eco=...
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/wmsp_chip.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

# The ECO starts from the finished release 1.0 layout that make rebuilt.
# The new gates take free sites where fill stood and the rows are filled
# again, and the check counts no fill cell as a change, so nothing is
# excepted.
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the ECO, set from its plan before the run (doc/plan.rst,
# Revision 1.1 ECO)
[[goal]]
# every start cell stays where release 1.0 placed it
figure = "cells_moved"
max = 0

[[goal]]
# no start cell is removed; fill is not counted
figure = "cells_removed"
max = 0

[[goal]]
# every start cell keeps its master; the new gates are added, none resized
figure = "cells_resized"
max = 0

[[goal]]
# the plan adds 6 gates (address decode in two, its hold delay, the read
# strobe and two bit joins); at most twice that
figure = "cells_added"
max = 12

[[goal]]
# the 6 new output nets, the 2 D nets of the joined bits and the 9 nets
# that gain a load (7 address bits, 2 strobe terms); 17 in all
figure = "nets_rerouted"
max = 17
