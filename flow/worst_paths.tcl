# Worst paths of every mode

set corner $::env(WORST_CORNER)
set delays $::env(WORST_DELAYS)
set layout $::env(WORST_DEF)
set parasitics $::env(WORST_SPEF)
set out_dir $::env(WORST_OUT)
set modes {func mbist shift capture}
set here [file dirname [info script]]

# Stop with a miss when an input is not there
foreach path [list $layout $parasitics] {
  if {![file exists $path]} {
    puts "worst-paths: FAIL, missing input $path"
    exit 1
  }
}
file mkdir $out_dir

# Read the views of this corner alone
set ::env(VIEW_CORNER) $corner
source $here/corners.tcl
read_def $layout

# Load each mode's constraints as a mode of its own
set ::clock_tree_built 1
foreach mode $modes {
  puts "worst-paths: reading the $mode constraints"
  set sdc $here/../constraints/wmsp_$mode.sdc
  if {$mode in {func mbist} && [info exists ::env(SDC)]} {
    set sdc [file join [file dirname $::env(SDC)] wmsp_$mode.sdc]
  }
  read_sdc -mode $mode $sdc
}

# Give every mode a scene with the routed parasitics
read_spef -name routed $parasitics
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef routed
}

# Keep a stage when its cell or wire is slow or its net is heavy
# A cell is slow from 5% of the data path (at least 30 ps) unless
# WORST_CELL_NS sets a fixed floor.
set wire_floor [expr {[info exists ::env(WORST_WIRE_NS)] ? $::env(WORST_WIRE_NS) : 0.03}]
set cap_floor [expr {[info exists ::env(WORST_CAP_PF)] ? $::env(WORST_CAP_PF) : 0.1}]

# Find the path end with the least slack over every path group, or over
# the checks of the given roles
proc worst_end {scene delay {roles {}}} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    if {[llength $roles] > 0 && [$path_end check_role] ni $roles} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Print the clock lines and the main stages of a full path report
# Stages below the floors are counted into one line, and a run of the same
# cell (a chain of hold delay cells) is printed as one line.
proc print_stages {report} {
  # Split the launch side into stages and keep the clock lines
  set stages {}
  set side launch
  set wire 0.0
  set pending ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
           $line -> fanout cap slew delay time pin master]} {
      lappend stages [dict create kind cell time $time delay $delay wire $wire pin $pin \
        master $master fanout $fanout cap $cap slew $slew net ""]
      set wire 0.0
      set pending ""
    } elseif {$side eq "launch" && [regexp {^\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
                 $line -> slew delay time pin master]} {
      set wire $delay
      set pending [dict create kind end time $time delay $delay pin $pin master $master slew $slew]
    } elseif {[regexp {^\s+(\S+) \(net\)} $line -> name] && [llength $stages] > 0} {
      set last [lindex $stages end]
      dict set last net $name
      lset stages end $last
    } elseif {[regexp {data arrival time} $line]} {
      if {$pending ne ""} {
        lappend stages $pending
        set pending ""
      }
      set side capture
    } elseif {[regexp {clock network delay|clock source latency|input external delay|clock \S+ \((rise|fall) edge\)} $line] ||
              ($side eq "capture" && [regexp {uncertainty|pessimism|library|external delay} $line])} {
      lappend stages [dict create kind text text [string trim $line]]
    } elseif {$side eq "capture" && [regexp {slack} $line]} {
      lappend stages [dict create kind text text [string trim $line]]
      break
    }
  }

  # Set the cell floor from the data path
  set cell_floor [expr {[info exists ::env(WORST_CELL_NS)] ? $::env(WORST_CELL_NS) : ""}]
  if {$cell_floor eq ""} {
    set cells [lsearch -all -inline -index 1 $stages cell]
    set ends [lsearch -all -inline -index 1 $stages end]
    set cell_floor 0.03
    if {[llength $cells] > 0 && [llength $ends] > 0} {
      set first_cell [lindex $cells 0]
      set launch [expr {[dict get $first_cell time] - [dict get $first_cell delay]}]
      set data_ns [expr {[dict get [lindex $ends 0] time] - $launch}]
      set cell_floor [expr {max(0.03, 0.05 * $data_ns)}]
    }
  }

  # Print the kept stages in order
  set skipped 0
  set skipped_ns 0.0
  set run_master ""
  set run_count 0
  set run_ns 0.0
  set first 1
  foreach stage $stages {
    set kind [dict get $stage kind]
    if {$kind eq "text"} {
      flush_run run_master run_count run_ns
      flush_skipped skipped skipped_ns
      puts "      [dict get $stage text]"
      continue
    }
    if {$kind eq "end"} {
      flush_run run_master run_count run_ns
      flush_skipped skipped skipped_ns
      puts [format "      %8.3f  wire %6.3f  %s (%s), slew %s" [dict get $stage time] \
        [dict get $stage delay] [dict get $stage pin] [dict get $stage master] [dict get $stage slew]]
      continue
    }
    set delay [dict get $stage delay]
    set wire [dict get $stage wire]
    set cap [dict get $stage cap]
    set master [dict get $stage master]
    set heavy [expr {$wire >= $::wire_floor || $cap >= $::cap_floor}]
    if {!$first && !$heavy && $delay < $cell_floor} {
      flush_run run_master run_count run_ns
      incr skipped
      set skipped_ns [expr {$skipped_ns + $delay + $wire}]
      continue
    }
    flush_skipped skipped skipped_ns
    if {!$first && !$heavy && $master eq $run_master} {
      incr run_count
      set run_ns [expr {$run_ns + $delay + $wire}]
      continue
    }
    flush_run run_master run_count run_ns
    set note ""
    if {$wire >= $::wire_floor} {
      append note [format ", %.3f ns wire in" $wire]
    }
    if {$cap >= $::cap_floor} {
      append note ", drives [dict get $stage net]"
    }
    if {!$heavy && !$first} {
      set run_master $master
    }
    puts [format "      %8.3f  cell %6.3f  %s (%s), fanout %s, %s pF, slew %s%s" [dict get $stage time] \
      $delay [dict get $stage pin] $master [dict get $stage fanout] $cap [dict get $stage slew] $note]
    set first 0
  }
  flush_run run_master run_count run_ns
  flush_skipped skipped skipped_ns
}

# Print the rest of a run of one cell
proc flush_run {master_name count_name ns_name} {
  upvar $master_name master $count_name count $ns_name ns
  if {$count > 0} {
    puts [format "                    +%d more %s, %.3f ns" $count $master $ns]
  }
  set master ""
  set count 0
  set ns 0.0
}

# Print the stages left out since the last line
proc flush_skipped {count_name ns_name} {
  upvar $count_name count $ns_name ns
  if {$count > 0} {
    set noun [expr {$count == 1 ? "stage" : "stages"}]
    puts [format "                    %d small %s, %.3f ns" $count $noun $ns]
  }
  set count 0
  set ns 0.0
}

# Print the path families within half a nanosecond of the worst slack
# A family is a start and end that differ only in their bit indices.
proc print_families {scene delay worst_slack} {
  set families [dict create]
  set limit [expr {$worst_slack + 0.5}]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $limit] {
    regsub -all {\[\d+\]} [get_full_name [get_property $path_end startpoint]] {[*]} start
    regsub -all {\[\d+\]} [get_full_name [get_property $path_end endpoint]] {[*]} end
    set slack [get_property $path_end slack]
    set key "$start to $end"
    if {[dict exists $families $key]} {
      lassign [dict get $families $key] least count
      dict set families $key [list [expr {min($least, $slack)}] [incr count]]
    } else {
      dict set families $key [list $slack 1]
    }
  }
  set rows {}
  dict for {key value} $families {
    lappend rows [list {*}$value $key]
  }
  set rows [lsort -real -index 0 $rows]
  puts "    families within 0.5 ns of the worst, [llength $rows] in all:"
  foreach row [lrange $rows 0 11] {
    lassign $row slack count key
    set noun [expr {$count == 1 ? "endpoint " : "endpoints"}]
    puts [format "      %7.3f ns %4d %s  %s" $slack $count $noun $key]
  }
}

# Report each mode's worst path of each kind
set fields {slew cap input_pins nets fanout}
foreach delay $delays {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach mode $modes {
    set scene ${mode}_$corner
    set path_end [worst_end $scene $delay]
    if {$path_end eq ""} {
      puts "worst-paths: FAIL, no $check path in $mode at the $corner corner"
      exit 1
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    puts [format "worst-paths: %s %s %s slack %.3f ns, %s check, %s (%s) to %s (%s)" \
      $check $mode $corner [get_property $path_end slack] [$path_end check_role] \
      [get_full_name $start] $start_clock [get_full_name $end] $end_clock]

    # Keep the whole report and print its main stages
    set report_file $out_dir/${check}_${mode}_$corner.rpt
    report_checks -from $start -to $end -path_delay $delay -scenes $scene \
      -fields $fields -digits 3 > $report_file
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    print_stages $report
    if {$delay eq "max"} {
      print_families $scene $delay [get_property $path_end slack]
    }

    # Name the worst data path too when a reset check is the worst
    if {[$path_end check_role] in {recovery removal}} {
      set data_end [worst_end $scene $delay {setup hold "output setup" "output hold"}]
      if {$data_end ne ""} {
        puts [format "worst-paths: data %s %s %s slack %.3f ns, %s check, %s to %s" \
          $check $mode $corner [get_property $data_end slack] [$data_end check_role] \
          [get_full_name [get_property $data_end startpoint]] [get_full_name [get_property $data_end endpoint]]]
      }
    }
  }
}
puts "worst-paths: $corner corner done, reports in $out_dir"
