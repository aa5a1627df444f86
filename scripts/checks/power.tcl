# Power of the top with its eight banks in one window of the workload's dump

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design -hier thermal_ctx

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_bank$index $::env(BANK_SPEF)
}

# The dump counts time in its own steps, which its header gives.
set stream [open $::env(VCD)]
set header ""
while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header "$line "
}
close $stream
if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end} $header -> step unit]} {
    error "no timescale in the header of $::env(VCD)"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set steps_per_ns [expr {1.0 / ($step * $unit_ns)}]
set window $::env(WINDOW)
set from_ns $::env(FROM_NS)
set to_ns $::env(TO_NS)
read_vcd -scope $::env(VCD_SCOPE) -begin_time [expr {round($from_ns * $steps_per_ns)}] \
    -end_time [expr {round($to_ns * $steps_per_ns)}] $::env(VCD)
report_activity_annotation

# Standard cells are every group but the macros, which are the SRAMs here.
with_output_to_variable report {
    report_power -format json -digits 6
}
puts $report
set group ""
set totals [dict create]
foreach line [split $report "\n"] {
    if {[regexp {^\s*"(\w+)":\s*\{\s*$} $line -> name]} {
        set group $name
    } elseif {[regexp {^\s*"total":\s*([-0-9.eE+]+)} $line -> watts] && $group ne ""} {
        dict set totals $group [expr {$watts * 1e3}]
    }
}
foreach group {Macro Pad Total} {
    if {![dict exists $totals $group]} {
        error "report_power gives no total for the $group group"
    }
}
set macro_mw [dict get $totals Macro]
set total_mw [dict get $totals Total]
set cells_mw [expr {$total_mw - $macro_mw - [dict get $totals Pad]}]
puts [format "RESULT power %s %.1f-%.1f ns: standard cells %.4f mW, macros %.4f mW, total %.4f mW" \
    $window $from_ns $to_ns $cells_mw $macro_mw $total_mw]
