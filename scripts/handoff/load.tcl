# Routed database of one level at one corner, with its hand-off parasitics

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)

# Worst setup and hold slack of the whole design and at every port, in ps.
# A port's slack is that of the worst path through it. The clock port is left
# out, because every path passes it.
proc timing_figures {} {
    set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        dict set figures port $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $figures
}
