# Views of the revision 1.2 layout

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ECO_FLOW)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

# Write the database and DEF before extraction, which drops the router's patches
# The fill stands as the base placed it, since the change adds no cell.
check_placement
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract as sign-off does
set extract_options {}
run_hook PNR_OPTIONS_TCL
extract_like_signoff $build_dir $::env(EXTRACT_RULES) $extract_options
report_tree_latency final
add_shift_scenes
read_corner_spefs $build_dir
report_stage_timing final $build_dir/final_timing.rpt
