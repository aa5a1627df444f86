# Clock entry: rows and taps in the middle channel
#
# The channel between the two middle banks of the upper row is too narrow for
# the tap cell rule, so the floorplan drops its rows. A short stack of rows is
# put back by hand for the clock entry buffer, with a tap cell at each end of
# each row, and with channel_repeater a second one halfway down for a repeater.

proc entry_channel {} {
    set block [ord::get_db_block]
    set upper {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} continue
        set box [$inst getBBox]
        lappend upper [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    if {[llength $upper] != 4} {
        error "expected four mirrored banks in the upper row, found [llength $upper]"
    }
    set upper [lsort -integer -index 0 $upper]
    list [lindex $upper 1 1] [lindex $upper 2 0] [lindex $upper 1 2] [lindex $upper 1 3]
}

lassign [entry_channel] channel_x0 channel_x1 channel_bottom channel_top
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [ord::microns_to_dbu $row_halo]
set entry_x0 [expr {int(ceil(double($channel_x0 + $halo_dbu) / $site_dbu)) * $site_dbu}]
set entry_x1 [expr {int(floor(double($channel_x1 - $halo_dbu) / $site_dbu)) * $site_dbu}]
set entry_sites [expr {($entry_x1 - $entry_x0) / $site_dbu}]

# Row orientation alternates from the core's first row.
set core_y0 [[$block getCoreArea] yMin]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set channel_rows [expr {($channel_top - $channel_bottom) / $row_dbu}]
# The entry stack stands entry_depth of the way down the channel, counted
# between a stack at its north end (0) and one at its south end (1).
set entry_top [expr {$channel_top - int(round($entry_depth * ($channel_rows - $entry_rows))) * $row_dbu}]
set stacks [list entry $entry_top]
if {$channel_repeater} {
    if {$entry_depth != 0} {
        error "channel_repeater needs the entry at the channel's north end (entry_depth 0)"
    }
    lappend stacks repeater [expr {$channel_bottom + (($channel_rows + $entry_rows) / 2) * $row_dbu}]
}
foreach {stack top} $stacks {
    for {set i 1} {$i <= $entry_rows} {incr i} {
        set y [expr {$top - $i * $row_dbu}]
        set index [expr {($y - $core_y0) / $row_dbu}]
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block clock_${stack}_row_$i $site $entry_x0 $y $orient HORIZONTAL \
            $entry_sites $site_dbu
        foreach {side x} [list west $entry_x0 east [expr {$entry_x1 - $tap_width}]] {
            set tap [odb::dbInst_create $block $tap_master clock_${stack}_tap_${i}_$side]
            $tap setOrient $orient
            $tap setLocation $x $y
            $tap setPlacementStatus LOCKED
        }
    }
    puts [format "clock %s rows: %d of %d sites at x %.3f to %.3f um, below y %.3f um" \
        $stack $entry_rows $entry_sites [ord::dbu_to_microns $entry_x0] [ord::dbu_to_microns $entry_x1] \
        [ord::dbu_to_microns $top]]
}
set entry_x [expr {($channel_x0 + $channel_x1) / 2}]
