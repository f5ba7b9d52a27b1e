# Detailed routing may use TopMetal1, where only the clock trunk has
# guides (flow/trunk_guides.tcl). Global routing keeps every other net on
# Metal2 to Metal5, and the detailed router follows its guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
