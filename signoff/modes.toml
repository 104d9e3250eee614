# Rewarewa-WMSP sign-off modes at 118 MHz, read by release 1.0 and
# revision 1.1

[[mode]]
name = "func"
sdc = ["constraints/wmsp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wmsp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmsp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmsp_capture.sdc"]
