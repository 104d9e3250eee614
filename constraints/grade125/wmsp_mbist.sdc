# Memory BIST mode of the 125 MHz grade

source [file join [file dirname [info script]] wmsp_functional.tcl]

# Hold the output FIFO read clock on core_clk
# While BIST runs, u_ofifo port B takes the core clock, so the controller
# writes and reads both ports on one clock.
set_case_analysis 1 [get_pins u_core.u_ofifo_clk_mux.u_cell/S]

# Limit the slew on every clock path
# The clock pad cells alone give about 0.21 ns at their core pin at the slow
# corner, so the limit is set above that.
set_max_transition 0.25 -clock_path [all_clocks]
