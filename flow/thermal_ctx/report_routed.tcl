# thermal_ctx routed timing on extracted wires, at the slow and fast corners,
# and the slack at every bank's ports

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl
source flow/thermal_ctx/bank_ports.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc_with_tree

report_stage_timing
report_bank_ports $::env(REPORT_DIR)/bank_ports_routed.rpt slow
report_bank_port_holds $::env(REPORT_DIR)/bank_port_holds_routed.rpt fast
