# Timing round of the ECO

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ECO_FLOW)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# Read the timing views that sign-off reads
# Sign-off takes the open flow platform's cell library, an older revision
# than the kit's that the release stages read, and the kit's pads. On the
# release 1.0 layout the kit's cells gave 0.14 ns less setup slack on the
# worst functional path, so the round takes sign-off's to agree with it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set view $platform/${master}_$sram_corner.lib
  if {![file exists $view]} {
    set view $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  read_liberty $view
}
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1

# Time one mode at one corner with sign-off's parasitics, as sign-off does
# Each pair has a session of its own, so that no clock latency of another
# corner reaches the mode's generated clocks.
set sdc constraints/wmsp_$mode.sdc
if {[info exists ::env(ECO_SDC_DIR)] && [file exists $::env(ECO_SDC_DIR)/wmsp_$mode.sdc]} {
  set sdc $::env(ECO_SDC_DIR)/wmsp_$mode.sdc
}
if {[info exists ::env(ECO_SDC)]} {
  set sdc $::env(ECO_SDC)
}
read_sdc $sdc
read_spef $::env(ECO_START_PARASITICS)/$corner_name.spef
read_spef $build_dir/eco_changed_$corner.spef

# Report the worst paths
set out_dir [expr {[info exists ::env(ECO_TIMING_DIR)] ? $::env(ECO_TIMING_DIR) : "$build_dir/timing"}]
file mkdir $out_dir
set report $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# List the ten worst setup and hold endpoints
set table [open $out_dir/${mode}_$corner.tsv w]
puts $table "check\tendpoint\tstartpoint\tslack_ns"
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $table [format "%s\t%s\t%s\t%.3f" $check [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
}
close $table

# Fail on a negative slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco-timing: %s %s setup %.3f ns hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "eco-timing: FAIL, $mode at the $corner corner has a negative slack"
  exit 1
}
