# Fill and views of the ECO layout

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ECO_FLOW)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

# Fill the rows again as the release stages do
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Write the database and DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract with the release stages' rules for the project checks
set extract_options {}
run_hook PNR_OPTIONS_TCL
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules {*}$extract_options
write_spef $build_dir/final.spef
set core_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    lappend core_nets [$net getName]
  }
}
write_spef -nets $core_nets $build_dir/final_core.spef
