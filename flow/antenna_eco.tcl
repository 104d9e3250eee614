# Antenna diodes on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]

# Read the pins that the OpenROAD check found over a ratio
set items {}
set list [open $::env(ANTENNA_PINS)]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend items $line
  }
}
close $list

# Spacer cells that a diode can take the place of, with the cells that fill
# the rest of their width
set rest [dict create sg13g2_decap_4 sg13g2_fill_1 sg13g2_decap_8 sg13g2_decap_4]

# Put a diode in the spacer nearest to each pin and join it to the pin's net
set nets {}
set count 0
foreach item $items {
  lassign $item net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "antenna-eco: FAIL, no net $net_name"
    exit 1
  }
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    puts "antenna-eco: FAIL, unread pin $pin_name"
    exit 1
  }
  set pin [[$block findInst $inst_name] findITerm $term_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Take the nearest spacer that is wide enough
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $rest $master]} {
      continue
    }
    set cell [$inst getBBox]
    set distance [expr {abs([$cell xMin] - $x) + abs([$cell yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "antenna-eco: FAIL, no spacer for a diode at $pin_name"
    exit 1
  }
  lassign [$best getLocation] origin_x origin_y
  set orient [$best getOrient]
  set filler [dict get $rest [[$best getMaster] getName]]
  puts [format "antenna-eco: %s on %s takes the place of %s at %.2f um" \
    $pin_name $net_name [$best getName] [expr {$best_distance / 1000.0}]]
  odb::dbInst_destroy $best

  # Place the diode and fill the rest of the gap
  incr count
  set cell [odb::dbInst_create $block $diode "ANTENNA_ECO_$count"]
  $cell setOrient $orient
  $cell setLocation $origin_x $origin_y
  $cell setPlacementStatus FIRM
  [$cell findITerm A] connect $net
  set spacer [odb::dbInst_create $block [$db findMaster $filler] "ANTENNA_ECO_${count}_FILL"]
  $spacer setOrient $orient
  $spacer setLocation [expr {$origin_x + $diode_width}] $origin_y
  $spacer setPlacementStatus FIRM
  if {$net ni $nets} {
    lappend nets $net
  }
}
global_connect
check_placement

# Route the changed nets again, with every other wire kept
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
      -bottom_routing_layer Metal2 \
      -top_routing_layer Metal5 \
      -via_in_pin_bottom_layer Metal1 \
      -via_in_pin_top_layer Metal1 \
      -output_drc $build_dir/5_route_eco_drc.rpt \
      -verbose 1
}
puts "antenna-eco: $count diodes on [llength $nets] nets"
check_antennas -report_file $build_dir/5_route_eco_antenna.rpt
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
