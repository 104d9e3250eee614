# Routed layout as DEF

read_db $::env(FLOW_BUILD)/5_route.odb
write_def $::env(FLOW_BUILD)/5_route.def
