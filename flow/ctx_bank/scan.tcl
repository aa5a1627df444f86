# ctx_bank scan flops

source flow/ctx_bank/load.tcl
source flow/common/scan_swap.tcl

swap_scan_flops $scan_enable
global_connect

write_def $::env(DEF_OUT)
