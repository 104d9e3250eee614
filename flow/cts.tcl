# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
read_db $::env(PLACE_DB)
load_func_scenes
source $::env(SET_RC_TCL)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
run_hook PRE_CTS_TCL

# Pull the SRAM capture flops back to their macros
# The placer left the label map capture flops of u_lmap1 about 1 mm from the
# macro, which cost 0.2 ns on its read paths at sign-off. The flop moves with
# the cells of its path, so the full cycle after the capture takes the wire.
set pulled [pull_capture_flops 150]
detailed_placement
puts "cts: moved $pulled SRAM capture flops next to their macros"

# Keep the upper tree levels on Metal4 and Metal5
# This range applies to clock nets that reach no register or macro pin, which
# are the trunk from the pad and the branches above the leaf buffers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Aim the tree below the clock slew limit
# The tree builder takes its slew aim from the clock path limit of the
# constraints. Built for the full 0.25 ns, the tree had 0.20 ns of core_clk
# skew and 0.13 ns between the SRAMs and their capture flops in its estimate,
# against 0.08 and 0.05 ns when built for 0.15 ns. The constraints read after
# the tree restore the limit.
set_max_transition 0.15 -clock_path [all_clocks]

# Build the trees
# Every cell in the library has a fanout limit of 8, which binds the leaf
# clusters too. A cluster spans at most 100 um, because a leaf that joined the
# BIST clock pin of u_free to u_ref1 left 0.73 ns of slew at the far pin. The
# router's own options (a skew bound, no gate copies) come from its hook.
set cts_options {}
run_hook PNR_OPTIONS_TCL
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -apply_ndr none \
    {*}$cts_options

# Drive the forwarded clock from a buffer at its gate
# The output clock gate is a weak cell that sits with the formatter, about
# 0.9 mm from the out_clk pad, and left 0.93 ns of slew at the pad input at
# the slow corner. A strong buffer beside the gate drives the long wire.
set forward_pin [[[ord::get_db_block] findInst u_pad_out_clk] findITerm c2p]
set forward_gate [[[$forward_pin getNet] getFirstOutput] getInst]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[$forward_pin getNet] getName] \
    -buffer_name out_clk_driver -net_name out_clk_forward
set forward_driver [[[$forward_pin getNet] getFirstOutput] getInst]
$forward_driver setLocation {*}[$forward_gate getLocation]
$forward_driver setPlacementStatus PLACED
puts "cts: out_clk pad driven by [$forward_driver getName] beside [$forward_gate getName]"

# Give the core clock trunk double width and spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_nets [clock_trunk_nets u_pad_core_clk]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: clock trunk of [llength $trunk_nets] nets with rule clock_trunk"

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement
report_tree_latency cts

# Repair setup and hold at both corners in the functional and shift modes
# Hold into the SRAM inputs needs the extra margin, because their hold times
# at the slow corner reach 1.05 ns and the estimate misses the routed wire.
add_shift_scenes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# Report the repaired timing
report_stage_timing cts $build_dir/4_cts_timing.rpt
