# Chain map of a finished layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
source $flow_dir/scan.tcl
read_def $::env(CHAIN_DEF)

write_chain_map $::env(CHAIN_MAP)
