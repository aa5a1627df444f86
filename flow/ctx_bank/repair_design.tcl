# ctx_bank port buffers and electrical repair

source flow/ctx_bank/load.tcl

estimate_parasitics -placement

buffer_ports
repair_design

global_connect
write_def $::env(DEF_OUT)
