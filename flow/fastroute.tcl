# ---------------------------------------------------------------------------
# fastroute.tcl    global routing layers and capacity
# ---------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry power only.
# Clock nets take Metal4 and Metal5, whose resistance is a quarter to a
# half of the lower layers'. On Metal2 to Metal5 the router put 84% of the
# clock wire on Metal2 and Metal3, and the gated subtrees of the winner and
# history records and of the u_row1_lo capture registers read 0.3 to
# 0.5 ns later than the tree stage had balanced them (r46). On r42's tree,
# the global route's latest register fell from 3.756 to 3.289 ns with
# clocks on the upper pair, with no overflow and Metal4 and Metal5 still
# under 15% used (scratch global routes beside r47).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 is kept lighter than the rest because pin access crowds it, but
# heavier cuts (0.65 and 0.5) left too few tracks for the slope buses.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
