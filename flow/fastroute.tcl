# Signal routing layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is kept sparse for pin access, which shortens detailed routing.
# At 52% utilization 0.65 and 0.5 left 1,517 overflows at the east pads.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
