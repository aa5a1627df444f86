# Scan chain stitch by location, shared by the bank and the top

# The scan flops are cut into as many strips of equal count, west to east, as
# there are scan_in ports. Each chain runs down the west half of its strip and
# back up the east half, so that it starts and ends near the north edge.
proc stitch_scan_chains {scan_in scan_out max_length} {
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set flops [lsort -integer -index 1 $flops]

    set chains [llength [get_ports $scan_in*]]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan stitch: $total flops in $chains chains gives $length a chain, over $max_length"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -index 2 [lrange $strip $half end]]]

        set port [$block findBTerm "$scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
            $port connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties the scan outputs low, each by its own tie cell, which goes.
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            foreach iterm [lmap iterm [$tied getITerms] {set iterm}] {
                if {![$iterm isOutputSignal] || ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                    error "scan stitch: $scan_out\[$chain\] is read or driven by [[$iterm getInst] getName]"
                }
                odb::dbInst_destroy [$iterm getInst]
            }
            $port disconnect
            odb::dbNet_destroy $tied
        }
        $port connect $previous
    }
    puts "scan stitch: $total flops in $chains chains of up to $length"
}
