# ======================================================================
# route_layers.tcl
# Top routing layers and global route capacity
# ======================================================================

# Signals use M2 to M7 and the clock M5 to M7. M7 runs vertically only,
# which is its track direction, so it crosses the lanes north to south.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
