# Slew at every clock tree pin, one corner and one mode

source [file join [file dirname [info script]] views.tcl]

set corner $::env(SLEW_CORNER)
set constraints $::env(SLEW_SDC)
set limit $::env(SLEW_LIMIT)
set layout $::env(SLEW_DEF)
set parasitics $::env(SLEW_SPEF)
require_file clock-slew $layout
require_file clock-slew $parasitics
require_file clock-slew $constraints

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_def $layout
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics
report_worst_slack -max
set block [ord::get_db_block]

proc is_clock_gate {master} {
  return [string match sg13g2_*lgcp* [$master getName]]
}

# A pin that ends the clock tree: a register, latch or SRAM clock
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match *_CLK $pin]
  }
  if {[is_clock_gate $master]} {
    return 0
  }
  return [expr {$pin eq "CLK" || ($pin eq "GATE" && [$master findMTerm D] ne "NULL")}]
}

# A cell that holds state or a macro, which the tree does not pass
proc is_storage {master} {
  if {[$master isBlock]} {
    return 1
  }
  if {[is_clock_gate $master]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Start nets of every clock: its port, or the pin it is generated on
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend front [$bterm getNet]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
}

# Keep a pin unless it faces the board: the pad side of a pad cell and the
# bond pads, which the board load sets
proc keep_pin {pins iterm} {
  upvar $pins kept
  set master [[$iterm getInst] getMaster]
  if {([$master isPad] || [string match bondpad* [$master getName]]) &&
      [[$iterm getMTerm] getName] ni {p2c c2p}} {
    return
  }
  dict set kept [$iterm getName /] 1
}

# Walk the tree through pads, buffers, inverters, muxes and gates, collecting
# every input and output pin on the way and the clock pins at its ends
set pins [dict create]
set seen [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_sink $iterm]} {
        keep_pin pins $iterm
        continue
      }
      if {[is_storage $master]} {
        continue
      }
      keep_pin pins $iterm
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          keep_pin pins $output
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

# Sort a kept pin into the pads, the tree cells or the clock pins at its ends
proc pin_kind {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  set master [$inst getMaster]
  if {[$master isPad]} {
    return pad
  }
  if {[is_clock_sink $iterm]} {
    return sink
  }
  return tree
}

# Compare each pin's worse slew with the limit and list every pin
set worst 0.0
set worst_pin ""
set over 0
set kind_worst [dict create pad {0.0 -} tree {0.0 -} sink {0.0 -}]
set kind_count [dict create pad 0 tree 0 sink 0]
set unmatched 0
set listing [open $::env(SLEW_PINS) w]
puts $listing "pin kind slew_ns"
foreach name [lsort [dict keys $pins]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "clock-slew:   $name not found by the timer"
    incr unmatched
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set kind [pin_kind $name]
  puts $listing [format "%s %s %.4f" $name $kind $slew]
  dict incr kind_count $kind
  if {$slew > [lindex [dict get $kind_worst $kind] 0]} {
    dict set kind_worst $kind [list $slew $name]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    if {$over < 5} {
      puts [format "clock-slew:   %s %.3f ns" $name $slew]
    }
    incr over
  }
}
close $listing

foreach kind {pad tree sink} {
  lassign [dict get $kind_worst $kind] slew name
  puts [format "clock-slew:   %-4s %5d pins, worst %.3f ns at %s" $kind [dict get $kind_count $kind] $slew $name]
}
puts [format "clock-slew: %s corner, %s, %d clock tree pins, worst %.3f ns at %s, %d over %.3f ns" \
  $corner [file tail $constraints] [dict size $pins] $worst $worst_pin $over $limit]

# Fail a tree that was not found, since no pin was then measured
if {[dict get $kind_count sink] == 0} {
  puts "clock-slew: FAIL, no clock pin was reached from the clock sources"
  exit 1
}
if {$unmatched > 0} {
  puts "clock-slew: FAIL, $unmatched clock tree pins were not measured"
  exit 1
}
if {$over > 0} {
  puts "clock-slew: FAIL"
  exit 1
}
puts "clock-slew: PASS"
