# Rewarewa-WMSP sign-off configuration of release 1.0

include = ["signoff/wmsp.limits.toml", "signoff/chip.toml", "signoff/modes.toml"]
design = "design.json"
patience = 4

# Build folders, which a run may move with -D flow=... -D synth=...
[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/wmsp_chip.v"
def = "$flow/final.def"
gds = "$flow/final.gds"
