# Antenna check of a routed layout in OpenROAD

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks views.tcl]
read_def $::env(ANTENNA_DEF)

# Check every net and list the pins that break a ratio
# OpenROAD counts the metal inside an SRAM's input pin
# (ANTENNAPARTIALMETALAREA) with the wires outside it, as sign-off does, and
# the router's own check leaves it out.
check_antennas -report_file $::env(ANTENNA_REPORT)
set report [open $::env(ANTENNA_REPORT)]
set pins [dict create]
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      puts "antenna-pins: FAIL, a violation before its net and pin in $::env(ANTENNA_REPORT)"
      exit 1
    }
    dict set pins "$net $pin" 1
  }
}
close $report

set out [open $::env(ANTENNA_PINS) w]
foreach item [dict keys $pins] {
  puts $out $item
  puts "antenna-pins: $item"
}
close $out
puts "antenna-pins: [dict size $pins] pins over a ratio in $::env(ANTENNA_DEF)"
