# ctx_bank floorplan: die, SRAMs, taps and port pins

source flow/ctx_bank/load.tcl

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# die and core
set site_width 0.054
set row_height 0.27
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
set core_y1 [expr {$core_y0 + [snap $core_height $row_height]}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# The data SRAMs stand upright on the south edge from the west corner, in two
# pairs whose pin edges face each other across a channel that holds the pair's
# slot comparators. Mirrored SRAMs (MY) have their pins on the east side.
# Bottom edges sit on a multiple of 48 nm so that the SRAM pins meet M4 tracks.
# SRAMs placed back to back keep a gap, because their M4 obstructions reach
# the edge and the router counts two abutting ones as a spacing fault.
set sram_y [expr {ceil($core_y0 / 0.048) * 0.048}]
set data_srams [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] {get_full_name $cell}]]
set tag_srams [lmap cell [get_cells -filter "ref_name == fakeram7_256x32" *] {get_full_name $cell}]
if {[llength $data_srams] != 4 || [llength $tag_srams] != 1} {
    error "expected four data SRAMs and one tag SRAM, found $data_srams and $tag_srams"
}

set x $core_x0
foreach name $data_srams orientation {MY R0 MY R0} {
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
    if {$orientation eq "MY"} {
        set x [snap [expr {$x + $width + $sram_channel}] $site_width]
    } else {
        set x [snap [expr {$x + $width + $sram_gap}] $site_width]
    }
}

# The tag SRAM abuts the last data SRAM and turns its pins east, towards the
# walker's column.
place_macro -macro_name [lindex $tag_srams 0] -location [list $x $sram_y] -orientation MY

# keep-outs and taps
# Rows beside an SRAM are cut back by the halo, and rows left shorter than
# 14 um are removed, because the tap rule can't be met in them. A blockage over
# each halo keeps global placement out of it as well.
foreach sram [concat $data_srams $tag_srams] {
    set box [[[ord::get_db_block] findInst $sram] getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
        [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}] \
        [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
        [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]]
}
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo \
    -row_min_width $min_row_width

# port pins
source flow/ctx_bank/pins.tcl

global_connect
write_def $::env(DEF_OUT)
