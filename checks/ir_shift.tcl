# Static IR drop in random-fill shift

source [file join [file dirname [info script]] views.tcl]

set limit_pct 2.0
set scale 1.25
set supply 1.2
set layout $::env(IR_DEF)
set parasitics $::env(IR_SPEF)
set constraints $::env(IR_SDC)
set out $::env(IR_OUT)
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/chip.toml"}]
require_file ir-shift $layout
require_file ir-shift $parasitics
require_file ir-shift $constraints
require_file ir-shift $sources
file mkdir $out

# Load the typical corner, which sets the power
foreach library [corner_libraries typ] {
  read_liberty $library
}
read_def $layout
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics
if {[info exists ::env(IR_FAULT)] && $::env(IR_FAULT) ne ""} {
  puts "ir-shift: applying $::env(IR_FAULT)"
  source $::env(IR_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Toggle every flop output at half the shift rate, as a random fill does.
# Each output changes with a chance of one half on every edge of its
# 40 ns scan phase, which is 0.0125 changes per ns. The scan inputs change as
# often, other pins are held. The rate is given as a density, because an
# activity is taken against the fastest clock, the 10 ns tester clock.
set outputs [all_registers -output_pins]
set_power_activity -input -density 1e-6
set_power_activity -input_ports [get_ports scan_in*] -density 0.0125
set_power_activity -pins $outputs -density 0.0125 -duty 0.5
puts "ir-shift: $layout, [llength $outputs] register outputs toggling 0.5 per 40 ns scan cycle, $constraints"
report_power

# Leave out the pads, whose own current does not pass the core grid
# Quiet their pins rather than set their power to zero, because the grid
# solver adds each cell's own estimate to a power set for it while the
# timing views are loaded.
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pads [$inst getName]
  }
}
set_power_activity -pins [get_pins -of_objects [get_cells $pads]] -density 0.0

# Feed each net at the points of the core ring that face its supply pads, as
# listed for sign-off, each point a 20 um square pin on its layer
set config [open $sources]
set text [read $config]
close $config
set tech [ord::get_db_tech]
set worst_pct 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set points [regexp -all -inline "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text]
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} [lindex $points 1]]
  if {[llength $points] == 0} {
    puts "ir-shift: FAIL, no feed points for $net in $sources"
    exit 1
  }
  set db_net [$block findNet $net]
  set pin [odb::dbBPin_create [odb::dbBTerm_create $db_net $net]]
  set half [expr {10 * $dbu}]
  foreach {match layer x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  set_pdnsim_net_voltage -net $net -voltage $volts

  analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.errors

  # Find the worst node drop in the voltage file
  set file [open $out/$net.csv]
  gets $file header
  set drop 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    set drop [expr {max($drop, abs($volts - $voltage))}]
  }
  close $file
  set pct [expr {100.0 * $drop / $supply}]
  puts [format "ir-shift: %s fed at %d points, worst drop %.2f mV (%.2f%%), %.2f%% at %.2f times the power" \
    $net [expr {[llength $points] / 4}] [expr {1000 * $drop}] $pct [expr {$scale * $pct}] $scale]
  set worst_pct [expr {max($worst_pct, $scale * $pct)}]
}

if {$worst_pct > $limit_pct} {
  puts [format "ir-shift: FAIL, %.2f%% is over %.0f%%" $worst_pct $limit_pct]
  exit 1
}
puts [format "ir-shift: PASS, %.2f%% at %.2f times the shift power (limit %.0f%%)" $worst_pct $scale $limit_pct]
