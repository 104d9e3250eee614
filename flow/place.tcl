# Placement

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/load.tcl
source $flow_dir/scan.tcl
source $flow_dir/stages.tcl
read_db $build_dir/2_pdn.odb
read_sdc $::env(SDC)
source $::env(PLACE_RC_TCL)

# Keep pads, clock gates and probe cells out of repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Place once to learn where the flops sit, and put each clock gate with them
global_placement -density 0.60
place_gates_with_banks
write_db $build_dir/3_1_global.odb

# Group and stitch the chains by region
stitch_scan_chains $build_dir/chains.csv
global_connect
write_db $build_dir/3_2_scan.odb
write_def $build_dir/3_2_scan.def

# Place again for timing from where the cells stand
global_placement -skip_initial_place -timing_driven -density 0.60
estimate_parasitics -placement
write_db $build_dir/3_3_timing.odb

# Add the spare-cell fabric where the layout has one
if {[info exists ::env(SPARE_TCL)] && $::env(SPARE_TCL) ne ""} {
  source $::env(SPARE_TCL)
  global_connect
}

# Put the clock gates back with their banks, repair slew, load and fanout,
# then legalize
place_gates_with_banks
repair_design
detailed_placement
check_placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build_dir/place_timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
