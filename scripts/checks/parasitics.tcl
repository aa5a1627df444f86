# Parasitics of the loaded layout: the given SPEF, else extracted from its
# wires, else estimated from the placement while it is not routed

proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
        return "read from [file tail $spef]"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        return "extracted from the routed wires"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return "estimated from the placement, not routed"
}
