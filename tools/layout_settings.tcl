# laypnr settings, sourced by every layout stage of the top after its design is read

# Repair leaves nets alone that only switching neighbours would slow, since no
# limit of the sign-off asks for that. At the top it buffered about 10,000
# nets over and into the banks at the first global route.
set_signoff_parts -noise_cures 0

# Repair behind the clock tree
# The scan outputs' path limits stay missed on estimated wires, and setup
# repair then stopped short of every other end (a port into the AXI output
# gate's enable missed by 16.6 ps in flat timing). close_reachable goes on to
# the ends within reach.
set repair_behind_tree_settings {set_opt_config -close_reachable 1}
# Setup repair behind the tree moves no cell. It moved a merge register
# 20.7 um, along a late path or off a sagging rail, past the reach of the
# spare groups that the placement stage had put round it.
set setup_repair_options {-skip_cell_moves}
# Hold repair pads no end that meets its margin. Without this the repair on
# the global routes took 1,700 buffers at ends that were already over it.
set hold_repair_options {-hold_missed_only}

# Layer range of a net, which the routers and repairs keep to; the spine's
# planned buses use it (flow/thermal_ctx/spine_wires.tcl).
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
