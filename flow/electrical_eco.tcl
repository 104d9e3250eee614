# Stronger drivers for the nets over a slew or load limit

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

# Read the drivers that the check listed, each with the limits it breaks
set drivers {}
set list [open $::env(ELECTRICAL_LIST)]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
close $list

# Spacers that a wider cell can take the place of
set spacers [concat $::env(DECAP_CELLS) sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]

# Return the spacers that abut a cell on one side, nearest first
proc row_spacers {block inst side} {
  set box [$inst getBBox]
  set found {}
  set edge [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ni $::spacers} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin] || $other in $found} {
        continue
      }
      if {($side eq "right" && [$other_box xMin] == $edge) || ($side eq "left" && [$other_box xMax] == $edge)} {
        lappend found $other
        set edge [expr {$side eq "right" ? [$other_box xMax] : [$other_box xMin]}]
        set moved 1
        break
      }
    }
    if {[llength $found] >= 4} {
      break
    }
  }
  return $found
}

# Give each driver a stronger size in the place of the spacers beside it
# A net over its slew limit takes two sizes up, four times the drive, which
# brings the worst net, at 1.16 times its limit, well inside it. A net over
# its load limit alone takes one size up, which doubles the limit and keeps
# the change to the path's delay, and so to its hold slack, small.
set nets {}
set count 0
foreach item $drivers {
  set inst_name [lindex $item 0]
  set wanted_steps [expr {"slew" in [lrange $item 1 end] ? 2 : 1}]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "electrical-eco: FAIL, no instance $inst_name"
    exit 1
  }
  set old_master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $old_master -> base size]} {
    puts "electrical-eco: FAIL, no stronger size of $old_master for $inst_name"
    exit 1
  }
  set new_master ""
  set steps 0
  foreach candidate {1 2 4 8 16} {
    if {$candidate > $size && [$db findMaster ${base}_$candidate] ne "NULL"} {
      set new_master ${base}_$candidate
      incr steps
      if {$steps == $wanted_steps} {
        break
      }
    }
  }
  if {$new_master eq ""} {
    puts "electrical-eco: FAIL, no stronger size of $old_master for $inst_name"
    exit 1
  }
  set master [$db findMaster $new_master]
  set extra [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]

  # Take the spacers on the side that frees enough width
  set side ""
  foreach candidate_side {right left} {
    set width 0
    set taken {}
    foreach spacer [row_spacers $block $inst $candidate_side] {
      lappend taken $spacer
      set width [expr {$width + [[$spacer getMaster] getWidth]}]
      if {$width >= $extra} {
        set side $candidate_side
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    puts "electrical-eco: FAIL, no spacers beside $inst_name for $new_master"
    exit 1
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach spacer $taken {
    odb::dbInst_destroy $spacer
  }
  $inst setPlacementStatus PLACED
  if {![$inst swapMaster $master]} {
    puts "electrical-eco: FAIL, $new_master does not replace $old_master at $inst_name"
    exit 1
  }
  if {$side eq "left"} {
    $inst setLocation [expr {$origin_x - $extra}] $origin_y
  } else {
    $inst setLocation $origin_x $origin_y
  }
  $inst setPlacementStatus FIRM
  incr count
  puts [format "electrical-eco: %s %s to %s, %d spacers on the %s" $inst_name $old_master $new_master \
    [llength $taken] $side]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}

# Fill what the wider cells left of the spacers' width, as the route stage does
filler_placement [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement

# Route the changed cells' nets again, with every other wire kept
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
      -output_drc $build_dir/5_route_electrical_drc.rpt \
      -verbose 1
}
puts "electrical-eco: $count drivers resized, [llength $nets] nets routed again"
check_antennas -report_file $build_dir/5_route_electrical_antenna.rpt
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
