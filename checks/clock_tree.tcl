# Core clock insertion and skew at the slow corner

source [file join [file dirname [info script]] views.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set macro_skew_limit 0.2
set layout $::env(CLOCK_DEF)
set parasitics $::env(CLOCK_SPEF)
set constraints $::env(CLOCK_SDC)
require_file clock-tree $layout
require_file clock-tree $parasitics
require_file clock-tree $constraints

foreach library [corner_libraries slow] {
  read_liberty $library
}
read_def $layout
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
  puts "clock-tree: applying $::env(CLOCK_FAULT)"
  source $::env(CLOCK_FAULT)
}
report_worst_slack -max
puts "clock-tree: $layout at the slow corner, $constraints, $parasitics"

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Collect the clock pins of every flop, latch and SRAM on core_clk, those
# behind clock gates included. The scan phase divider is held cleared
# outside test mode and clocks no functional flop, so it stays out of the
# skew. A clock gate is a node of the tree, ahead of its own sinks, so its
# clock pin is reported apart and not counted as a sink.
set sinks {}
set divider 0
set gate_arrivals {}
foreach pin [get_pins -hierarchical {*/CLK */GATE */A_CLK */B_CLK}] {
  if {"core_clk" ni [clock_names $pin]} {
    continue
  }
  if {[string match *u_clock_reset.phase_q* [get_full_name $pin]]} {
    incr divider
    continue
  }
  if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend gate_arrivals [arrival $pin]
    }
    continue
  }
  lappend sinks [list [get_full_name $pin] [arrival $pin]]
}

# Count the sinks behind each clock gate, through the tree's buffers, and
# measure how far each gate lies from the farthest register behind it
set gated 0
set gates 0
set farthest 0.0
set farthest_gate ""
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr gates
  set gate_box [$inst getBBox]
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] || \
            [string match sg13g2_inv_* [[$load getMaster] getName]]} {
          foreach loadout [$load getITerms] {
            if {[$loadout isOutputSignal] && [$loadout getNet] ne "NULL"} {
              lappend next [$loadout getNet]
            }
          }
        } elseif {[[$load getMaster] findMTerm CLK] eq "NULL"} {
          incr gated
        } else {
          incr gated
          set box [$load getBBox]
          set distance [expr {(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / double($dbu)}]
          if {$distance > $farthest} {
            set farthest $distance
            set farthest_gate [$inst getName]
          }
        }
      }
    }
    set nets $next
  }
}
if {[llength $gate_arrivals] > 0} {
  set gate_arrivals [lsort -real $gate_arrivals]
  puts [format "clock-tree: %d clock gates on core_clk, clock pins at %.3f to %.3f ns" \
    [llength $gate_arrivals] [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]
}
puts "clock-tree: $gated sinks behind $gates clock gates of every clock"
if {$gates > 0} {
  puts [format "clock-tree: farthest register from its gate %.0f um, behind %s" $farthest $farthest_gate]
}
if {[llength $sinks] == 0} {
  puts "clock-tree: FAIL, no clock pin is on core_clk"
  exit 1
}
set sinks [lsort -real -index 1 $sinks]
lassign [lindex $sinks 0] first_pin first
lassign [lindex $sinks end] last_pin last
set skew [expr {$last - $first}]
puts [format "clock-tree: core_clk %d sinks (%d divider flops left out)" [llength $sinks] $divider]
puts [format "clock-tree: earliest %.3f ns at %s" $first $first_pin]
puts [format "clock-tree: latest   %.3f ns at %s" $last $last_pin]
puts [format "clock-tree: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
  $last $insertion_limit $skew $skew_limit]
set misses 0
if {$last > $insertion_limit} {
  puts "clock-tree: MISS insertion"
  incr misses
}
if {$skew > $skew_limit} {
  puts "clock-tree: MISS skew"
  incr misses
}

# Flops that capture one SRAM port's read data, through buffers and at most
# two logic cells
proc capture_flops {macro port} {
  set flops {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match ${port}_* [[$iterm getMTerm] getName]]} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net levels
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend flops [$inst getName]
          continue
        }
        set buffer [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
        if {!$buffer && $levels >= 2} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$buffer ? $levels : $levels + 1}]]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $flops]
}

# Compare every SRAM clock pin with the clocks of its capture flops
set worst 0.0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [$macro getName]
  foreach port {A B} {
    if {[$macro findITerm ${port}_CLK] eq "NULL"} {
      continue
    }
    set clock_pin [get_pins $name/${port}_CLK]
    set macro_arrival [arrival $clock_pin]
    set flops [capture_flops $macro $port]
    if {[llength $flops] == 0} {
      puts "clock-tree: MISS $name port $port has no capture flops"
      incr misses
      continue
    }
    set macro_skew 0.0
    set macro_worst ""
    foreach flop $flops {
      set difference [expr {[arrival [get_pins $flop/CLK]] - $macro_arrival}]
      if {abs($difference) > abs($macro_skew)} {
        set macro_skew $difference
        set macro_worst $flop
      }
    }
    set verdict pass
    if {abs($macro_skew) > $macro_skew_limit} {
      set verdict MISS
      incr misses
    }
    puts [format "clock-tree: %-24s %s_CLK %.3f ns, %4d capture flops, skew %+.3f ns %s" \
      $name $port $macro_arrival [llength $flops] $macro_skew $verdict]
    if {$verdict eq "MISS"} {
      puts "clock-tree:   worst flop $macro_worst"
    }
    set worst [expr {max($worst, abs($macro_skew))}]
  }
}
puts [format "clock-tree: worst SRAM to capture flop skew %.3f ns (limit %.1f)" $worst $macro_skew_limit]

if {$misses > 0} {
  puts "clock-tree: FAIL, $misses misses"
  exit 1
}
puts "clock-tree: PASS"
