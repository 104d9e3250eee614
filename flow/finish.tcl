# Fill, final views and parasitics

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

# Fill the rows with plain fill cells
# The release layouts keep plain fill so that they rebuild as signed off.
# Where a layout places decap cells, the route stage has filled the rows.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Write the database and DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract the routed design
# The port nets join their pad and bond pad by pin shapes alone, which the
# extraction counts as opens, so the router's hook lets those faults pass.
set extract_options {}
run_hook PNR_OPTIONS_TCL
if {[info exists ::env(EXTRACT_RULES)] && $::env(EXTRACT_RULES) ne ""} {
  extract_like_signoff $build_dir $::env(EXTRACT_RULES) $extract_options
  report_tree_latency final
  add_shift_scenes
  read_corner_spefs $build_dir
  report_stage_timing final $build_dir/final_timing.rpt
} else {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules {*}$extract_options
  write_spef $build_dir/final.spef

  # Time the core nets with the extraction and the port nets with estimates
  # The extraction counts the stacked pin shapes of a bond pad as 1.6 pF of
  # wire, where sign-off finds about 0.25 pF, and that slew on the clock pads
  # alone put 2 ns on the insertion delay.
  set core_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend core_nets [$net getName]
    }
  }
  write_spef -nets $core_nets $build_dir/final_core.spef
  estimate_parasitics -global_routing
  read_spef $build_dir/final_core.spef
  report_tree_latency final

  # Time the shift mode too, with the same parasitics
  add_shift_scenes
  estimate_parasitics -global_routing
  read_spef $build_dir/final_core.spef
  report_stage_timing final $build_dir/final_timing.rpt
}
