# thermal_ctx floorplan: die, bank rows, spine, taps, port pins and scan flops

source flow/thermal_ctx/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# banks
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
    error "expected eight ctx_bank instances, found [llength $banks]: $banks"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Bank origins step in multiples of 0.576 um, the common pitch of the vertical
# layers M3, M5 and M7, so that every bank pin stays on a track of the top.
set track_step 0.576
set channel 10.0
set bank_step [snap_up [expr {$bank_width + $channel}] $track_step]
set margin_x [expr {4 * $track_step}]
set margin_y [expr {8 * $row_height}]

# The spine is sized for its busiest cut, between the first and second bank
# columns, where about 1,520 wires run east and west: the request and response
# buses of six banks, two read-request buses, the fill bus and the configuration
# bus. M2, M4 and M6 give about 25 usable horizontal tracks per um after rails,
# pin access and the router's reserve, so the cut needs about 61 um, and the
# spine is 241 rows (65.07 um) between the bank edges.
set spine_rows 241
set spine_height [expr {$spine_rows * $row_height}]

set die_width [snap_up [expr {2 * $margin_x + 3 * $bank_step + $bank_width}] $site_width]
set die_height [expr {2 * $margin_y + 2 * $bank_height + $spine_height}]
set spine_y0 [expr {$margin_y + $bank_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]

# The core reaches from the lower banks' south edges to the upper banks' north
# edges, and rows are later cut away around the banks.
set core_x0 [expr {40 * $site_width}]
set core_x1 [expr {$die_width - 40 * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $margin_y $core_x1 [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The lower row holds banks 0 to 3 upright with their port edges north, and the
# upper row holds banks 4 to 7 mirrored, with their port edges south. Both rows
# run west to east, so each column pairs bank k with bank k + 4.
foreach name $banks {
    if {![regexp {(\d+)$} $name -> index]} {
        error "bank instance $name has no number"
    }
    set column [expr {$index % 4}]
    set x [expr {$margin_x + $column * $bank_step}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $margin_y] -orientation R0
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

# Rows stay 1.08 um clear of the banks, and pieces shorter than 14 um are
# dropped, since the tap rule cannot be met in them. That leaves rows in the
# spine alone: the channels between banks are narrower.
set halo [expr {4 * $row_height}]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14

# port pins
source flow/thermal_ctx/pins.tcl

# The top's own flops become scan flops here, ahead of placement, so that the
# placer sees their real size. They are stitched after the first placement.
source flow/thermal_ctx/scan_swap.tcl

write_def $::env(DEF_OUT)
