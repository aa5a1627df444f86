# thermal_ctx hand-off views: the abstract, or the parasitics and timing view
# of the one corner whose libraries this session loads

if {[info exists ::env(LEF_OUT)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_db $::env(DB_IN)
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    exit
}

source flow/thermal_ctx/load.tcl
source flow/thermal_ctx/timing.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
read_sdc_with_tree

# The constraints give the inputs a driving cell, which the view would count
# into every arc, the clock's included. The integrator's own cells drive the
# ports, so the view is written with ideal drivers.
set_drive 0 [all_inputs]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "mean clock arrival: %.1f ps" [mean_clock_arrival clk]]
write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
