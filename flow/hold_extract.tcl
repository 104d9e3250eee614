# Sign-off's extraction of a finished layout, for the hold comparison
#
# Release 1.0 and revision 1.1 keep the platform's extraction in their
# stages, so that they rebuild with their signed-off checksums, and write no
# corner parasitics. This session reads such a layout's final database and
# writes the corner parasitics as the 125 MHz layouts' stages do (the kit's
# rules, sign-off's cut resistances, the capacitance scaled per corner) into
# a folder of its own. It writes no database, so the layout is untouched.

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir $::env(HOLD_EXTRACT_LAYOUT)
set out_dir $::env(HOLD_EXTRACT_OUT)
set rules $::env(HOLD_EXTRACT_RULES)

foreach path [list $layout_dir/final.odb $rules] {
  if {![file exists $path]} {
    puts "hold-extract: FAIL, missing input $path"
    exit 1
  }
}
file mkdir $out_dir

source $flow_dir/corners.tcl
source $flow_dir/stages.tcl
source $flow_dir/extract.tcl
read_db $layout_dir/final.odb

# The stages' extraction options, from the router's hook
set extract_options {}
run_hook PNR_OPTIONS_TCL
extract_like_signoff $out_dir $rules $extract_options

foreach corner {slow fast} {
  if {![file exists $out_dir/final_$corner.spef]} {
    puts "hold-extract: FAIL, no $corner parasitics written"
    exit 1
  }
}
puts "hold-extract: wrote $out_dir/final_slow.spef and $out_dir/final_fast.spef from $layout_dir/final.odb"
