# Repeaters on the clock trunk nets over the clock slew aim

# Each net that the check listed runs from a buffer to a
# single load, along a wire that winds round the SRAMs. A buffer of the same
# size half-way along the wire splits it in two, which cuts the slew at the
# load to about a quarter of the wire's part. The repeater stands in the free
# sites or spacer cells nearest that point, and both halves are routed again
# with the trunk's rule; every other wire is kept.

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
set dbu [$block getDbUnitsPerMicron]
set repeater_master [$db findMaster sg13g2_buf_16]
set width [$repeater_master getWidth]
set height [$repeater_master getHeight]
set search [expr {int(200 * $dbu)}]

# Spacers, which a repeater can take the place of
set decap_cells [expr {[info exists ::env(DECAP_CELLS)] ? $::env(DECAP_CELLS) : ""}]
set spacers [concat $decap_cells sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]

# The legal place for the repeater nearest a point: a row site run of the
# repeater's width that only spacers or nothing cover, inside the search
# window. Returns x, y, orientation and the spacers to remove.
proc repeater_site {target_x target_y} {
  global block width height search spacers
  set window_x0 [expr {$target_x - $search}]
  set window_y0 [expr {$target_y - $search}]
  set window_x1 [expr {$target_x + $search}]
  set window_y1 [expr {$target_y + $search}]
  set blocked {}
  set free_cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 ||
        [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
      continue
    }
    if {[[$inst getMaster] getName] in $spacers} {
      lappend free_cells $inst
    } else {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < $window_y0 || [$row_box yMin] > $window_y1} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set row_y [$row_box yMin]
    # Free intervals of the row inside the window
    set intervals [list [list [expr {max([$row_box xMin], $window_x0)}] [expr {min([$row_box xMax], $window_x1)}]]]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y1 <= $row_y || $y0 >= $row_y + $height} {
        continue
      }
      set kept {}
      foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend kept $interval
          continue
        }
        if {$x0 > $a} {
          lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
          lappend kept [list $x1 $b]
        }
      }
      set intervals $kept
    }
    foreach interval $intervals {
      lassign $interval a b
      # Site-aligned start nearest the target inside the interval
      set first [expr {$origin_x + int(ceil(double($a - $origin_x) / $site_width)) * $site_width}]
      set last [expr {$origin_x + int(floor(double($b - $width - $origin_x) / $site_width)) * $site_width}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$target_x - $width / 2}]
      set x [expr {$origin_x + int(round(double($wanted - $origin_x) / $site_width)) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance x y orient
  set removed {}
  foreach inst $free_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
      lappend removed $inst
    }
  }
  return [list $x $y $orient $removed $distance]
}

# Read the half-way points of the listed nets
set items {}
set list [open $::env(CLOCK_SLEW_MIDPOINTS)]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend items $line
  }
}
close $list

# The global router follows the edits from here, so that it routes the new
# nets with the old ones
global_route -start_incremental
set routed {}
set count 0
foreach item $items {
  lassign $item net_name target_x target_y wire_length
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "clock-slew-eco: FAIL, no net $net_name"
    exit 1
  }
  set site [repeater_site $target_x $target_y]
  if {$site eq ""} {
    puts "clock-slew-eco: FAIL, no free row sites within [expr {$search / $dbu}] um of the half-way point of $net_name"
    exit 1
  }
  lassign $site x y orient removed distance
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }

  # The repeater drives the load from the half-way point, and the old driver
  # drives the repeater through a new net, both with the trunk's rule. The
  # insertion numbers the names that it is given, so the repeater and the new
  # net are found from the load and named after the net they split.
  set load [lindex [net_loads $net] 0]
  set old_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
    }
  }
  set buffer_name clkrep_$net_name
  set new_net_name ${net_name}_to_rep
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -buffer_name $buffer_name -net_name $new_net_name
  set repeater ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  if {$repeater eq "" || [[$repeater getMaster] getName] ne "sg13g2_buf_16" || $repeater eq $old_driver} {
    puts "clock-slew-eco: FAIL, the repeater of $net_name was not inserted"
    exit 1
  }
  set new_net [[$repeater findITerm A] getNet]
  $repeater rename $buffer_name
  $new_net rename $new_net_name
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  incr count
  lappend routed $net $new_net
  puts [format "clock-slew-eco: %s on %s at (%.3f, %.3f) um, %.1f um from the half-way point of %.1f um of wire, %d spacers removed" \
    $buffer_name $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] \
    [expr {double($wire_length) / $dbu}] [llength $removed]]
}

# Fill what the spacers left beside the repeaters, where the route stage
# placed decap cells; elsewhere the finish stage fills the rows
if {$decap_cells ne ""} {
  filler_placement [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
}
global_connect
check_placement

# Route the split nets again, with every other wire kept
foreach net $routed {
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
    -output_drc $build_dir/5_route_clock_slew_drc.rpt \
    -verbose 1
puts "clock-slew-eco: $count repeaters, [llength $routed] nets routed again"
check_antennas -report_file $build_dir/5_route_clock_slew_antenna.rpt
write_db $build_dir/5_route.odb
