# Rewarewa-WMSP sign-off modes of the 125 MHz grade: the functional modes
# with core_clk at 8.0 ns, and the scan modes, whose tester clocks do not
# change with the grade

[[mode]]
name = "func"
sdc = ["constraints/grade125/wmsp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade125/wmsp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmsp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmsp_capture.sdc"]
