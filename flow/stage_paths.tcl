# Slack of given endpoints as one stage predicted it

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(STAGE_PATHS_FLOW)
set stage $::env(STAGE_PATHS_STAGE)
set out_path $::env(STAGE_PATHS_OUT)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl

# Read the stage's database and time it as the stage did
set databases {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb route final.odb}
read_db $build_dir/[dict get $databases $stage]
set ::clock_tree_built [expr {$stage ne "place"}]
load_func_scenes
source $::env(SET_RC_TCL)
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  route { read_corner_spefs $build_dir }
}

# Find a pin or port by its name
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  error "stage-paths: FAIL, no pin or port $name"
}

# Time each endpoint, setup at the slow corner and hold at the fast one
set table [open $::env(STAGE_PATHS_ENDPOINTS)]
gets $table
set out [open $out_path w]
puts $out "stage\tcheck\tendpoint\tslack_ns"
while {[gets $table line] >= 0} {
  lassign [split $line \t] check endpoint
  set delay [dict get {setup max hold min} $check]
  set scene [dict get {setup func_slow hold func_fast} $check]
  set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "stage-paths: FAIL, no $check path to $endpoint at the $stage stage"
  }
  puts $out [format "%s\t%s\t%s\t%.4f" $stage $check $endpoint [get_property [lindex $paths 0] slack]]
}
close $out
close $table
puts "stage-paths: $stage stage done, $out_path"
