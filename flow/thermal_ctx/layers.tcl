# Routing layers of the top and the router's reserve on each

# Signals use M2 to M7, clocks M4 to M7. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
