# Static IR maps of one mode

set flow_dir [file dirname [file normalize [info script]]]
set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set supply 1.2
file mkdir $out
puts "ir-maps: $mode mode on $::env(IR_DEF)"

# Load the layout without timing views
# With timing views loaded the grid solver adds each cell's own power estimate
# to the figure set here, which about doubled the drop, so none are read.
source $flow_dir/../checks/views.tcl
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the power of each instance from the table of this mode
# The pads draw nothing here, as their own current does not pass the core grid.
set table [open $::env(IR_POWER_TABLE)]
gets $table header
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $table
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isPad] || [$master isFiller]} {
    set power 0.0
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    set power 0.0
    incr missing
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "ir-maps: %s power %.2f mW in the core" $mode [expr {1000 * $total}]]
if {$missing > 0} {
  puts "ir-maps: FAIL, $missing core instances have no figure in $::env(IR_POWER_TABLE), which belongs to another layout"
  exit 1
}

# Read the feed points of both nets from the sign-off configuration
set config [open $::env(IR_SOURCES)]
set text [read $config]
close $config

foreach {net volts} [list VDD $supply VSS 0.0] {

  # Make each feed point a 20 um square pin on its layer
  set points [regexp -all -inline "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text]
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} [lindex $points 1]]
  if {[llength $points] == 0} {
    puts "ir-maps: FAIL, no feed points for $net in $::env(IR_SOURCES)"
    exit 1
  }
  set db_net [$block findNet $net]
  set term [odb::dbBTerm_create $db_net $net]
  $term setSigType [$db_net getSigType]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  set half [expr {10 * $dbu}]
  foreach {match layer x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    puts "ir-maps: $net fed on $layer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  $pin setPlacementStatus FIRM

  # Solve the grid
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $out/${mode}_$net.csv -error_file $out/${mode}_$net.errors

  # Find the worst node drop in the voltage file
  set file [open $out/${mode}_$net.csv]
  gets $file header
  set drop 0.0
  while {[gets $file line] >= 0} {
    set voltage [string trim [lindex [split $line ,] end]]
    set drop [expr {max($drop, abs($volts - $voltage))}]
  }
  close $file
  puts [format "ir-maps: %s %s worst drop %.2f mV (%.3f%% of %.1f V)" \
    $mode $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply]

  # Draw the drop over Metal1, where the cells take their current
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  set options [list -display_option [list "Heat Maps/IR Drop" true]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -resolution 5.0 {*}$options $out/${mode}_$net.png
  puts "ir-maps: wrote $out/${mode}_$net.png"
}
