# Power of random-fill shift

set flow_dir [file dirname [file normalize [info script]]]
set table_path $::env(IR_POWER_TABLE)
puts "shift-power: $::env(IR_DEF) into $table_path"

# Load the typical corner, at which the power is taken
set ::env(VIEW_CORNER) typ
source $flow_dir/corners.tcl
read_def $::env(IR_DEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# Toggle every flop output once in two 40 ns scan cycles, as a random fill does
# The rate is given as a density (0.0125 changes per ns), because an activity
# is taken against the fastest clock, the 10 ns tester clock.
set_power_activity -input -density 1e-6
set_power_activity -input_ports [get_ports scan_in*] -density 0.0125
set_power_activity -pins [all_registers -output_pins] -density 0.0125 -duty 0.5
report_power

# Write the power of every instance
set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power end]}]
}
close $table
puts [format "shift-power: %.2f mW over all instances, pads included" [expr {1000 * $total}]]
