# Area of the hold repair's buffers

source [file join [file dirname [info script]] views.tcl]

set limit 0.10
set layout $::env(HOLD_DEF)
require_file hold-buffers $layout
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum every cell and those that hold repair inserted, leaving out fill
# Hold repair names each buffer it inserts hold<N>. The spare fabric's cells
# (spare_<group>_<kind>) include delay cells of the same masters, so cells
# are counted by name, never by master, and the spares are reported apart.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_area 0.0
set spare_cells 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr kinds [$master getName]
  } elseif {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}

if {$cell_area == 0.0} {
  puts "hold-buffers: FAIL, $layout has no cells"
  exit 1
}
dict for {kind count} $kinds {
  puts [format "hold-buffers: %-22s %6d" $kind $count]
}
puts [format "hold-buffers: %d spare cells, %.0f um2, left out of the hold buffers" $spare_cells $spare_area]
set share [expr {$hold_area / $cell_area}]
puts [format "hold-buffers: %s %d buffers %.0f um2 of %.0f um2 cells, %.2f%%" \
  $layout $hold_cells $hold_area $cell_area [expr {100 * $share}]]
if {$share >= $limit} {
  puts [format "hold-buffers: FAIL, %.2f%% is not under %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "hold-buffers: PASS, under %.0f%%" [expr {100 * $limit}]]
