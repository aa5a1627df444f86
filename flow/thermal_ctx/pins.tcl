# Port pins on the west and east edges of the spine

proc port_names {args} {
    lsort -dictionary [lmap port [get_ports {*}$args] {get_full_name $port}]
}

# The scan ports that are wired straight to the named banks
proc bank_scan_ports {bank_names} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getName] in $bank_names} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    lsort -dictionary $found
}

proc edge_region {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

set west_scan [concat [bank_scan_ports u_bank0] [bank_scan_ports u_bank4]]
set east_lower_scan [bank_scan_ports {u_bank1 u_bank2 u_bank3}]
set east_upper_scan [bank_scan_ports {u_bank5 u_bank6 u_bank7}]
set bank_scan [concat $west_scan $east_lower_scan $east_upper_scan]
set top_scan [lmap name [port_names {scan_in* scan_out*}] {
    if {$name in $bank_scan} continue
    set name
}]

# clock
# On the north edge above the middle channel, on M7.
place_pin -pin_name clk -layer M7 -location [list [ord::dbu_to_microns $entry_x] $die_height] \
    -pin_size {0.032 0.192} -force_to_die_boundary

# West edge: the scan chains of u_bank0 below, those of u_bank4 above, and the
# lookup port, reset, scan enable and the top's own chains between them.
set band $west_scan_band
set_io_pin_constraint -region [edge_region left $spine_y0 [expr {$spine_y0 + $band}]] \
    -pin_names [bank_scan_ports u_bank0]
set_io_pin_constraint -region [edge_region left [expr {$spine_y1 - $band}] $spine_y1] \
    -pin_names [bank_scan_ports u_bank4]
set_io_pin_constraint -region [edge_region left [expr {$spine_y0 + $band}] [expr {$spine_y1 - $band}]] \
    -pin_names [concat [port_names {lk_* rst_n scan_en}] $top_scan]

# East edge: the AXI read port in the middle, with the chains of the lower
# banks below it and those of the upper banks above it.
set band $east_scan_band
set_io_pin_constraint -region [edge_region right $spine_y0 [expr {$spine_y0 + $band}]] \
    -pin_names $east_lower_scan
set_io_pin_constraint -region [edge_region right [expr {$spine_y1 - $band}] $spine_y1] \
    -pin_names $east_upper_scan
set_io_pin_constraint -region [edge_region right [expr {$spine_y0 + $band}] [expr {$spine_y1 - $band}]] \
    -pin_names [port_names m_axi_*]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
