# Bank placement
#
# The lower row holds banks 0 to 3 upright, port edges north, and the upper row
# banks 4 to 7 mirrored (MX), port edges south, both from west to east. Bank k
# and bank k + 4 share a column, so their read-request and fill pins line up
# across the spine.

foreach name $banks {
    if {![regexp {(\d+)$} $name -> index]} {
        error "bank instance $name has no number"
    }
    set x [expr {$edge_margin_x + ($index % 4) * $bank_step}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $edge_margin_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $spine_y1] -orientation MX
    }
}

foreach name $banks {
    set instance [$block findInst $name]
    set box [$instance getBBox]
    puts [format "bank %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$instance getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    $instance setPlacementStatus FIRM
}
