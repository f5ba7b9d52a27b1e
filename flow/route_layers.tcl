# Layers for global routing: signals and the clock tree on Metal2 to Metal5,
# the core clock trunk on Metal5 and TopMetal1

# The router gives its clock layers to every clock net that drives no
# register, so the tree's inner nets are routed as signals and take their
# type back after global routing
set ::clock_tree_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    $net setSigType SIGNAL
    lappend ::clock_tree_nets $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal5-TopMetal1
