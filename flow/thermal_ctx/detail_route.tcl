# thermal_ctx detailed route

source flow/thermal_ctx/load.tcl

set report_dir [file dirname $::env(DEF_OUT)]/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

check_antennas

global_connect
write_db [file rootname $::env(DEF_OUT)].odb
write_def $::env(DEF_OUT)
