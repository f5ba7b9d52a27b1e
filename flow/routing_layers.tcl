# Detailed routing may use TopMetal1 for the clock trunk only. The router
# also lays signal nets off their guides on any layer that it may use.
# Route-3 put 27 on TopMetal1, and release 1.0's ECO, which routes again
# inside the same closure, put u_core.bank_address[5] there for 580 um, in
# the 40 um tiles then left open round the trunk. TopMetal1 is therefore
# closed over the core but for the trunk's own TopMetal1 guides
# (flow/trunk_guides.tcl), each widened by half the wide rule's width and its
# spacing, so that the trunk's wire keeps the wide spacing from the closure on
# any track of its column. The ECO stage sources this file too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL" || [$trunk_rule getLayerRule $top_layer] eq "NULL"} {
    utl::error FLW 220 "No clock_trunk rule on TopMetal1 to open TopMetal1 for"
}
set wide [$trunk_rule getLayerRule $top_layer]
set margin [expr {[$wide getWidth] / 2 + [$wide getSpacing]}]

# A routed database carries the closure of its own route stage, which is
# rebuilt from the guides that the trunk has now
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

set core [$block getCoreArea]
set openings {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $trunk_rule} continue
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $top_layer} continue
        set box [$guide getBox]
        lappend openings [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
if {[llength $openings] == 0} {
    utl::error FLW 221 "The clock trunk has no TopMetal1 guide: flow/trunk_guides.tcl must run first"
}

# Strips of the core between the openings' edges, each closed where no
# opening covers it
set edges [list [$core xMin] [$core xMax]]
foreach opening $openings {
    lassign $opening left bottom right top
    lappend edges [expr {max($left, [$core xMin])}] [expr {min($right, [$core xMax])}]
}
set edges [lsort -integer -unique $edges]
set closed 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right <= $left} continue
    set spans {}
    foreach opening $openings {
        lassign $opening opening_left bottom opening_right top
        if {$opening_left <= $left && $opening_right >= $right} {
            lappend spans [list $bottom $top]
        }
    }
    set y [$core yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        set bottom [expr {min($bottom, [$core yMax])}]
        if {$bottom > $y} {
            odb::dbObstruction_create $block $top_layer $left $y $right $bottom
            incr closed
        }
        set y [expr {max($y, $top)}]
    }
    if {$y < [$core yMax]} {
        odb::dbObstruction_create $block $top_layer $left $y $right [$core yMax]
        incr closed
    }
}
puts [format "Routing layers: TopMetal1 closed over the core in %d boxes, open along %d trunk guides widened by %.2f um" \
    $closed [llength $openings] [expr {$margin / double([$block getDbUnitsPerMicron])}]]
