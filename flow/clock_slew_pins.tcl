# Clock slew of the routed layout as sign-off extracts it

# Sign-off reads the layout from its DEF into a new database with the
# installed OpenROAD and extracts it there. That reader drops the width of the
# clock trunk's non-default rule, so sign-off gives the trunk's double-width
# wires the resistance and capacitance of the default width: 1,256 ohm and
# 0.195 pF on the longest trunk net of release 1.0, where the flow's own
# database gives 787 ohm and 0.241 pF with the same rules. This check runs in
# that same OpenROAD and reads the DEF in the same way, so that it sees the
# slew that sign-off's parasitics give. It lists every clock pin whose slew at
# the slow corner, in the functional mode, is within the margin of the clock
# path limit of the constraints.

set flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $flow_dir] checks views.tcl]
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl
foreach library [corner_libraries slow] {
  read_liberty $library
}
read_def $::env(CLOCK_SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)

# Extract with sign-off's cut resistances and rules, and read the result
# with its capacitance scale of the slow corner
set work_dir $::env(CLOCK_SLEW_DIR)
file mkdir $work_dir
set tech [ord::get_db_tech]
foreach {layer ohms} $::cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_SLEW_RULES)
write_spef $work_dir/extracted.spef
scale_spef_cap $work_dir/extracted.spef $work_dir/slow.spef [dict get $::corner_cap_scale slow]
read_spef $work_dir/slow.spef

set limit $::env(CLOCK_SLEW_LIMIT)
set aim [expr {$limit - $::env(CLOCK_SLEW_MARGIN)}]
set block [ord::get_db_block]

# Every load pin of every clock net, with its slew at the slow corner
set pins 0
set worst 0.0
set worst_pin ""
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [net_loads $net] {
    # The pad side of a pad and the bond pads face the board, whose load sets
    # their slew
    set master [[$iterm getInst] getMaster]
    if {([$master isPad] || [string match bondpad* [$master getName]]) &&
        [[$iterm getMTerm] getName] ni {p2c c2p}} {
      continue
    }
    set name [$iterm getName /]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "clock-slew-pins: FAIL, the timer does not find $name"
      exit 1
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $aim} {
      lappend over [list $name [$net getName] $slew]
    }
  }
}
if {$pins == 0} {
  puts "clock-slew-pins: FAIL, no clock net in the layout"
  exit 1
}

# Name each net over the aim with its driver and loads; a repeater serves a
# net that a buffer drives to a single load
set out [open $::env(CLOCK_SLEW_LIST) w]
foreach item $over {
  lassign $item name net_name slew
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads [net_loads $net]
  puts [format "clock-slew-pins: %s %.4f ns over the aim of %.3f ns, net %s, %d loads, driver %s" \
    $name $slew $aim $net_name [llength $loads] [expr {$driver eq "" ? "none" : [$driver getName]}]]
  if {$driver eq "" || ![is_buffer $driver] || [llength $loads] != 1} {
    puts "clock-slew-pins: FAIL, no repeater rule for net $net_name"
    exit 1
  }
  puts $out "$net_name [$driver getName] [[lindex $loads 0] getName /]"
}
close $out
puts [format "clock-slew-pins: %d clock pins, worst %.4f ns at %s; %d over %.3f ns (limit %.3f ns, margin %.3f ns)" \
  $pins $worst $worst_pin [llength $over] $aim $limit $::env(CLOCK_SLEW_MARGIN)]
