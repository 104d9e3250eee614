# Scan shift mode

source [file join [file dirname [info script]] wmsp_test.tcl]

# Hold the scan enable for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Limit the slew on every clock path
# The clock pad cells alone give about 0.21 ns at their core pin at the slow
# corner, so the limit is set above that.
set_max_transition 0.25 -clock_path [all_clocks]
