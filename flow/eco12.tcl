# Revision 1.2 metal-only ECO

set flow_dir [file dirname [file normalize [info script]]]
set base_dir $::env(ECO_BASE)
set build_dir $::env(ECO_FLOW)
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/eco_edit.tcl
read_db $base_dir/final.odb
set ::clock_tree_built 1
load_func_scenes
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Read the nets that the change reads
# The table comes from a proof over the base's netlist: each net computes
# the named function of register outputs, or its complement.
set found {}
set table [open $build_dir/eco_nets.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] function net polarity driver
  if {$function ne "register" && $net ne "-"} {
    dict lappend found "$function $polarity" $net
  }
}
close $table

# Take the net of a function with the fewest loads
proc function_net {function polarity} {
  upvar #0 found found
  if {![dict exists $found "$function $polarity"]} {
    error "eco: no net computes $function ($polarity)"
  }
  set best {}
  foreach name [dict get $found "$function $polarity"] {
    set net [find_net $name]
    set loads [llength [net_loads $net]]
    if {$best eq {} || $loads < [lindex $best 0]} {
      set best [list $loads $net]
    }
  }
  return [lindex $best 1]
}

set spi u_core.u_spi_regs
set full_low [function_net fifo_full inverted]
set void_low [function_net vf_valid inverted]
set record_low [function_net rec_valid inverted]
set strobe [function_net read_strobe true]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [find_net "$spi.cmd_addr\[$bit\]"]
}
set stall_flop [register_of "$spi.errors\[4\]"]
set hold_flops {}
foreach bit {0 1} {
  lappend hold_flops [register_of "$spi.read_data_hold\[$bit\]"]
}
foreach net [list $full_low $void_low $record_low $strobe] {
  puts "eco: reads [$net getName] driven by [[[lindex [$net getITerms] 0] getInst] getName]"
}

# Nearest unused spare of a function to a point
proc take_spare {function x y} {
  upvar #0 block block used used
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_$function" $name] || $name in $used} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "eco: no spare $function left"
  }
  set inst [lindex $best 1]
  lappend used [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Free a spare's inputs from their ties and join them to nets
proc connect_spare {inst inputs output_pin output_name} {
  upvar #0 block block changed changed
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $iterm disconnect
      if {$tie ni $changed} {
        lappend changed $tie
      }
    }
    $iterm connect $net
    if {$net ni $changed} {
      lappend changed $net
    }
  }
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm $output_pin] connect $output
  lappend changed $output
  return $output
}

proc location {inst} {
  return [$inst getLocation]
}

# Choose the spares
# The read-data gates come from beside read_data_hold, the stall gate from
# beside the FIFO full logic, and the join of the flag from beside the flag.
set used {}
set changed {}
lassign [location [lindex $hold_flops 1]] hold_x hold_y
lassign [location $stall_flop] flag_x flag_y
set xs {}
set ys {}
foreach net [list $full_low $void_low $record_low] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
}

set address_low [take_spare nand4 $hold_x $hold_y]
set address_match [take_spare nor4 $hold_x $hold_y]
set clear_gate [take_spare nand2 $hold_x $hold_y]
set bit0_gate [take_spare and2 $hold_x $hold_y]
set bit1_gate [take_spare ao21 $hold_x $hold_y]
set taps {}
foreach x $xs y $ys {
  lappend taps [take_spare buf_4 $x $y]
}
set stall_gate [take_spare aoi21 $flag_x $flag_y]
set flag_gate [take_spare or2 $flag_x $flag_y]
foreach inst [concat [list $address_low $address_match $clear_gate $bit0_gate $bit1_gate] $taps \
    [list $stall_gate $flag_gate]] {
  lassign [location $inst] x y
  puts [format "eco: spare %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Decode address 0x0F and the read strobe
# REVISION reads 0x0101 from the base's read mux, so at 0x0F the load of
# read_data_hold clears bit 0 and sets bit 1 to give 0x0102.
set bit0_data [pin_net [lindex $hold_flops 0] D]
set bit1_data [pin_net [lindex $hold_flops 1] D]
set low_n [connect_spare $address_low [list A [lindex $address 0] B [lindex $address 1] \
    C [lindex $address 2] D [lindex $address 3]] Y eco12_revision_address_low_n]
set hit [connect_spare $address_match [list A $low_n B [lindex $address 4] C [lindex $address 5] \
    D [lindex $address 6]] Y eco12_revision_address_hit]
set keep [connect_spare $clear_gate [list A $strobe B $hit] Y eco12_revision_keep_bit0]
set bit0_new [connect_spare $bit0_gate [list A $bit0_data B $keep] X eco12_revision_data0]
set bit1_new [connect_spare $bit1_gate [list A1 $strobe A2 $hit B1 $bit1_data] X eco12_revision_data1]
foreach {flop net} [list [lindex $hold_flops 0] $bit0_new [lindex $hold_flops 1] $bit1_new] {
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
  if {$old ni $changed} {
    lappend changed $old
  }
}

# Set ERRORS[4] while the output FIFO is full and a word waits for it
# The base keeps errors[4] as a scanned register that only clears, so the
# flag is its D logic joined with the stall.
# Each of the three nets is tapped by a spare buffer beside its driver, because
# a direct load 0.5 to 0.9 mm away slowed the FIFO full net by 0.5 ns and
# broke the setup of the output FIFO's write data.
set flag_data [pin_net $stall_flop D]
set tapped {}
foreach net [list $full_low $void_low $record_low] tap $taps name {full_low void_low record_low} {
  lappend tapped [connect_spare $tap [list A $net] X eco12_${name}_tap]
}
lassign $tapped full_tap void_tap record_tap
set stall [connect_spare $stall_gate [list A1 $void_tap A2 $record_tap B1 $full_tap] Y eco12_out_stall]
set flag_new [connect_spare $flag_gate [list A $flag_data B $stall] X eco12_errors4_data]
[$stall_flop findITerm D] disconnect
[$stall_flop findITerm D] connect $flag_new
if {$flag_data ni $changed} {
  lappend changed $flag_data
}

# Keep a tie net that no longer has a load on its tie cell
# Sign-off counts a cell with no connection as removed, so the tie keeps its
# output net, which loses its wire.
set released {}
foreach net $changed {
  if {[llength [net_loads $net]] == 0} {
    lappend released [$net getName]
  }
}
puts "eco: [llength $changed] nets change, [llength $released] of them tie nets with no load left"
puts "eco: changed nets [lsort [lmap net $changed {$net getName}]]"
puts "eco: tie nets with no load [lsort $released]"
if {$plan_only} {
  exit 0
}

# Write the edited netlist with the changed nets unrouted
# The router moves other nets out of the way of new wires, so the changed
# nets are routed in a session of their own in which every other net is held.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def
set list [open $build_dir/eco_changed.txt w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
