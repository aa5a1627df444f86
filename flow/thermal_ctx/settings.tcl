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

# The spine's rows are about a tenth full. At a target density of 0.60 the
# placer packed the merge FIFOs and their neighbours into blocks of that
# density across the spine's whole height, and the global route overflowed
# where the fill and response buses cross them (x 275 to 350 um).
set place_density 0.35

# scan
set scan_enable scan_en
set scan_max_length 500
set scan_planned_length 450

# spare cells
# A group holds the gates that a late fix most often needs, in the level's own
# RVT, with a TIELO for its inputs. The spare flip-flop's clock pin is tied
# low too, and a fix that uses it joins it to a leaf of the gate that drives
# the registers it works with. The reaches and the count of groups are the
# specification's (Spare cells and ECOs). The lattices are drawn
# spare_allowance tighter, for the width of a group, its way to a free row
# segment and the placement that follows.
set spare_cells {
    inv INVx2_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    dff DFFHQNx1_ASAP7_75t_R 1
    hold HB1xp67_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_dense_units {u_front u_axi u_merge}
set spare_dense_reach 30
set spare_base_reach 48
set spare_allowance 6
# A register nearer than this to the edge of its nearest group's reach gets
# a group beside it.
set spare_move_margin 2.5
set spare_min_groups 50

# clock tree
# Clock wires are estimated with M5's resistance, which the router gives
# them, rather than the platform's mean of 51 ohm/um.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_max_skew 25

# spine structure
# The entry rows sit in the channel between the two middle banks of the upper
# row, entry_depth of the way down it (0 at its north end, 1 at its south end).
# The port's BUFx4 cannot drive the channel's whole length within the clock
# slew limit, and the entry's BUFx24 drove it with 62.0 ps at the centre's
# input at SS once the spine's stations stood beside the centre (release 1.3
# candidate). Part way down, the port's driver takes the upper part of the
# wire and the entry buffer the rest, with no stage added. Halfway down, the
# edges at SS were 40.7 ps at the entry's input and 34.3 ps at the centre's;
# 40% of the way down, 36.3 and 40.4 ps, with flat setup at +12.6 ps against
# +53.8 ps halfway (runs W and X of the spine plan's record). channel_repeater
# adds a second stack of rows halfway down the channel with a repeater in
# them, one level more, and needs entry_depth 0.
set entry_rows 4
set entry_depth 0.5
set channel_repeater 0
set entry_buffer BUFx24_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set column_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx24_ASAP7_75t_SL
set group_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx8_ASAP7_75t_SL
# A clock gate gets a copy for each 50 um stretch of its registers along the
# spine.
set gate_span 50
# A tap serves a quarter of a bank column's width on each side of it.
set taps_per_column 2
# Pad stages between the column buffer and the taps. The first build needs
# none, and the alignment adds what the measurement asks for, at about 24 ps
# a stage until one is there to measure.
set pad_stages 0
set pad_step_estimate 24
# tree nets that feed this many clock buffers or more get a stronger driver
set clock_feeder_fanout 4
set clock_feeder_buffer BUFx16f_ASAP7_75t_SL
# Groups earlier than the top's mean by more than group_tolerance at SS get
# delay buffers of about balance_step each (an SLVT BUFx4 on extracted
# wires), within max_levels from clk. A group is left alone while it is
# early by less than half a step.
set group_tolerance 8
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step 18
# setup slack that a gate's enable keeps when its delay goes behind the gate
set gate_enable_reserve 60
set max_levels 12
# The top's mean arrival against the banks' registers, at SS. A pad stage
# moves it by 20 to 35 ps and adds a level, so the alignment stops within
# about half a stage.
set clock_align_tolerance 15
# Trunk nets keep double spacing. The router keeps wider wires on M4 to M7
# only where the vias under them can be as wide, which is nowhere here.
set trunk_rule {-spacing {M4:M7 *2}}

# repair after the tree
set setup_margin 10
# Hold is repaired to 12 ps, and to 18 ps on the paths from and to the top's
# ports (budget_guard.tcl), whose lookup inputs lost 12 ps of hold from the
# global routes to the extracted wires. 20 ps at the ports padded the AXI read
# ID's way into the late fill-valid registers and left it 17 ps of setup. With 15 ps everywhere, 3,061 scan paths that met
# hold took a buffer for the margin alone (release 1.1). With 8 ps the routed
# top kept 3.9 ps (release 1.2 and the first runs of 1.3), on scan paths
# between two gated groups of the response merge.
set hold_margin 12
set hold_port_margin 18
# options of the layout tool's own for the repair behind the tree, which its
# settings file fills in
set setup_repair_options {}
set hold_repair_options {}
set repair_behind_tree_settings {}
set port_buffer BUFx4_ASAP7_75t_R
# With the spine structure the repair stages hold the paths into the banks to
# the port budget (budget_guard.tcl). The 30 ps make up for the 30 ps of
# uncertainty and about 18 ps of setup time in the bank's views, less about
# 10 ps of common path credit and 8 ps kept in hand.
set budget_guard_max 30
# The scan outputs' feedthroughs to the top's ports were 21 ps longer on the
# extracted wires than the limit held them to on the global routes.
set budget_guard_out 30
# The scan inputs' feedthroughs from the top's ports run as far along the
# spine, and with the spares of release 1.2 the one to u_bank1 came out 41 ps
# longer on the extracted wires than on the global routes. Their limit keeps
# the same allowance as the outputs'.
set budget_guard_long_inputs {scan_in}
# The flat view's reference for the top's input budgets came 27.1 ps after the
# top's own at SS with the spares of release 1.2 (421.7 against 394.6 ps), and
# the AXI output gate's enable from m_axi_arready then missed its setup check
# by 9.6 ps there while it met it in the top's view. Held to 30 ps more for
# every input path, the repair left that gate 4 ps short in the top's view,
# and the extracted wires took 11 ps more from the reset to that gate than
# the global routes, so the margin is 45 ps.
set input_setup_margin 45

# Repair behind the tree picks no SLVT cell. Setup repair under the port
# budget's path limits took 2,300 more of them and left the top with 26% SLVT
# cells, over the specification's 25%.
set repair_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
# Hold repair may take the kit's hold delay cells, which its own list bars
# with every other *xp* cell. One HB cell gives the delay of two or three
# BUFx2, so the AXI read data and the scan paths need fewer cells, and fewer
# of them toggle where the read data moves at idle.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set layer_adjustments {M2 0.3 M3 0.2 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# setup repair on the extracted wires of the routed top
# Threshold swaps alone, aiming 10 ps past the limit. With the spares of
# release 1.2 in place, an AXI read credit counter came out 15.4 ps late on
# the extracted wires after meeting the repair's margin on the global routes.
set routed_setup_margin 10

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# spine wires
# Bus classes by the bank pin's name, or by the registers of several banks'
# units that a net loads, each with its repeater and layers. Stations stand
# spine_stage apart along the spine, counted from the die's middle.
set spine_classes {
    request {req_valid req_op req_key* req_tag* req_set* req_btag*}
    request_credit {req_credit}
    response {rsp_valid rsp_tag* rsp_status* rsp_frame* rsp_flags*}
    response_credit {rsp_credit}
    read {ar_valid ar_walk* ar_addr*}
    read_credit {ar_credit}
    fill {fill_data* fill_resp* fill_walk* fill_valid}
    config {cfg_base* cfg_chain_limit* cfg_clear}
    reset {rst_n}
    scan {scan_in* scan_out*}
}
set spine_register_classes {
    request {^u_front\.g_queue\\?\[(\d+)\\?\]}
}
set spine_stage 150
set spine_end_keep 10
# A station within 20 um past a sink drives it, at a line's far end too,
# because a sink left on the station before, up to 150 um back, reaches
# about 320 ps of slew at SS, the banks' input limit.
set spine_tap_reach 20
# After routing, a planned repeater whose wire leaves one of its sinks an edge
# over this at SS goes to SLVT. The cells' and the banks' input limits are
# about 320 ps, and a 150 um fill stage with its legs reached 324 ps on the
# extracted wires.
set spine_slew_guard 280

# A bank output drives about 60 um of wire within the slew limit, so a
# longer line starts with a repeater beside the pin. Such repeaters gather in
# stations 5 um wide along the bank's edge.
set spine_source_reach 60
set spine_source_bin 5

# The buses of both rows (fill, configuration and the lookup requests to the
# queues) share M4 and M6, the scan feedthroughs keep to M6, and the other
# buses of one bank row share M2 and M4.
# Both reach their pins on M3, M5 and M7, since a column's 1,040 fill pins
# stand within 32 um. Each class's demand so fits its layers' tracks at the
# busiest cut.
# Repeaters are LVT, and the scan feedthroughs SLVT, because their ports leave
# them the least time.
set spine_repeater_cells {}
set spine_layers {}
foreach {class patterns} $spine_classes {
    dict set spine_repeater_cells $class BUFx6f_ASAP7_75t_L
    dict set spine_layers $class M2-M5
}
foreach class {fill config request} {
    dict set spine_layers $class M3-M7
}
dict set spine_layers scan M5-M7
# The fill bus is one trunk through the shared stations, and each column's
# facing pair of fill pins hangs on the station nearest it. A station at each
# column's fill pins (every 184.32 um) stalled detailed routing in the pin
# field with its repeaters in a strip, and overflowed the global route by 866
# tracks with each repeater at its own pins' x.
# The buses with 75 ps or more left of their budget take BUFx4f. Bank pins
# that load a repeater with 8 fF or more get a BUFx12f tap beside them: with
# two fill pins of 24 fF each a BUFx6f station took 185 ps, and a BUFx12f
# station still left them at 330 ps against the bank's limit of 256 ps.
set spine_heavy_load 8.0
set spine_heavy_cell BUFx12f
foreach class {request request_credit response response_credit read read_credit config reset} {
    dict set spine_repeater_cells $class BUFx4f_ASAP7_75t_L
}
# The scan feedthroughs take BUFx12f in SLVT: their ports leave them the
# least time, and with BUFx6f the worst scan_out came to 674 to 690 ps of
# its 680 between runs.
dict set spine_repeater_cells scan BUFx12f_ASAP7_75t_SL
# The scan feedthroughs took 266 ps over 540 um to u_bank1 even with
# BUFx12f, with 0.24 fF/um on their wires, most of it coupling to their
# neighbours, so they keep double spacing.
set spine_spaced_classes {scan}
set spine_spacing_rule {-spacing {M3:M7 *2}}
