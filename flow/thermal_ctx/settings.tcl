# thermal_ctx layout settings, by stage

# floorplan
# Bank origins step in multiples of 0.576 um, the common pitch of M3, M5 and
# M7, so that every bank pin lands on a track of the top.
set track_step 0.576
set bank_channel 10.0
set edge_margin_x [expr {4 * $track_step}]
set edge_margin_y 2.16

# The spine is sized for its busiest cut, between the first and second bank
# columns. About 1,520 wires cross it: the request and response buses of six
# banks (822), the read-request buses of two (98), the fill bus (521), the
# configuration bus (46) and the resets and scan enable. M2, M4 and M6 give
# about 25 usable horizontal tracks per um after rails, pin access and the
# router's reserve, so the cut needs about 61 um. The spine is 241 rows
# (65.07 um) from bank edge to bank edge.
set spine_rows 241

# Rows keep 1.08 um from the banks, and pieces under 14 um wide are dropped,
# since no tap would reach them. That leaves rows in the spine alone.
set row_halo 1.08
set tap_distance 25
set min_row_width 14.0

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical M5
set west_scan_band 8.0
set east_scan_band 12.0

# placement and repair
set signal_layers M2-M7
set clock_layers M4-M7
set layer_reserve 0.25
set place_density 0.60

# scan
set scan_enable scan_en
set scan_max_length 500
set scan_planned_length 450
