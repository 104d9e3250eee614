# Shared procedures of the back-end stages

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Nets from a clock pad through buffers up to the first cell that is not one
proc clock_trunk_nets {pad_name} {
  set pad [[ord::get_db_block] findInst $pad_name]
  set net [$pad findITerm p2c]
  set front [list [$net getNet]]
  set trunk {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend trunk $net
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
  }
  return $trunk
}

# Paths from the outputs of one macro port (A_ or B_) to the flops that
# capture them, through buffers and at most two logic cells, which covers the
# enable mux in front of each wrapper flop. Each path is a list of the macro
# pin, the flop and the cells between them.
proc capture_paths {macro port} {
  set paths {}
  set front {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match ${port}_* $pin]} {
      lappend front [list [$iterm getNet] 0 $iterm {}]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net levels source cells
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        set out [output_net $inst]
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend paths [list $source $inst $cells]
        } elseif {[$master getType] eq "BLOCK" || $out eq "NULL"} {
          continue
        } elseif {[is_buffer $inst]} {
          lappend next [list $out $levels $source [linsert $cells end $inst]]
        } elseif {$levels < 2} {
          lappend next [list $out [expr {$levels + 1}] $source [linsert $cells end $inst]]
        }
      }
    }
    set front $next
  }
  return $paths
}

proc capture_flops {macro port} {
  set flops {}
  foreach path [capture_paths $macro $port] {
    lappend flops [[lindex $path 1] getName]
  }
  return [lsort -unique $flops]
}

# Distance in um from a point to the nearest edge of a box
proc distance_to_box {x y box} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {($dx + $dy) / 1000.0}]
}

# Move every SRAM capture flop that lies further than max_distance from its
# macro, with the cells of its path, to a point just outside the macro edge
# beside the pin that feeds it. Returns the number of flops moved.
proc pull_capture_flops {max_distance} {
  set block [ord::get_db_block]
  set offset [expr {int(12 * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$macro getBBox]
    foreach port {A B} {
      foreach path [capture_paths $macro $port] {
        lassign $path pin flop cells
        lassign [$flop getLocation] flop_x flop_y
        if {[distance_to_box $flop_x $flop_y $box] <= $max_distance} {
          continue
        }
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set edges [list \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $offset}] $y] \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $offset}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $offset}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        foreach inst [linsert $cells end $flop] {
          $inst setLocation {*}$nearest
          $inst setPlacementStatus PLACED
        }
        incr moved
      }
    }
  }
  return $moved
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Print insertion and skew of every clock and the skew between each SRAM and
# its capture flops, from late arrivals at the slow corner. Clock gates are
# nodes of the tree and stay out of the count.
proc report_tree_latency {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $name} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts [format "%s: clock %-9s flops %5d  insertion %.3f to %.3f ns  skew %.3f ns" \
        $stage $name [llength $arrivals] $first $last [expr {$last - $first}]]
  }

  set worst 0.0
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set macro_name [$macro getName]
    foreach port {A B} {
      if {[$macro findITerm ${port}_CLK] eq "NULL"} {
        continue
      }
      set flops [capture_flops $macro $port]
      set macro_arrival [late_arrival $macro_name/${port}_CLK]
      set skew 0.0
      foreach flop $flops {
        set flop_skew [expr {abs([late_arrival $flop/CLK] - $macro_arrival)}]
        set skew [expr {max($skew, $flop_skew)}]
      }
      set worst [expr {max($worst, $skew)}]
      puts [format "%s: sram %-22s %s_CLK %.3f ns  %4d capture flops  skew %.3f ns" \
          $stage $macro_name $port $macro_arrival [llength $flops] $skew]
    }
  }
  puts [format "%s: worst sram to capture skew %.3f ns" $stage $worst]
}

# Worst slack over the given scenes, or over all with none given
proc worst_slack {delay {scenes {}}} {
  set scene_args {}
  if {[llength $scenes] > 0} {
    set scene_args [list -scenes $scenes]
  }
  set paths [find_timing_paths -path_delay $delay {*}$scene_args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_negative_slack {scenes} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $scenes -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Write the worst paths and print the stage figures: functional setup at
# the slow corner, setup and hold over every scene that is loaded
proc report_stage_timing {stage report} {
  report_checks -path_delay max -group_path_count 5 \
      -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 \
      -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: setup WNS %.3f ns  TNS %.3f ns  all modes %.3f ns  hold WNS %.3f ns" $stage \
      [worst_slack max func_slow] [total_negative_slack func_slow] [worst_slack max] [worst_slack min]]
  report_design_area
}

# Time the functional mode at both corners
proc load_func_scenes {} {
  read_sdc -mode func $::env(SDC)
  define_scene func_slow -mode func -liberty $::slow_libs
  define_scene func_fast -mode func -liberty $::fast_libs
}

# Add the shift mode at both corners
# In shift the link and SPI flops take scan phases through their own trees,
# so paths between those trees and the core group trees need hold repair of
# their own, and rst_n reaches every flop directly. New scenes have no
# parasitics until the next estimate or SPEF.
proc add_shift_scenes {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
}

# Source the hook that a make variable names, if any
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook: $name $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

# Move each clock gate that clocks flops to the median place of its flops,
# so that its branch of the tree spans its own bank. The placer puts a gate
# by its enable logic: the 128 gates of the ADC FIFO sat together by their
# write decode. A gate that clocks no flop (the output clock gate) stays.
proc place_gates_with_banks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$load getMaster] findMTerm D] eq "NULL"} {
        continue
      }
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set box [$inst getBBox]
    set distance [expr {$distance + (abs(([$box xMin] + [$box xMax]) / 2 - $x) + \
      abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved > 0} {
    puts [format "place: %d clock gates moved to their banks, %.0f um on average" $moved [expr {$distance / $moved}]]
  }
  return $moved
}
