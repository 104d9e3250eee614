# Chip synthesis

lassign $argv lanes out_dir file_list sdc_file
if {$lanes eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl LANES OUT_DIR \[FILE_LIST \[SDC\]\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
if {$file_list eq ""} {
    set file_list $root/rtl/wmsp.f
}
if {$sdc_file eq ""} {
    set sdc_file $root/constraints/wmsp_func.sdc
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count 4
puts "synth: LANES=$lanes into $out_dir"

# Read the slow-corner libraries, macros last
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for wires, in place of the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar the cells that the layout or the RTL places
# Pads would otherwise serve as buffers. Scan flops, latches, clock gates
# and hold delays come from the scan and clock steps or from the RTL's own
# instances, and every flop maps to a single-size reset flop so that the
# scan swap has one twin for each.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep the registers as written
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that sign-off's RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the file list, with paths from the project root
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    lappend sources [file join $root $line]
}
close $list
# Name array bits as sign-off reads them
# Bits of unpacked arrays are counted over the whole array, as the reader of
# sign-off's RTL check counts them. Named by element, the labeler's one-bit
# array lb_valid paired bit i with element 63 - i there, and every register
# behind it failed the check.
read_rtl -top wmsp_chip -parameter LANES=$lanes -arrays bits {*}$sources

# Read the functional constraints
read_sdc $sdc_file

# Keep the pads, clock and reset muxes, clock gates and scan output muxes
# Every pad belongs to the ring even while the logic behind it reads
# nothing, and the constraints name the pins of the muxes and gates. A
# reset bypass rebuilt from gates lets rst_n through with test_mode at 0.
set kept [get_cells -quiet {u_pad_* *.u_cell *.u_scan_out_mux* *.u_spi_frame_rst_mux}]
puts "synth: keeping [llength $kept] pads, clock and reset cells and scan output muxes"
set_dont_touch $kept

# Build the netlist, with the inner stages that guide the equivalence check
# High effort takes about three minutes against a quarter of a minute, and
# took the latest register path at LANES 2 from 0.92 ns late to 0.31 ns.
synthesize -effort high -stages $out_dir/stages

# Write the reference for the equivalence check
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5000 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Sum the late endpoints by the units they start and end in
set late [dict create]
set report [open $out_dir/endpoints.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
    if {$slack >= 0} continue
    set key "[lindex [split $start .] 1] -> [lindex [split $end .] 1]"
    if {![dict exists $late $key]} {
        dict set late $key [list 0 $slack $end]
    }
    dict set late $key [lreplace [dict get $late $key] 0 0 [expr {[lindex [dict get $late $key] 0] + 1}]]
}
close $report
set summary [open $out_dir/late_units.txt w]
puts $summary "# Late endpoints by unit at the slow corner, written by tools/synth.tcl"
puts $summary [format "%-34s %9s %9s  %s" "start -> end" endpoints worst_ns "worst endpoint"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $late] {
    lassign $value endpoints worst endpoint
    puts $summary [format "%-34s %9d %9.3f  %s" $key $endpoints $worst $endpoint]
}
close $summary

# Count the cells by kind
set count [dict create]
set area [dict create]
foreach kind {pad macro buffer tie flop logic} {
    dict set count $kind 0
    dict set area $kind 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        sg13g2_IOPad* - sg13g2_Corner* { set kind pad }
        RM_IHPSG13_* { set kind macro }
        sg13g2_buf_* { set kind buffer }
        sg13g2_tie* { set kind tie }
        sg13g2_dfrbp* { set kind flop }
        default { set kind logic }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set standard [expr {[dict get $count buffer] + [dict get $count tie] + [dict get $count flop] + [dict get $count logic]}]
set standard_area [expr {[dict get $area buffer] + [dict get $area tie] + [dict get $area flop] + [dict get $area logic]}]
set summary [open $out_dir/cells.txt w]
puts $summary "# Cell counts of $out_dir/wmsp_chip.v, written by tools/synth.tcl"
puts $summary [format "%-40s %8s %12s" kind cells area_um2]
foreach kind {flop logic buffer tie macro pad} {
    puts $summary [format "%-40s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $summary [format "%-40s %8d %12.0f" "standard cells" $standard $standard_area]
puts $summary [format "%-40s %8d %12.0f" "standard cells without buffers and ties" \
    [expr {[dict get $count flop] + [dict get $count logic]}] \
    [expr {[dict get $area flop] + [dict get $area logic]}]]
puts $summary [format "%-40s %8d" "all cells" [llength [get_cells *]]]
puts $summary "LANES $lanes"
close $summary

# Write the netlist last, so that make sees no netlist from a failed run
write_netlist $out_dir/wmsp_chip.v
puts "synth: done, [llength [get_cells *]] cells"
