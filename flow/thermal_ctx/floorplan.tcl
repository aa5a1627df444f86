# thermal_ctx floorplan: die and core, banks, spine rows, taps and port pins

source flow/thermal_ctx/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# bank size, from its abstract
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ctx_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
    error "expected eight ctx_bank instances, found [llength $banks]: $banks"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# die and core
# Four bank columns with their channels, and two bank rows with the spine
# between them. The core reaches from the lower banks' south edges to the
# upper banks' north edges, and rows are cut away around the banks.
set bank_step [snap_up [expr {$bank_width + $bank_channel}] $track_step]
set spine_height [expr {$spine_rows * $row_height}]
set die_width [snap_up [expr {2 * $edge_margin_x + 3 * $bank_step + $bank_width}] $site_width]
set die_height [expr {2 * $edge_margin_y + 2 * $bank_height + $spine_height}]
set spine_y0 [expr {$edge_margin_y + $bank_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set core_x0 [snap_up [expr {$edge_margin_x - $track_step}] $site_width]
set core_x1 [expr {$die_width - $core_x0}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $edge_margin_y $core_x1 [expr {$die_height - $edge_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, banks %.3f x %.3f um every %.3f um, spine %.2f um" \
    $die_width $die_height $bank_width $bank_height $bank_step $spine_height]

source flow/thermal_ctx/banks.tcl

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo \
    -row_min_width $min_row_width

source flow/thermal_ctx/clock_entry.tcl

source flow/thermal_ctx/pins.tcl

global_connect
write_def $::env(DEF_OUT)
