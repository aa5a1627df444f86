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

# clock tree
# Clock wires are estimated with M5's resistance, which the router gives
# them, rather than the platform's mean of 51 ohm/um.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25

# repair after the tree
set setup_margin 10
set hold_margin 15
set port_buffer BUFx4_ASAP7_75t_R

# global route
set layer_adjustments {M2 0.3 M3 0.2 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
