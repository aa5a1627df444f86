# Parasitics of the top's own nets for flat timing, from its latest layout:
# extracted once it is routed, else estimated from the placement

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_IN)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
    set source "extracted from the routed wires"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    set source "estimated from the placement, not routed"
}

# The netlist is written from the same database, so that its names match the SPEF.
write_verilog $::env(NETLIST_OUT)
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set out [open $::env(SPEF_OUT).source w]
puts $out "of [file tail $::env(LAYOUT_IN)], $source"
puts $out "clock_tree $tree"
close $out
puts "top parasitics of [file tail $::env(LAYOUT_IN)]: $source, clock tree [expr {$tree ? {built} : {not built}}]"
