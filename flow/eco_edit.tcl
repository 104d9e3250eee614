# Netlist edits of an ECO on a routed database

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The register whose output drives a named net
proc register_of {net_name} {
  foreach iterm [[find_net $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return $inst
    }
  }
  error "eco: no register drives $net_name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Create a gate and join its inputs to nets (objects or names of new nets)
# and its output to a new net
proc add_gate {name master inputs output_pin output_net} {
  set block [ord::get_db_block]
  set lib_cell [[ord::get_db] findMaster $master]
  # A netlist cannot give a cell and a net the same name
  if {$lib_cell eq "NULL" || [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "eco: cannot add $name as $master"
  }
  set inst [odb::dbInst_create $block $lib_cell $name]
  foreach {pin net} [concat $inputs [list $output_pin $output_net]] {
    if {![string match _*_p_odb__dbNet $net]} {
      set named [$block findNet $net]
      if {$named eq "NULL" && [$block findInst $net] ne "NULL"} {
        error "eco: the new net $net has the name of a cell"
      }
      set net [expr {$named eq "NULL" ? [odb::dbNet_create $block $net] : $named}]
    }
    [$inst findITerm $pin] connect $net
  }
  return $name
}

# Move a register input from its net to another
proc move_load {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Signal nets on the pins of the new cells
proc changed_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Mean place of the placed cells that a new cell joins
proc pin_centre {name} {
  set inst [[ord::get_db_block] findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: nothing placed joins $name"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Merge intervals given as a flat list of start and end
proc merge_intervals {intervals} {
  set merged {}
  foreach {start end} [lsort -integer -stride 2 -index 0 $intervals] {
    if {[llength $merged] && $start <= [lindex $merged end]} {
      lset merged end [expr {max([lindex $merged end], $end)}]
    } else {
      lappend merged $start $end
    }
  }
  return $merged
}

# Place a new cell on the free sites nearest to a point that no placed cell
# and no kept Metal1 or Metal2 wire covers, in a row's orientation. Boxes
# are lists of x1 y1 x2 y2.
proc place_clear {name x y radius cells wires} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $radius} {
      continue
    }
    set blocked {}
    foreach item [concat $cells $wires] {
      lassign $item x1 y1 x2 y2
      if {$y2 > $row_y && $y1 < [$box yMax] && $x2 > $x - $radius - $width && $x1 < $x + $radius + $width} {
        lappend blocked $x1 $x2
      }
    }
    set pitch [[$row getSite] getWidth]
    set origin [$box xMin]
    set free_start $origin
    foreach {start end} [concat [merge_intervals $blocked] [list [$box xMax] [$box xMax]]] {
      # First site at or right of the gap's start, and the last that fits
      set first [expr {$origin + (($free_start - $origin + $pitch - 1) / $pitch) * $pitch}]
      set last [expr {$origin + (($start - $width - $origin) / $pitch) * $pitch}]
      if {$last >= $first} {
        set want [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
        set site [expr {min(max($want, $first), $last)}]
        set distance [expr {abs($site - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $site $row_y [$row getOrient]]
        }
      }
      set free_start [expr {max($free_start, $end)}]
    }
  }
  if {$best eq "" || [lindex $best 0] > 2 * $radius} {
    error "eco: no clear site for $name within [expr {$radius / 1000.0}] um"
  }
  lassign $best distance site row_y orient
  $inst setOrient $orient
  $inst setLocation $site $row_y
  $inst setPlacementStatus PLACED
  return [list $site $row_y [expr {$site + $width}] [expr {$row_y + [$master getHeight]}]]
}
