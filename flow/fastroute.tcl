# ---------------------------------------------------------------------------
# fastroute.tcl    global routing layers and capacity
# ---------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry power only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept light because the detailed router spends most of its time there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
