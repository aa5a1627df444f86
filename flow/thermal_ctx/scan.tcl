# thermal_ctx scan flops
#
# The top's own flops become scan flops before placement, so that the placer
# sees their real size. The banks keep their own chains.

source flow/thermal_ctx/load.tcl
source flow/common/scan_swap.tcl

swap_scan_flops $scan_enable
global_connect

write_def $::env(DEF_OUT)
