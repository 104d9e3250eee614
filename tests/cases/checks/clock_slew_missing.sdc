# Functional mode without a clock slew limit

source [file join [file dirname [info script]] ../../../constraints/wmsp_functional.tcl]

# Hold the output FIFO read clock on link_clk
set_case_analysis 0 [get_pins u_core.u_ofifo_clk_mux.u_cell/S]
