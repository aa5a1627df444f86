# thermal_ctx detailed placement

source flow/thermal_ctx/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_def $::env(DEF_OUT)
