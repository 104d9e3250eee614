# Route the changed nets of revision 1.2 with every other net held

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ECO_FLOW)
source $flow_dir/load.tcl
read_def $build_dir/eco_edit.def
set block [ord::get_db_block]

set changed {}
set list [open $build_dir/eco_changed.txt]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# Hold every other routed net as special wires
# The router treats special wires as fixed, so none of these nets can be
# moved out of the way of the new wires. Marked fixed or don't-touch, a
# regular net is still ripped up.
set shape [odb::new_dbShape]
set held_nets {}
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::delete_dbWireShapeItr $shapes
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco-route: held $held nets as $boxes special shapes, routing [dict size $changed] nets"

# Route the changed nets as the release stages route
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -via_in_pin_bottom_layer Metal1 \
    -via_in_pin_top_layer Metal1 \
    -output_drc $build_dir/eco_drc.rpt \
    -verbose 1
# Write the changed nets' wires; the held nets' shapes are dropped first,
# since only the changed nets are taken from this session
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
write_def $build_dir/eco_routed_scratch.def
