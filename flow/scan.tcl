# Scan insertion

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Master that a cell will have once scan is in
proc scan_area_master {master} {
  set name [$master getName]
  if {[dict exists $::scan_twins $name]} {
    return [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  }
  return $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers, inverters and gates to the muxes
# of the clock block. Returns the kind of clock (core, link, spi or none) and
# the group whose scan phase the mux takes.
proc clock_root {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {u_core_mux([0-3])[\\/.]+u_cell$} $name -> group]} {
      return [list core $group]
    }
    if {[regexp {u_link_mux([0-3])[\\/.]+u_cell$} $name -> group]} {
      return [list link $group]
    }
    if {[regexp {u_spi_mux[\\/.]+u_cell$} $name]} {
      return {spi 3}
    }
    set input NULL
    foreach pin {A CLK A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"}]
}

# Scan enable staging flops, which stay plain and keep their group clock
proc is_staging_flop {inst} {
  return [regexp {scan_en_(stage|group)} [$inst getName]]
}

# Swap every flop under the clock block's muxes for its scan twin. The scan
# phase counter runs on the tester clock and the staging flops switch the
# enables, so both are left plain and out of the chains.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::scan_twins [$master getName]]} {
      continue
    }
    if {[is_staging_flop $inst] || [clock_root [[$inst findITerm CLK] getNet]] eq "none"} {
      lappend plain [$inst getName]
      continue
    }

    # Record the connections, then rebuild the flop under the same name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, [llength $plain] left plain"
  foreach name $plain {
    puts "scan:   plain $name"
  }
}

# Net driven by the pad of an input port
proc pad_input_net {port} {
  set pad [[ord::get_db_block] findInst "u_pad_$port"]
  return [[$pad findITerm p2c] getNet]
}

# Staging flop of one group
proc staging_flop {group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [format {scan_en_group[^0-9]*%d([^0-9]|$)} $group] [$inst getName]] && [is_flop $inst]} {
      return $inst
    }
  }
  error "scan: no scan enable staging flop for group $group"
}

# Staged scan enable of one group: the staging flop gated by test_mode, as
# the clock block has it. Synthesis drops the gate of a group whose enable
# has no load yet, so it is put back here where it is missing.
proc group_scan_enable {group} {
  set block [ord::get_db_block]
  set flop [staging_flop $group]
  set staged [[$flop findITerm Q] getNet]
  set test_mode [pad_input_net test_mode]
  foreach iterm [$staged getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_and2_* [[$inst getMaster] getName]]} {
      set inputs [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]
      if {$test_mode in $inputs} {
        return [[$inst findITerm X] getNet]
      }
    }
  }
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master "u_core.u_clock_reset.u_scan_en_gate$group"]
  set enable [odb::dbNet_create $block "u_core.scan_en_g\[$group\]"]
  [$gate findITerm A] connect $staged
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $enable
  $gate setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  $gate setPlacementStatus PLACED
  puts "scan: group $group enable gated by the added [$gate getName]"
  return $enable
}

proc is_pad {inst} {
  return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc is_buffer_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Whether a net comes from an input pad through buffers and at most the
# given number of logic cells
proc reaches_input_pad {net levels} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_pad $source]} {
      return 1
    }
    if {[is_buffer_cell $source]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {$levels <= 0 || [is_flop $source]} {
      return 0
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
          [reaches_input_pad [$iterm getNet] [expr {$levels - 1}]]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

# A flop that takes its data straight from an input pad or drives an output
# pad, through buffers at most. SCAN_PORT_LEVELS lets that many logic cells
# stand between an input pad and the data pin too: a layout that moved the
# ADC valid flop (behind one gate) to another group missed its shift-mode
# input budget by 7 ns.
proc is_port_flop {inst} {
  set levels 0
  if {[info exists ::env(SCAN_PORT_LEVELS)] && $::env(SCAN_PORT_LEVELS) ne ""} {
    set levels $::env(SCAN_PORT_LEVELS)
  }
  if {[reaches_input_pad [[$inst findITerm D] getNet] $levels]} {
    return 1
  }

  set nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_pad $load]} {
          return 1
        }
        if {[is_buffer_cell $load]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Output nets of the four group muxes of one kind (u_core_mux or u_link_mux)
proc group_clock_nets {prefix} {
  set nets {}
  for {set group 0} {$group < 4} {incr group} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "${prefix}${group}\[\\\\/.\]+u_cell\$" [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $nets] != 4} {
    error "scan: found [llength $nets] of the four group clock muxes $prefix<g>"
  }
  return $nets
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pick the split on coordinate index (0 for x, 1 for y) of a list of
# {x y weight} items that gives the items below it a weight of count
proc split_weighted {items index count} {
  if {$count <= 0} {
    return -1e12
  }
  set sorted [lsort -real -index $index $items]
  set last [expr {[llength $sorted] - 1}]
  set sum 0
  for {set position 0} {$position <= $last} {incr position} {
    set sum [expr {$sum + [lindex $sorted $position 2]}]
    if {$sum >= $count} {
      if {$position == $last} {
        return 1e12
      }
      return [expr {([lindex $sorted $position $index] + [lindex $sorted [expr {$position + 1}] $index]) / 2.0}]
    }
  }
  return 1e12
}

# Place that decides the group of a clock gate: the macro whose read data
# it clocks, else the gate itself
proc gate_place {gate capture_macro} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    set flop [$load getInst]
    if {![$load isOutputSignal] && [dict exists $capture_macro [$flop getName]]} {
      return [dict get $capture_macro [$flop getName]]
    }
  }
  return $gate
}

# Assign the flops to four groups by region, move the core and link clock
# pins to the group mux of their region and stitch one chain a group by
# location. Writes the chain map as CSV.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the scan flops into those that follow their region and those that
  # keep the group of their RTL clock. The SPI flops keep phase 3 at their one
  # mux. The link flops of group 3 are the output side, which shares its tree
  # with the out_clk gate and port B of the output FIFO. A port flop keeps its
  # group, because the test-mode port budgets are set against that group's
  # scan clock.
  set movable {}
  set fixed_flops {}
  set port_count 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [clock_root [[$inst findITerm CLK] getNet]] root group
    if {$root eq "none"} {
      error "scan: scan flop [$inst getName] has no clock from the clock block"
    }
    if {$root eq "spi" || ($root eq "link" && $group == 3)} {
      lappend fixed_flops [list $inst $group]
    } elseif {[is_port_flop $inst]} {
      lappend fixed_flops [list $inst $group]
      incr port_count
    } else {
      lappend movable $inst
    }
  }
  set total [expr {[llength $movable] + [llength $fixed_flops]}]
  set share [expr {$total / 4.0}]
  set fixed {}
  for {set group 0} {$group < 4} {incr group} {
    lappend fixed [llength [lsearch -all -index 1 $fixed_flops $group]]
  }
  puts "scan: $total scan flops, [llength $movable] grouped by region, [join $fixed /] kept in groups 0 to 3 ($port_count at ports)"

  # Keep the capture flops of every SRAM in the group of their macro
  # A read that one group launches and the next captures has a quarter of the
  # scan period. In a layout where the split ran between u_ref1 and its
  # capture flops, that read missed setup by 0.09 ns at the slow corner.
  set capture_macro [dict create]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach port {A B} {
      foreach flop [capture_flops $macro $port] {
        dict set capture_macro $flop $macro
      }
    }
  }

  # Count each clock gate once, at its place, with the weight of the flops
  # behind it, since they follow it to its group
  # Split by the flops' own places, a trial layout put the 128 gates of the
  # ADC FIFO together by their write decode, and its chains came out at 34%
  # and 14% of the flops.
  set items {}
  set gate_weights [dict create]
  foreach inst $movable {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      dict incr gate_weights [[$driver getInst] getName]
      continue
    }
    lassign [inst_center $inst] x y
    lappend items [list $x $y 1]
  }
  dict for {name weight} $gate_weights {
    lassign [inst_center [gate_place [$block findInst $name] $capture_macro]] x y
    lappend items [list $x $y $weight]
  }

  # Split the movable flops south and north, then west and east, at the
  # counts that fill every group to a quarter with its kept flops
  lassign $fixed fixed0 fixed1 fixed2 fixed3
  set south_count [expr {int(round(2 * $share - $fixed0 - $fixed3))}]
  set y_split [split_weighted $items 1 $south_count]
  set south_items {}
  set north_items {}
  foreach item $items {
    if {[lindex $item 1] < $y_split} {
      lappend south_items $item
    } else {
      lappend north_items $item
    }
  }
  set south_split [split_weighted $south_items 0 [expr {int(round($share - $fixed0))}]]
  set north_split [split_weighted $north_items 0 [expr {int(round($share - $fixed1))}]]
  puts [format "scan: regions split at y %.1f um, south at x %.1f um, north at x %.1f um" \
    [expr {$y_split / $dbu}] [expr {$south_split / $dbu}] [expr {$north_split / $dbu}]]
  puts "scan: [dict size $capture_macro] SRAM capture flops follow the region of their macro"
  if {[dict size $gate_weights] > 0} {
    puts "scan: [dict size $gate_weights] clock gates carry [tcl::mathop::+ {*}[dict values $gate_weights]] flops to their group"
  }

  # Move every sink of the core muxes (flops, gates and SRAMs) and of link
  # muxes 0 to 2, but for the port flops, to the mux of its region and kind
  set core_nets [group_clock_nets u_core_mux]
  set link_nets [group_clock_nets u_link_mux]
  set moved 0
  set gates [dict create]
  foreach nets [list $core_nets [lrange $link_nets 0 2]] targets [list $core_nets $link_nets] {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_staging_flop $inst]} {
          continue
        }
        if {[is_flop $inst] && [is_port_flop $inst]} {
          continue
        }
        set place $inst
        if {[dict exists $capture_macro [$inst getName]]} {
          set place [dict get $capture_macro [$inst getName]]
        }

        # Take a clock gate's region from the macro whose read data it
        # clocks, and keep port flops off gates, since a gate moves its
        # whole bank to its own group
        if {[is_clock_gate $inst]} {
          foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            set flop [$load getInst]
            if {![$load isOutputSignal] && [is_flop $flop] && [is_port_flop $flop]} {
              error "scan: port flop [$flop getName] is clocked by the gate [$inst getName]"
            }
          }
          set place [gate_place $inst $capture_macro]
        }
        lassign [inst_center $place] x y
        if {$y < $y_split} {
          set group [expr {$x < $south_split ? 0 : 3}]
        } else {
          set group [expr {$x < $north_split ? 1 : 2}]
        }
        if {[is_clock_gate $inst]} {
          dict set gates [$inst getName] [list $inst $group]
        }
        set target [lindex $targets $group]
        if {$target ne $net} {
          $iterm disconnect
          $iterm connect $target
          incr moved
        }
      }
    }
  }
  puts "scan: $moved clock pins moved to the group clock of their region"

  # Group every scan flop by the mux that now clocks it
  set members {{} {} {} {}}
  set kinds {}
  foreach inst [concat $movable [lsearch -all -inline -index 0 -subindices $fixed_flops *]] {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root group
    lset members $group [concat [lindex $members $group] [list $inst]]
    dict incr kinds "$group $root"
  }

  for {set group 0} {$group < 4} {incr group} {
    set flops [lindex $members $group]
    set scan_in [pad_input_net scan_in_$group]
    set enable [group_scan_enable $group]

    # Order by nearest neighbour from the scan input pad
    set pad [$block findInst "u_pad_scan_in_$group"]
    lassign [inst_center $pad] px py
    set points {}
    foreach inst $flops {
      lassign [inst_center $inst] x y
      lappend points [list $inst $x $y]
    }
    set order {}
    while {[llength $points] > 0} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach point $points {
        set distance [expr {abs([lindex $point 1] - $px) + abs([lindex $point 2] - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set point [lindex $points $best]
      lappend order [lindex $point 0]
      set px [lindex $point 1]
      set py [lindex $point 2]
      set points [lreplace $points $best $best]
    }

    # A chain must not end on the first stage of a synchronizer, where the
    # scan output would sample an asynchronous value
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *stage1_q* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < $last} {
      set keep [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $keep]
    }

    # Stitch from the scan input through the flops
    set scan_loads {}
    foreach iterm [$scan_in getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend scan_loads $iterm
      }
    }
    set previous $scan_in
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_chain${group}_q$position"]
      }
      set previous [$q getNet]
      incr position
    }

    # Hand the scan output mux the end of the chain in place of the scan input
    foreach iterm $scan_loads {
      $iterm disconnect
      $iterm connect $previous
    }
    set mix {}
    foreach root {core link spi} {
      if {[dict exists $kinds "$group $root"]} {
        lappend mix "[dict get $kinds "$group $root"] $root"
      }
    }
    puts "scan: chain $group has $position flops, [format %.1f [expr {100.0 * $position / $total}]]% of the scan flops ([join $mix {, }])"
  }

  # Give each clock gate the scan enable of the group it now belongs to
  set rewired 0
  foreach item [dict values $gates] {
    lassign $item gate group
    set enable [group_scan_enable $group]
    set test_pin [$gate findITerm SCE]
    if {[$test_pin getNet] ne $enable} {
      $test_pin disconnect
      $test_pin connect $enable
      incr rewired
    }
  }
  if {[dict size $gates] > 0} {
    puts "scan: [dict size $gates] clock gates on the group clocks, $rewired moved to another group's scan enable"
  }

  # Map the chains as stitched
  write_chain_map $chain_file
}

# Scan pins that a net reaches through buffers, delay cells and the inverter
# pairs of repair: the scan data inputs of flops, and the scan output pads
# behind their test mode muxes. Each comes with the number of inverters
# passed, which must be even.
proc scan_successors {net} {
  set found {}
  set nets [list [list $net 0 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net inverters muxed
      if {$net eq "NULL" || $inverters > 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inverters]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [list [[$inst findITerm X] getNet] $inverters $muxed]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}] $muxed]
        } elseif {$pin eq "A1" && [regexp {u_scan_out_mux[0-3]$} [$inst getName]]} {
          lappend next [list [[$inst findITerm X] getNet] $inverters 1]
        } elseif {$pin eq "c2p" && $muxed && [is_pad $inst]} {
          lappend found [list pad $inst $inverters]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Group of the scan clock behind a clock pin, found as clock_root does but
# through the whole clock tree, which is deeper after clock tree synthesis
# than clock_root allows
proc scan_clock_group {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {u_(core|link)_mux([0-3])[\\/.]+u_cell$} [$inst getName] -> kind group]} {
      return $group
    }
    if {[regexp {u_spi_mux[\\/.]+u_cell$} [$inst getName]]} {
      return 3
    }
    set input NULL
    foreach pin {A CLK A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# Follow every chain from its scan input pad to its scan output pad and write
# the map: one row a flop in shift order, with its chain's group, scan clock,
# pads and length
proc write_chain_map {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set limit [llength [$block getInsts]]
  for {set chain 0} {$chain < 4} {incr chain} {
    set in_pad [$block findInst "u_pad_scan_in_$chain"]
    if {$in_pad eq "NULL"} {
      error "scan: no scan input pad u_pad_scan_in_$chain"
    }
    set net [[$in_pad findITerm p2c] getNet]

    # Walk the chain
    set flops {}
    set out_pad ""
    while {$out_pad eq ""} {
      set found [scan_successors $net]
      set next_flops [lsearch -all -inline -index 0 $found flop]
      set pads [lsearch -all -inline -index 0 $found pad]
      foreach hit $found {
        if {[lindex $hit 2] % 2 != 0} {
          error "scan: chain $chain reaches [[lindex $hit 1] getName] inverted after [llength $flops] flops"
        }
      }
      if {[llength $next_flops] == 1 && [llength $pads] == 0} {
        set inst [lindex $next_flops 0 1]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {[llength $flops] > $limit} {
          error "scan: chain $chain runs in a loop"
        }
      } elseif {[llength $next_flops] == 0 && [llength $pads] == 1} {
        set out_pad [[lindex $pads 0 1] getName]
      } else {
        error "scan: chain $chain reaches [llength $next_flops] flops and [llength $pads] pads after [llength $flops] flops"
      }
    }

    # Take the group from the scan clock of every flop
    set groups {}
    foreach inst $flops {
      set group [scan_clock_group [[$inst findITerm CLK] getNet]]
      if {$group ni $groups} {
        lappend groups $group
      }
    }
    if {[llength $groups] != 1 || $groups eq "none"} {
      error "scan: chain $chain has flops on the scan clocks of groups [join $groups {, }]"
    }

    set length [llength $flops]
    set position 0
    foreach inst $flops {
      lassign [inst_center $inst] x y
      lappend rows [format "%d,%d,%s,%.2f,%.2f,%d,scan_clk%d,%s,%s,%d" $chain $position [$inst getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] $groups $groups [$in_pad getName] $out_pad $length]
      incr position
    }
    puts "scan: map chain $chain, group $groups on scan_clk$groups, $length flops from [$in_pad getName] to $out_pad"
  }

  set csv [open $chain_file w]
  puts $csv "chain,order,instance,x_um,y_um,group,scan_clock,scan_in_pad,scan_out_pad,length"
  puts $csv [join $rows "\n"]
  close $csv
}
