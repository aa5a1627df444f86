# Libraries, design, constraints and settings, read at the start of every
# layout stage of the top

source flow/thermal_ctx/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Every layout stage loads the fast corner beside the slow one, so that hold
# is repaired where it binds. Views and reports may load one corner alone.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Routed stages pass the database on, since a DEF keeps no routing guides.
if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} elseif {[info exists ::env(DEF_IN)] && $::env(DEF_IN) ne ""} {
    read_def $::env(DEF_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design thermal_ctx
}

# settings of the layout tool's own
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}

# scan_en stays free in the flow, so that shift paths get hold repair too
set ::flow_scan_free 1
source flow/common/strict_sdc.tcl
read_sdc_strict $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

source flow/common/spares.tcl
protect_spares

# The platform leaves M8 and M9 without resistance, and the drop analysis
# stops on that. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Routing layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_reserve
}

source flow/thermal_ctx/spine_wires.tcl
protect_spine_wires
