# Corner parasitics from a nominal extraction

# usage: tclsh flow/corner_spef.tcl NOMINAL_SPEF OUT_DIR
# Writes OUT_DIR/final_slow.spef and OUT_DIR/final_fast.spef with sign-off's
# capacitance scale of each corner, as the layout flow does where it
# extracts like sign-off.
if {[llength $argv] != 2} {
  puts "corner-spef: FAIL, usage: corner_spef.tcl NOMINAL_SPEF OUT_DIR"
  exit 1
}
lassign $argv nominal out_dir
if {![file exists $nominal]} {
  puts "corner-spef: FAIL, missing $nominal"
  exit 1
}
source [file join [file dirname [info script]] extract.tcl]

# Scale the capacitance unit of each corner's copy
file mkdir $out_dir
foreach {corner scale} $::corner_cap_scale {
  scale_spef_cap $nominal $out_dir/final_$corner.spef.new $scale
  file rename -force $out_dir/final_$corner.spef.new $out_dir/final_$corner.spef
  puts "corner-spef: $out_dir/final_$corner.spef, capacitance times $scale"
}
