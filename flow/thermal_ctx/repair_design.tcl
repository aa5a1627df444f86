# thermal_ctx port buffers and electrical repair

source flow/thermal_ctx/load.tcl

estimate_parasitics -placement

buffer_ports
repair_design

global_connect
write_def $::env(DEF_OUT)
