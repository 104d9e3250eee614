# Constraints of one mode for the hand-off

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir $::env(VIEWS_LAYOUT)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# Read the layout with the slow corner, which the make rule sets
source $flow_dir/corners.tcl
read_db $layout_dir/final.odb
set ::clock_tree_built 1

# Write the mode's constraints flat
# Each mode has a session of its own, so that no constraint of another mode
# reaches the file.
# The functional modes come from the folder of the layout's own constraints,
# which differ between speed grades.
set sdc constraints/wmsp_$mode.sdc
if {$mode in {func mbist}} {
  set sdc [file join [file dirname $::env(SDC)] wmsp_$mode.sdc]
}
read_sdc $sdc
write_sdc $views_dir/wmsp_chip_$mode.sdc
puts "views: wrote $views_dir/wmsp_chip_$mode.sdc"
