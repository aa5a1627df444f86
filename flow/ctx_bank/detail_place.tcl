# ctx_bank detailed placement

source flow/ctx_bank/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_def $::env(DEF_OUT)
