# Scan capture mode

source [file join [file dirname [info script]] wmsp_test.tcl]

# Time scan_en into its staging flop on phase 0
# The tester changes scan_en between shift and capture, so it gets a port
# budget like any other group 0 input.
set_input_delay -clock scan_clk0 -max 15.0 [get_ports scan_en]
set_input_delay -clock scan_clk0 -min 5.0 [get_ports scan_en]

# Limit the slew on every clock path
# The clock pad cells alone give about 0.21 ns at their core pin at the slow
# corner, so the limit is set above that.
set_max_transition 0.25 -clock_path [all_clocks]
