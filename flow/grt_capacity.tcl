# Global-route capacity for the router alone. Placement keeps the sparser
# settings of fastroute.tcl, while the router at 0.55 and 0.4 still left 206
# overflows in the channel above the second SRAM row.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
