# Functional constraints with 0.6 ns of setup uncertainty on core_clk

source constraints/wmsp_func.sdc
set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
