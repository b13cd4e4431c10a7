# ----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2
# is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity kept back on each layer for the router's own detours.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
