# Floorplan and pad ring

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/load.tcl
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design wmsp_chip
set block [ord::get_db_block]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {[$master isCore]} {
    set area_master [scan_area_master $master]
    set cell_area [expr {$cell_area + double([$area_master getWidth]) * [$area_master getHeight] / $dbu / $dbu}]
  }
}
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  puts "floorplan: netlist cell area [format %.0f $cell_area] um2 replaced by the assumed $::env(CELL_AREA_UM2) um2"
  set cell_area $::env(CELL_AREA_UM2)
}
puts [format "floorplan: cell area %.0f um2 (flops at scan size), macro area %.0f um2" $cell_area $macro_area]

# Take the core outline of RTL freeze
# 53% utilization of the freeze netlist (830,268 um2 of cells with flops at
# scan size, 1,689,552 um2 of SRAMs) gave this core on the site and row grid.
# The outline stays fixed from here on, so a later netlist only moves the
# utilization, which the floorplan check holds near 53%.
set utilization 0.53
set core_w 2180.64
set core_h 2181.06

# Check that the macro rows still fit
# The widest macro row (u_feat2, u_parent, u_free, u_lmap0) needs three
# channels of at least 40 um, and the stack of rows and bands must fit in the
# height.
set channel_min 40.0
set feat_w 784.48
set feat_h 191.34
set lmap_w 685.49
set lmap_h 219.77
set small_w 236.8
set ofifo_w 702.83
set ofifo_h 136.97
set channel 50.0
set back_gap 10.0
set fit_w [expr {$feat_w + 2 * $small_w + $lmap_w + 3 * $channel_min}]
set fit_h [expr {3 * $feat_h + $lmap_w + $lmap_h + $back_gap + $ofifo_h + 4 * $channel_min}]
if {$core_w < $fit_w || $core_h < $fit_h} {
  error [format "floorplan: the macros need %.1f x %.1f um, more than the frozen core" $fit_w $fit_h]
}

# Place the core 393.12 um inside the die edge, a whole number of sites and
# rows. That holds the seal ring offset (70), the bond pads (70), the pad
# cells (180) and 73.12 um for the core ring.
set margin 393.12
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_w $core_h $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Keep the sizing in the database for the floorplan check
odb::dbDoubleProperty_create $block cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block utilization_target $utilization

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

# Lay tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Build the pad rows on sites of the pad cells' depth
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site pad_corner_site -offset 140

# Place the pads side by side
set west_pads {
  u_pad_vss_west0 u_pad_vdd_west0 u_pad_iovss_west0 u_pad_iovdd_west0
  u_pad_link_clk u_pad_adc_valid
  u_pad_adc_data_0 u_pad_adc_data_1 u_pad_adc_data_2 u_pad_adc_data_3
  u_pad_adc_data_4 u_pad_adc_data_5 u_pad_adc_data_6 u_pad_adc_data_7
  u_pad_adc_data_8 u_pad_adc_data_9 u_pad_adc_data_10 u_pad_adc_data_11
}
set east_pads {
  u_pad_out_clk
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
  u_pad_out_pause
}
set north_pads {
  u_pad_vdd_north0 u_pad_vss_north0
  u_pad_tx_addr_0 u_pad_tx_addr_1 u_pad_tx_addr_2 u_pad_tx_addr_3
  u_pad_tx_addr_4 u_pad_tx_addr_5 u_pad_tx_drive u_pad_tx_convert
  u_pad_iovdd_north0 u_pad_iovss_north0
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_vdd_north1 u_pad_vss_north1
}
set south_pads {
  u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_vdd_south0 u_pad_vss_south0
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
  u_pad_iovdd_south0 u_pad_iovss_south0
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
  u_pad_vdd_south1 u_pad_vss_south1
}
place_pads -row IO_WEST $west_pads
place_pads -row IO_EAST $east_pads
place_pads -row IO_NORTH $north_pads
place_pads -row IO_SOUTH $south_pads
place_corners sg13g2_Corner

# Fill every gap between pads, so that no supply pad abuts another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Put a bond pad outside every pad cell and the ports on the pad pins
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
place_io_terminals IO_BOND_*/pad
remove_io_rows

# Draw each signal port on the bond pad's Metal5, which the pad's own stack
# holds, so that no signal shape stands above the highest signal layer
set metal5 [[$block getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$rect
    $bpin setPlacementStatus FIRM
  }
}
source $flow_dir/supply_pins.tcl

# Find the SRAMs by their wrapper instances
set sram [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(u_[a-z]+[0-9]*)[\\/.]+u_macro$} [$inst getName] -> wrapper
    dict set sram $wrapper [$inst getName]
  }
}
puts "floorplan: [dict size $sram] SRAMs: [lsort [dict keys $sram]]"

# Macro coordinates count from the core corner and are rounded to 0.01 um,
# on the manufacturing grid
set core_x $margin
set core_y $margin
proc place_sram {wrapper x y orientation} {
  upvar sram sram core_x core_x core_y core_y
  set location [list [format %.2f [expr {$core_x + $x}]] [format %.2f [expr {$core_y + $y}]]]
  place_macro -macro_name [dict get $sram $wrapper] -location $location -orientation $orientation -exact
}

# North row, pins facing south
set north_y [expr {$core_h - $feat_h}]
place_sram u_feat0 0 $north_y R0
place_sram u_feat1 [expr {$feat_w + $channel}] $north_y R0

# Upper band ends, label maps on end with pins facing inward
set band_top [expr {$north_y - $channel}]
set lmap_y [expr {$band_top - $lmap_w}]
place_sram u_lmap1 0 $lmap_y R90
place_sram u_lmap2 [expr {$core_w - $lmap_h}] $lmap_y R270

# Middle row, pins facing north. Its channels shrink toward 40 um in a core
# too narrow for 50. The gap between u_free and u_lmap0 takes the rest of
# the width, because calibrated crossings pass up through it to the labeler.
set middle_y [expr {$lmap_y - $channel - $lmap_h}]
set middle_channel [expr {min($channel, ($core_w - $fit_w) / 3.0 + $channel_min)}]
place_sram u_feat2 0 $middle_y MX
place_sram u_parent [expr {$feat_w + $middle_channel}] $middle_y MX
place_sram u_free [expr {$feat_w + $small_w + 2 * $middle_channel}] $middle_y MX
place_sram u_lmap0 [expr {$core_w - $lmap_w}] $middle_y MX

# Back to back under it, references with pins facing south
set ref_y [expr {$middle_y - $back_gap - $feat_h}]
place_sram u_ref0 0 $ref_y R0
place_sram u_ref1 [expr {$feat_w + $middle_channel}] $ref_y R0

# South row at the east, pins facing north
place_sram u_ref3 [expr {$core_w - $feat_w}] 0 MX
place_sram u_ref2 [expr {$core_w - 2 * $feat_w - $channel}] 0 MX

# Output FIFO lying flat in the middle of the lower band at the east
set ofifo_y [expr {($feat_h + $ref_y - $ofifo_h) / 2}]
place_sram u_ofifo [expr {$core_w - $ofifo_w}] $ofifo_y MX

# Fix the macros
foreach wrapper [dict keys $sram] {
  [$block findInst [dict get $sram $wrapper]] setPlacementStatus FIRM
}

# Cut the rows around the macros
cut_rows -halo_width_x 4 -halo_width_y 4

# Keep the global placer out of the channels between macros, where their pins
# need the routing. Buffers may still go there.
proc channel_blockage {x1 y1 x2 y2} {
  upvar core_x core_x core_y core_y
  create_blockage -soft -region [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}
channel_blockage $feat_w $north_y [expr {$feat_w + $channel}] $core_h
channel_blockage $feat_w $ref_y [expr {$feat_w + $middle_channel}] [expr {$middle_y + $feat_h}]
channel_blockage [expr {$feat_w + $small_w + $middle_channel}] $middle_y [expr {$feat_w + $small_w + 2 * $middle_channel}] [expr {$middle_y + $feat_h}]
channel_blockage [expr {$core_w - $feat_w - $channel}] 0 [expr {$core_w - $feat_w}] $feat_h

# Route signals on Metal2 to Metal5, leaving Metal1 to rails and cell pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Swap the flops for their scan twins before the grid is built
swap_scan_flops

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
