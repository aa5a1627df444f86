# ctx_bank hand-off views: the abstract, or the parasitics and timing view of
# the one corner whose libraries this session loads

if {[info exists ::env(LEF_OUT)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_db $::env(DB_IN)
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    exit
}

# The view leaves out the port drivers and loads, because in the top the
# spine's own cells drive and load the ports. A driving cell on the clock port
# would also be counted into every arc.
set ::timing_view 1
source flow/ctx_bank/load.tcl
source flow/ctx_bank/timing.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
read_sdc_with_tree

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "mean clock arrival: %.1f ps" [mean_clock_arrival clk]]
write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
if {[info exists ::env(SDC_OUT)]} {
    write_sdc $::env(SDC_OUT)
}
