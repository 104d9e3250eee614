# Global route

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
load_func_scenes
add_shift_scenes
source $::env(SET_RC_TCL)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
run_hook PRE_GLOBAL_ROUTE_TCL

# Join the bond pads of the supply pads to their nets
# They abut the supply pins of their pad cells, and the router takes an
# unconnected pin that touches a supply pin for a short.
foreach {kind net} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
  add_global_connection -net $net -inst_pattern "IO_BOND_u_pad_${kind}_.*" -pin_pattern {^pad$}
}
global_connect

# Route signals on Metal2 to Metal5 and the upper clock levels on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Leave room on the crowded lower layers
# Metal2 carries most pin access, so taking capacity off it early keeps the
# detailed router out of its slowest repairs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route and report congestion
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route $build_dir/5_1_grt_before.rpt

# Repair timing on the global routes
# Slew and load are repaired to 85% of their limits, because the sign-off
# extraction at the slow corner takes 1.12 times the nominal capacitance and
# put one routed net 0.04 ns over its 2.507 ns limit.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Protect long wires from antenna charge before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

# Save the routed guides
estimate_parasitics -global_routing
write_db $build_dir/5_1_grt.odb
report_stage_timing global_route $build_dir/5_1_grt.rpt
