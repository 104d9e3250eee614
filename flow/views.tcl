# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir $::env(VIEWS_LAYOUT)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
puts "views: $corner corner from $layout_dir into $views_dir"

# Load this corner alone
# Each corner has a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output times.
source $flow_dir/corners.tcl
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read this corner's parasitics of the core nets alone
# The extraction counts the stacked pin shapes of each bond pad as 1.6 pF on
# its port net, where sign-off finds about 0.25 pF, so the 56 port nets are
# left without wire and the board load stays the model's only load there.
read_spef $::env(VIEW_SPEF)
puts "views: parasitics $::env(VIEW_SPEF)"

# Write the timing model of this corner
write_timing_model -library_name wmsp_chip_$corner $views_dir/wmsp_chip_$corner.lib
puts "views: wrote $views_dir/wmsp_chip_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/wmsp_chip.lef
  puts "views: wrote $views_dir/wmsp_chip.lef"
}
