# Hold slack of every endpoint that sign-off timed, with the flow's parasitics
#
# One session at the fast corner. Each mode's constraints are read as a mode
# of their own, every scene gets the flow's fast-corner parasitics of the
# routed layout, and each endpoint in the list is timed for hold in its
# mode's scene. The list comes from sign-off's timing tables
# (flow/hold_compare.py endpoints), so the two sets of slack can be joined.

set here [file dirname [file normalize [info script]]]
set layout_dir $::env(HOLD_COMPARE_LAYOUT)
set endpoint_path $::env(HOLD_COMPARE_ENDPOINTS)
set out_path $::env(HOLD_COMPARE_OUT)
set modes {func mbist shift capture}

# The fast corner's parasitics: the layout's own, or those that
# flow/hold_extract.tcl wrote for a layout whose stages write none
set spef_path $layout_dir/final_fast.spef
if {[info exists ::env(HOLD_COMPARE_SPEF)] && $::env(HOLD_COMPARE_SPEF) ne ""} {
  set spef_path $::env(HOLD_COMPARE_SPEF)
}

foreach path [list $layout_dir/final.odb $spef_path $endpoint_path] {
  if {![file exists $path]} {
    puts "hold-compare: FAIL, missing input $path"
    exit 1
  }
}

# Read the views of the fast corner alone
set ::env(VIEW_CORNER) fast
source $here/corners.tcl
read_db $layout_dir/final.odb

# Each mode's constraints, as the worst-path report reads them
set ::clock_tree_built 1
foreach mode $modes {
  set sdc $here/../constraints/wmsp_$mode.sdc
  if {$mode in {func mbist} && [info exists ::env(SDC)]} {
    set sdc [file join [file dirname $::env(SDC)] wmsp_$mode.sdc]
  }
  puts "hold-compare: $mode constraints from $sdc"
  read_sdc -mode $mode $sdc
}
puts "hold-compare: parasitics from $spef_path"
read_spef -name routed $spef_path
foreach mode $modes {
  define_scene ${mode}_fast -mode $mode -liberty [dict get $corner_libs fast] -spef routed
}

# Find a pin or a port by its name
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  return {}
}

# Time each endpoint; one that is missing or untimed is written as such, and
# the comparison fails on it
set table [open $endpoint_path]
set header [gets $table]
if {$header ne "mode\tendpoint\tsignoff_ns"} {
  puts "hold-compare: FAIL, $endpoint_path has no endpoint table header"
  exit 1
}
set out [open $out_path w]
puts $out "mode\tendpoint\tsignoff_ns\tflow_ns"
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] mode endpoint signoff
  set object [endpoint_object $endpoint]
  if {$object eq ""} {
    puts $out "$mode\t$endpoint\t$signoff\tmissing"
    continue
  }
  set paths [find_timing_paths -to $object -path_delay min -scenes ${mode}_fast \
      -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$mode\t$endpoint\t$signoff\tuntimed"
    continue
  }
  puts $out [format "%s\t%s\t%s\t%.4f" $mode $endpoint $signoff [get_property [lindex $paths 0] slack]]
  incr count
}
close $out
close $table
puts "hold-compare: timed $count endpoints, $out_path"
