# Route guides of the core clock trunk on TopMetal1 and Metal5. The global
# router keeps every net on the signal layers, so the trunk's guides are
# replaced after global routing: a via stack at each pin, and the run
# between them on TopMetal1 where it is vertical (up the west side, across
# the SRAM rows) and on Metal5 where it is horizontal (along the central
# band, where no SRAM lies below). The detailed router then lays the wires
# inside these guides on the trunk's wide rule.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 200 "No clock_trunk rule: the tree stage names the trunk"
}
set stack_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend stack_layers [$tech findLayer $name]
}
set vertical_layer [$tech findLayer TopMetal1]
set horizontal_layer [$tech findLayer Metal5]

# Half widths of the guides, in microns: a stack covers its pin generously,
# and a run is a few tracks of TopMetal1 wide
set ::stack_half 6.0
set ::run_half 6.0

# A guide on the router's grid of 7.2 um cells, with the layer that its
# vias reach (the layer itself for a plain run)
set ::gcell 7.2
proc guide_box { net layer via_layer x1 y1 x2 y2 half } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [expr {$::gcell * $dbu}]
    set left [expr {int(floor((min($x1, $x2) - $half) * $dbu / $cell) * $cell)}]
    set bottom [expr {int(floor((min($y1, $y2) - $half) * $dbu / $cell) * $cell)}]
    set right [expr {int(ceil((max($x1, $x2) + $half) * $dbu / $cell) * $cell)}]
    set top [expr {int(ceil((max($y1, $y2) + $half) * $dbu / $cell) * $cell)}]
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] 0
}

proc pin_centre { iterm } {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $trunk_rule} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 202 "Trunk net [$net getName] has no driver"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }

    # The net where the trunk branches is left to the global router
    if {[llength $loads] > 2} continue

    # The main load is the farthest one; a second load is a test clock
    # mux's tap beside the driver
    lassign [pin_centre $driver] x1 y1
    set main ""
    set farthest -1
    foreach load $loads {
        lassign [pin_centre $load] x y
        set distance [expr {abs($x - $x1) + abs($y - $y1)}]
        if {$distance > $farthest} {
            set farthest $distance
            set main $load
        }
    }
    lassign [pin_centre $main] x2 y2

    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }

    # Stacks at the driver and every load
    foreach pin [concat [list $driver] $loads] {
        lassign [pin_centre $pin] x y
        foreach layer $stack_layers above [concat [lrange $stack_layers 1 end] [list $vertical_layer]] {
            guide_box $net $layer $above $x $y $x $y $::stack_half
        }
    }

    # Run: vertical part on TopMetal1 at the driver's x, horizontal part on
    # Metal5 at the main load's y, joined by the stack at the corner
    if {abs($y2 - $y1) > 0.0} {
        guide_box $net $vertical_layer $vertical_layer $x1 $y1 $x1 $y2 $::run_half
    }
    if {abs($x2 - $x1) > 0.0} {
        guide_box $net $horizontal_layer $vertical_layer $x1 $y2 $x2 $y2 $::run_half
        guide_box $net $vertical_layer $vertical_layer $x1 $y2 $x1 $y2 $::stack_half
    }

    # A tap beside the driver joins the driver's stack on Metal2 to Metal5
    foreach load $loads {
        if {$load eq $main} continue
        lassign [pin_centre $load] x y
        foreach layer [lrange $stack_layers 1 4] {
            guide_box $net $layer $layer $x1 $y1 $x $y $::stack_half
        }
    }
    incr count
}
puts "Trunk guides: $count nets on TopMetal1 and Metal5"
