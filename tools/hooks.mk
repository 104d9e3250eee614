# Hooks of the place and route tool for the back-end stages

SET_RC_TCL ?= tools/hooks/set_rc.tcl
PRE_CTS_TCL ?= tools/hooks/effort.tcl
PNR_OPTIONS_TCL ?= tools/hooks/options.tcl
PRE_GLOBAL_ROUTE_TCL ?= tools/hooks/effort.tcl
