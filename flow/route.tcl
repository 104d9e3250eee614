# Detailed route

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

# Fill free sites with decap cells where the layout has them
# They go in before the detailed route, so that the router sees their
# Metal1, and plain fill takes the gaps narrower than four sites. The
# placer takes the widest cell that fits, so no wider fill is listed.
if {[info exists ::env(DECAP_CELLS)] && $::env(DECAP_CELLS) ne ""} {
  filler_placement [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  check_placement
  set decap_count 0
  set decap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(DECAP_CELLS) [$master getName]] >= 0} {
      incr decap_count
      set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "decap: %d cells, %.1f um2" $decap_count $decap_area]
}

# Route on Metal2 to Metal5 and keep Metal1 to pin access
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 \
    -output_drc $build_dir/5_route_drc.rpt \
    -verbose 1

# Check antennas and write the routed design
check_antennas -report_file $build_dir/5_route_antenna.rpt
write_db $build_dir/5_route.odb
