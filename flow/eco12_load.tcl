# Database of the revision 1.2 layout from the spliced DEF

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ECO_FLOW)
source $flow_dir/load.tcl
source $flow_dir/stages.tcl
read_def $build_dir/eco_route.def
set block [ord::get_db_block]
set changed {}
set list [open $build_dir/eco_changed.txt]
while {[gets $list name] >= 0} {
  lappend changed $name
}
close $list

# Check antennas and write the routed design
check_antennas -report_file $build_dir/eco_antenna.rpt
write_db $build_dir/eco_route.odb

# Extract the changed nets as sign-off does for the timing round
# The timing round reads sign-off's own parasitics of the spare base and
# these for the nets that the ECO changed. They are extracted with the kit's
# rules, which sign-off takes, and scaled as its corners are: capacitance
# times 1.12 at the slow corner and 0.88 at the fast one.
set extract_options {}
run_hook PNR_OPTIONS_TCL
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    {*}$extract_options
write_spef -nets $changed $build_dir/eco_changed.spef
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
