# Abstract or timing view of the placed bank, which the top takes until the
# bank's own flow writes its views
#
# A timing view is written in a session of its own for each corner. It is
# timed on placement estimates against ideal clocks, with the port drivers and
# loads left out (timing_view), and with scan_en free, so that the bank's scan
# pins keep their arcs for the top's flow.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {[info exists ::env(LEF_OUT)]} {
    read_def $::env(DEF_IN)
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    exit
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_IN)
set ::timing_view 1
set ::flow_scan_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
