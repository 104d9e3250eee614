# Own options of the router's commands

# Bound the tree's skew and keep its gates whole
# Without a skew bound the tree builder spends skew on timing. Gate copies are
# barred because the constraints name the pins of the group clock muxes and
# the output clock gate.
set ::cts_options {-max_skew 0.2 -no_gate_clones}

# Let the extraction pass the pads' pin-shape joins
# The port nets join their pad and bond pad by pin shapes alone, which the
# extraction counts as opens.
set ::extract_options {-allow_connection_faults}
