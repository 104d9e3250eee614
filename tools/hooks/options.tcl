# Clock tree options

# Bound the skew and keep the gates whole
# Without a skew bound the tree builder spends skew on timing. Gate copies are
# barred because the constraints name the pins of the group clock muxes and
# the output clock gate.
lappend ::cts_options -max_skew 0.2 -no_gate_clones
