# ctx_bank layout settings, by stage

# floorplan
# The core follows from the first synthesis at 54% use and 1.5:1: 4,079 um2 of
# cells, 485 more once the flops are scan flops, 80 of taps and 5,969 of SRAMs.
set core_width 171.72
set core_height 114.48
set core_margin 1.08
set sram_channel 20.0
set sram_gap 0.216
set sram_halo 2.0
set tap_distance 25
set min_row_width 14.0

# pins
set pin_layers {M3 M5}

# placement and repair
set signal_layers M2-M6
set place_density 0.60

# scan
set scan_enable scan_en
set scan_max_length 500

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
set spare_dense_units {u_walker u_lookup u_port}
set spare_dense_reach 24
set spare_base_reach 48
set spare_allowance 6
# A register nearer than this to the edge of its nearest group's reach gets
# a group beside it.
set spare_move_margin 2.5
# The count follows from the reaches, and this floor is the count of the
# release's layout (29 dense, 3 base and 4 beside registers at the edge of
# reach), so that a group lost on the way shows.
set spare_min_groups 36

# clock tree
# Clock wires are estimated with M5's resistance, which the router gives them,
# rather than the platform's mean of 51 ohm/um.
set clock_layers M4-M6
set clock_wire_layer M5
# The tree is built of SLVT buffers. In RVT it took six levels and 275 ps of
# insertion at SS, against the specification's 200 ps, and in SLVT 185 ps.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
# Leaves aim at the 37.5 ps that the libraries gave before the SDC limited
# clock slew. Left to follow the SDC's 60 ps, the tree builder aimed at 46 ps,
# and the nets above the root gate's leaves reached 52.8 ps at SS.
set clock_leaf_slew 37.5
# A tree net that spans more than this gets the strongest buffer as its driver.
# With the port's gated registers, a BUFx16f that reached 13 leaf buffers across
# 140 um of the bank left 63 ps at the far ones at TT.
set clock_long_net 100
set clock_long_net_buffer BUFx24_ASAP7_75t_SL
# A tree net that feeds more leaf buffers than this gets a BUFx16f as its
# driver. The BUFx12f above the leaves drove 9 to 12 of them, whose inputs
# weigh 2 fF each, and its own edge was 51 ps at SS, 55 ps at the far leaf.
set clock_leaf_fanout 8
set clock_leaf_feed_buffer BUFx16f_ASAP7_75t_SL

# repair after the tree
# The scan inputs' paths carry hold buffers for the early top-side arrival that
# the second port budget states, and routing took 8 ps from them after a
# repair to 10 ps, which left 1.8 ps.
set setup_margin 20
set hold_margin 15

# A port that switches keeps a buffer of its own through every repair.
set port_buffer BUFx4_ASAP7_75t_R

# global route
# The congestion map is horizontal: M2, M4 and M6 at the mouth of the second
# SRAM channel and in the band above it, where the fill beat runs west to the
# SRAMs. The horizontal layers keep more in hand than the vertical ones, and
# M2 most, as its tracks also reach the cells' pins.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.25 M5 0.15 M6 0.15}

# detailed route
set route_threads 8

# fill
# Each threshold flavour has its own fillers, and a gap takes those of its
# neighbours' implant.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
