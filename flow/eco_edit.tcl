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

# Put a new cell at the mean place of the cells it joins
proc place_near_pins {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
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
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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
