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
set vertical_layer [$tech findLayer TopMetal1]

# Guides follow the global router's grid
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    utl::error FLW 201 "No global-route grid for the trunk's guides"
}
set ::gcell [expr {([lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]) / double($dbu)}]

# A guide on the grid, with the layer that its vias reach
proc guide_box { net name via_name x1 y1 x2 y2 half } {
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [expr {$::gcell * $dbu}]
    set left [expr {int(round(floor((min($x1, $x2) - $half) * $dbu / $cell + 1e-6) * $cell))}]
    set bottom [expr {int(round(floor((min($y1, $y2) - $half) * $dbu / $cell + 1e-6) * $cell))}]
    set right [expr {int(round(ceil((max($x1, $x2) + $half) * $dbu / $cell - 1e-6) * $cell))}]
    set top [expr {int(round(ceil((max($y1, $y2) + $half) * $dbu / $cell - 1e-6) * $cell))}]
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via_name] \
        [odb::new_Rect $left $bottom $right $top] 0
}

proc pin_box { iterm } {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc pin_centre { iterm } {
    lassign [pin_box $iterm] left bottom right top
    return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

# Via stack from a pin up to Metal5 within the pin's own grid cells
proc stack { net pin } {
    foreach name {Metal1 Metal2 Metal3 Metal4} above {Metal2 Metal3 Metal4 Metal5} {
        guide_box $net $name $above {*}[pin_box $pin] 0.0
    }
}

# Supply straps on TopMetal1
set ::trunk_blockages {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $vertical_layer} {
                lappend ::trunk_blockages [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}

# A vertical run goes in a column of the grid where every TopMetal1 track
# on which a wire of the trunk's width keeps the default spacing also keeps
# the wide spacing, since track assignment spaces the trunk by the default
# rule only. With guides round the driver, route-3 had its runs 2.0 um from
# a VDD strap, and the router's repairs of those spacing violations left
# 98 um of the runs on Metal4 after the ECO. Two consecutive nets take
# different columns, so that their runs can end beside the buffer between
# them.
set lane_rule [$trunk_rule getLayerRule $vertical_layer]
if {$lane_rule eq "NULL"} {
    utl::error FLW 203 "The clock_trunk rule has no TopMetal1 width"
}
set wide_half [expr {[$lane_rule getWidth] / 2.0 / $dbu}]
set default_clearance [expr {$wide_half + [$vertical_layer getSpacing] / double($dbu)}]
set wide_clearance [expr {$wide_half + [$lane_rule getSpacing] / double($dbu)}]
lassign [[$block findTrackGrid $vertical_layer] getGridPatternX 0] track_origin track_count track_step
set tracks {}
for {set track 0} {$track < $track_count} {incr track} {
    lappend tracks [expr {($track_origin + $track * $track_step) / double($dbu)}]
}

proc clear_of { x clearance bottom top } {
    foreach box $::trunk_blockages {
        lassign $box box_left box_bottom box_right box_top
        if {$box_bottom < $top && $box_top > $bottom
            && $x + $clearance > $box_left && $x - $clearance < $box_right} {
            return 0
        }
    }
    return 1
}

# Trunk nets from the pad upwards; the net where the trunk branches is
# left to the global router
set trunk {}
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
    if {[llength $loads] > 2} continue
    lappend trunk [list [lindex [pin_centre $driver] 1] $net $driver $loads]
}

set lanes {}
foreach entry [lsort -real -index 0 $trunk] {
    lassign $entry y1 net driver loads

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

    # Horizontal run on Metal5 at the main load's height. Its stacks reach
    # 6 um round each pin, with which route-3 routed these nets clean.
    if {abs($y2 - $y1) <= 3 * $::gcell} {
        foreach pin [concat [list $driver] $loads] {
            lassign [pin_centre $pin] x y
            foreach name {Metal1 Metal2 Metal3 Metal4} above {Metal2 Metal3 Metal4 Metal5} {
                guide_box $net $name $above $x $y $x $y 6.0
            }
            guide_box $net Metal5 Metal5 $x $y $x $y 6.0
        }
        guide_box $net Metal5 Metal5 $x1 $y2 $x2 $y2 6.0
    } else {
        # Vertical run on TopMetal1, joined on Metal5 to each end pin's
        # stack in the grid row of the pin's edge that faces the run (the
        # core side of a pad pin)
        lassign [pin_box $driver] left bottom right top
        lassign [pin_box $main] main_left main_bottom main_right main_top
        if {$y2 > $y1} {
            set start_y $top
            set end_y $main_bottom
        } else {
            set start_y $bottom
            set end_y $main_top
        }
        set start_y [expr {(floor($start_y / $::gcell + 1e-6) + 0.5) * $::gcell}]
        set end_y [expr {(floor($end_y / $::gcell + 1e-6) + 0.5) * $::gcell}]
        set low [expr {min($start_y, $end_y) - $::gcell / 2.0}]
        set high [expr {max($start_y, $end_y) + $::gcell / 2.0}]

        set best ""
        set first [expr {int(floor((min($x1, $x2) - 100.0) / $::gcell))}]
        set last [expr {int(ceil((max($x1, $x2) + 100.0) / $::gcell))}]
        for {set column $first} {$column <= $last} {incr column} {
            set column_left [expr {$column * $::gcell}]
            set column_right [expr {$column_left + $::gcell}]
            set possible 0
            set safe 1
            foreach x $tracks {
                if {$x < $column_left || $x >= $column_right} continue
                if {![clear_of $x $default_clearance $low $high]} continue
                incr possible
                if {![clear_of $x $wide_clearance $low $high]} {
                    set safe 0
                }
            }
            if {!$safe || $possible == 0} continue
            set middle [expr {($column_left + $column_right) / 2.0}]
            set detour [expr {abs($middle - $x1) + abs($middle - $x2)}]
            if {$best eq "" || $detour < [lindex $best 1]} {
                set best [list $column $detour]
            }
        }
        if {$best eq ""} {
            utl::error FLW 204 [format "No TopMetal1 column for the trunk net %s near x = %.2f um" [$net getName] $x1]
        }
        set column_left [expr {[lindex $best 0] * $::gcell}]
        set column_right [expr {$column_left + $::gcell}]
        lappend ::trunk_blockages [list $column_left $low $column_right $high]
        lappend lanes [format %.2f $column_left]

        guide_box $net TopMetal1 TopMetal1 $column_left $low $column_right $high 0.0
        guide_box $net Metal5 TopMetal1 [expr {min($left, $column_left)}] $start_y \
            [expr {max($right, $column_right)}] $start_y 0.0
        guide_box $net Metal5 TopMetal1 [expr {min($main_left, $column_left)}] $end_y \
            [expr {max($main_right, $column_right)}] $end_y 0.0
        foreach pin [concat [list $driver] $loads] {
            stack $net $pin
        }
    }

    # A tap beside the driver joins the driver's stack on Metal2 to Metal5,
    # one farther off on Metal5 alone
    foreach load $loads {
        if {$load eq $main} continue
        lassign [pin_centre $load] x y
        set links {Metal5}
        if {abs($x - $x1) + abs($y - $y1) < $::gcell} {
            set links {Metal2 Metal3 Metal4 Metal5}
        }
        foreach name $links {
            guide_box $net $name $name $x1 $y1 $x $y 0.0
        }
    }
}
puts "Trunk guides: [llength $trunk] nets on TopMetal1 and Metal5, vertical runs in the columns at x = $lanes um"
