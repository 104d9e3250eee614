# Revision register ECO

set flow_dir [file dirname [file normalize [info script]]]
set base_dir $::env(ECO_BASE)
set build_dir $::env(ECO_FLOW)
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/eco_edit.tcl
read_db $base_dir/final.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Record the start placement
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Route as the release stages do, and follow the edits from here
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
remove_fillers
global_route -start_incremental

# Find the read-data path of the SPI registers
# The revision joins the read data where it is loaded into read_data_hold,
# the register that the SPI shift register takes the answer from. Its load
# strobe is the synchronized read request against its last value.
set spi u_core.u_spi_regs
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [find_net "$spi.cmd_addr\[$bit\]"]
}
set seen_flop [register_of "$spi.read_seen"]
set request [pin_net $seen_flop D]
set seen [find_net "$spi.read_seen"]
set joins {}
foreach bit {0 8} {
  set flop [register_of "$spi.read_data_hold\[$bit\]"]
  lappend joins $bit $flop [pin_net $flop D]
}
puts "eco: read request [$request getName], read seen [$seen getName]"
foreach {bit flop data} $joins {
  puts "eco: read_data_hold\[$bit\] is [$flop getName], D from [$data getName]"
}

# Add the revision gates
# At address 0x0F the frozen read mux gives 0, so setting bits 0 and 8 while
# the strobe loads the register gives 0x0101 there and nothing elsewhere.
set new_cells {}
set new_nets {}
lappend new_cells [add_gate eco_rev_addr_low sg13g2_nand4_1 \
    [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]] \
    Y eco_rev_addr_low_n]
lappend new_cells [add_gate eco_rev_addr_match sg13g2_nor4_1 \
    [list A eco_rev_addr_low_n B [lindex $address 4] C [lindex $address 5] D [lindex $address 6]] \
    Y eco_rev_addr_equal]

# Delay the decoded address for hold
# The address flops and read_data_hold sit on different scan clock trees in
# shift and capture, and through three gates alone the new path kept 0.037 ns
# of hold at the fast corner, under the 0.063 ns of release 1.0.
lappend new_cells [add_gate eco_rev_addr_delay sg13g2_dlygate4sd1_1 \
    [list A eco_rev_addr_equal] X eco_rev_addr_hit]
lappend new_cells [add_gate eco_rev_strobe sg13g2_xor2_1 \
    [list A $request B $seen] X eco_rev_read_strobe]
foreach {bit flop data} $joins {
  set joined eco_rev_data_$bit
  lappend new_cells [add_gate eco_rev_bit_$bit sg13g2_a21o_1 \
      [list A1 eco_rev_addr_hit A2 eco_rev_read_strobe B1 $data] X $joined]
  move_load $flop D $joined
}
puts "eco: added [llength $new_cells] cells"

# Place the gates next to the logic they join
# Each gate takes the nearest free sites that no kept Metal1 or Metal2 wire
# crosses, so that the router reaches its pins without moving another net.
# Placed by the legalizer alone, two gates landed under other nets' wires
# and the router moved a clock net and a data net out of their way.
set changed [changed_nets $new_cells]
set changed_names [lmap net $changed {string map {\\ {}} [$net getName]}]
set xs {}
set ys {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set radius 40000
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set window [list [expr {[lindex $xs 0] - 2 * $radius}] [expr {[lindex $ys 0] - 2 * $radius}] \
    [expr {[lindex $xs end] + 2 * $radius}] [expr {[lindex $ys end] + 2 * $radius}]]
set wires {}
foreach line [split [exec python3 $flow_dir/eco_wires.py $base_dir/final.def {*}$window] "\n"] {
  if {[llength $line] == 5 && [lindex $line 4] ni $changed_names} {
    lappend wires [lrange $line 0 3]
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] &&
        [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "eco: [llength $wires] kept wire boxes and [llength $cells] cells near the change"
foreach cell $new_cells {
  lassign [pin_centre $cell] x y
  lappend cells [place_clear $cell $x $y $radius $cells $wires]
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
foreach cell $new_cells {
  set inst [$block findInst $cell]
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s (%s) at %.2f %.2f um" $cell [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Reroute only the changed nets
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: rerouting [llength $changed] nets: [lsort [lmap net $changed {$net getName}]]"
global_route -end_incremental
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 \
    -output_drc $build_dir/eco_drc.rpt \
    -verbose 1
check_antennas -report_file $build_dir/eco_antenna.rpt
write_db $build_dir/eco_route.odb

# Extract the changed nets as sign-off does for the timing round
# The timing round reads sign-off's own parasitics of the start layout and
# these for the nets that the ECO changed. They are extracted with the kit's
# rules, which sign-off takes, and scaled as its corners are: capacitance
# times 1.12 at the slow corner and 0.88 at the fast one.
set extract_options {}
run_hook PNR_OPTIONS_TCL
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    {*}$extract_options
write_spef -nets [lmap net $changed {$net getName}] $build_dir/eco_changed.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $build_dir/eco_changed.spef]
  set out [open $build_dir/eco_changed_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
}
