# Port pins on the north edge, grouped by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {args} {
    lsort -dictionary [lmap port [get_ports {*}$args] {get_full_name $port}]
}

proc north_region {from to} {
    upvar die_width die_width
    format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# clock at the middle
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size {0.024 0.192} -force_to_die_boundary

# Each chain starts and ends above its own strip of the bank, because the chains
# are stitched by location into strips of equal flop count from west to east.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {($chain + 0.5) * $die_width / $chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M3 -location [list [expr {$x - 0.36}] $die_height] \
        -pin_size {0.018 0.192} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M3 -location [list [expr {$x + 0.36}] $die_height] \
        -pin_size {0.018 0.192} -force_to_die_boundary
}

# request and response, west half
set_io_pin_constraint -region [north_region 0.02 0.24] -group -order \
    -pin_names [port_names -filter "direction == input" req_*]
set_io_pin_constraint -region [north_region 0.24 0.26] -pin_names [port_names req_credit]
set_io_pin_constraint -region [north_region 0.26 0.46] -group -order \
    -pin_names [port_names -filter "direction == output" rsp_*]
set_io_pin_constraint -region [north_region 0.46 0.48] -pin_names [port_names rsp_credit]

# reset and scan enable beside the clock
set_io_pin_constraint -region [north_region 0.48 0.52] -pin_names [port_names {rst_n scan_en}]

# configuration, read requests and fill, east half
set_io_pin_constraint -region [north_region 0.52 0.62] -group -order \
    -pin_names [port_names {cfg_* bank_id*}]
set_io_pin_constraint -region [north_region 0.62 0.68] -group -order \
    -pin_names [port_names {ar_*}]
set_io_pin_constraint -region [north_region 0.68 0.70] -pin_names [port_names {fill_valid fill_walk* fill_resp*}]

# The beat is too wide for one layer over the east quarter, so each half of it
# is a group of its own and takes M3 or M5.
set beat [port_names fill_data*]
set_io_pin_constraint -region [north_region 0.70 0.98] -group -order -pin_names [lrange $beat 0 255]
set_io_pin_constraint -region [north_region 0.70 0.98] -group -order -pin_names [lrange $beat 256 end]

place_pins -hor_layers M4 -ver_layers $pin_layers
