# Slew and load of the routed layout

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)

# Extract as sign-off does, into a folder of its own
set extract_options {}
run_hook PNR_OPTIONS_TCL
set work_dir $::env(ELECTRICAL_DIR)
file mkdir $work_dir
extract_like_signoff $work_dir $::env(EXTRACT_RULES) $extract_options

# Time the nets that case analysis holds constant as well
# Sign-off judges the slew of every pin, and the timer gives a constant net
# no slew, so the repairs of the flow never saw the test_mode net to the
# group clock muxes (2.9 ns against 2.507 ns at the slow corner).
write_sdc $work_dir/timed.sdc
set constants 0
set sdc [open $work_dir/timed.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
    unset_case_analysis {*}[subst $objects]
    incr constants
  }
}
close $sdc
puts "electrical-pins: $constants case settings taken off for the check"

# List the violators that sign-off judges
# Pins that face the board are held to their pad's delay tables and are
# left to the pad check.
set report_file $work_dir/violators.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4 > $report_file
set violators [dict create]
set kind ""
set report [open $report_file]
while {[gets $report line] >= 0} {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    continue
  }
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin_name limit value slack] || $kind eq ""} {
    puts "electrical-pins: FAIL, unread line in $report_file: $line"
    exit 1
  }
  if {[string first / $pin_name] < 0 || [string match */pad $pin_name]} {
    continue
  }
  dict lappend violators $pin_name [list $kind $limit $value]
}
close $report

# Name the driver of each violating pin's net
set drivers [dict create]
foreach pin_name [dict keys $violators] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    puts "electrical-pins: FAIL, no driving pin on the net of $pin_name"
    exit 1
  }
  set inst_name [get_full_name [get_cells -of_objects $driver]]
  foreach item [dict get $violators $pin_name] {
    lassign $item kind limit value
    puts "electrical-pins: $pin_name $kind $value over $limit, net [get_full_name $net], driver $inst_name"
  }
  foreach item [dict get $violators $pin_name] {
    dict set drivers $inst_name [lindex $item 0] 1
  }
}

# Write each driver with the limits its net breaks
set out [open $::env(ELECTRICAL_LIST) w]
foreach inst_name [dict keys $drivers] {
  puts $out "$inst_name [lsort [dict keys [dict get $drivers $inst_name]]]"
}
close $out
puts "electrical-pins: [dict size $violators] pins over a limit, [dict size $drivers] drivers"
