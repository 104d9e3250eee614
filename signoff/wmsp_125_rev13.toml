# Rewarewa-WMSP sign-off configuration of revision 1.3: revision 1.2's
# function with clock gates on the register banks, laid out again on the
# spare base's fabric in release 1.0's outline and pad ring. It reads the
# revision 1.3 copy's design description at 8.0 ns, the synthesis of that
# copy and its layout.

include = ["signoff/wmsp_125_rev13.limits.toml", "signoff/chip.toml", "signoff/modes_125.toml"]
design = "$rev13/src/design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D rev13=...
[vars]
flow = "build/flow"
rev13 = "build/r13"

[files]
synth = "$rev13/synth/wmsp_chip.v"
def = "$rev13/flow/final.def"
gds = "$rev13/flow/final.gds"

# Held pin for pin to the finished release 1.0 layout that make rebuilt
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
