# Libraries, design, constraints and settings, read at the start of every
# layout stage of the top

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {[info exists ::env(DEF_IN)] && $::env(DEF_IN) ne ""} {
    read_def $::env(DEF_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design thermal_ctx
}

# scan_en stays free in the flow, so that shift paths get hold repair too
set ::flow_scan_free 1
source flow/common/strict_sdc.tcl
read_sdc_strict $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/thermal_ctx/settings.tcl

# Routing layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_reserve
}
