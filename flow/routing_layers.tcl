# Detailed routing may use TopMetal1 for the clock trunk only, which has
# guides there (flow/trunk_guides.tcl). With TopMetal1 open to the router,
# route-3 also laid 27 signal nets on it off their guides, so TopMetal1 is
# blocked over the core except along the trunk.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]

set blocked 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
        incr blocked
    }
}
if {$blocked == 0} {
    # The trunk's TopMetal1 guides, widened by a tile, are left open
    set corridors {}
    set rule [$block findNonDefaultRule clock_trunk]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $rule} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq $top_layer} {
                set box [$guide getBox]
                lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set tile [expr {int(40 * $dbu)}]
    set core [$block getCoreArea]
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $tile} {
        for {set y [$core yMin]} {$y < [$core yMax]} {incr y $tile} {
            set x2 [expr {min($x + $tile, [$core xMax])}]
            set y2 [expr {min($y + $tile, [$core yMax])}]
            set open 0
            foreach corridor $corridors {
                lassign $corridor left bottom right top
                if {$x < $right + $tile && $x2 > $left - $tile && $y < $top + $tile && $y2 > $bottom - $tile} {
                    set open 1
                    break
                }
            }
            if {!$open} {
                odb::dbObstruction_create $block $top_layer $x $y $x2 $y2
                incr blocked
            }
        }
    }
    puts "Routing layers: TopMetal1 blocked in $blocked tiles of the core, open along [llength $corridors] trunk guides"
}
