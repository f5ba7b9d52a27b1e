# Straps from the ten core supply pads to the core ring, then the grid checks.
# pdngen's own pad connections skip sg13g2_IOPadVdd and join every other pad
# cell's supply bus, so the straps are drawn here.

source flow/checks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set clearance [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 5.0]
# Wider TopMetal lines need slits (Slt.c.TM1 and Slt.c.TM2)
set widest [ord::microns_to_dbu 30.0]
set narrowest [ord::microns_to_dbu 10.0]

# A TopVia2 array filling a rectangle, made once for each size
proc topvia2 { width height } {
    set block [ord::get_db_block]
    set name "supply_pad_via_${width}_${height}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [ord::get_db_tech]
    set cut 900
    set spacing 1060
    set enclosure 550
    set columns [expr {($width - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    set rows [expr {($height - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $spacing) / 2}]
    set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $spacing) / 2}]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
    return $via
}

# Boxes are lists {x0 y0 x1 y1} in database units
proc overlap { a b } {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
        [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# The array keeps clear of the grid's own TopVia2 arrays, which the ring
# already has where some straps cross it. Overlapping arrays gave merged
# cuts and cut spacing faults (TV2.a, TV2.b) in route-1.
proc add_via { swire box } {
    lassign $box x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set low [lindex $box $axis]
    set high [lindex $box [expr {$axis + 2}]]
    set keep [ord::microns_to_dbu 1.1]
    set blocked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach other [$net getSWires] {
            foreach via_box [$other getWires] {
                if {![$via_box isVia]} continue
                set via [$via_box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$via_box getTechVia]
                }
                if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
                set shape [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                if {[lindex $shape 2] + $keep <= $x0 || [lindex $shape 0] - $keep >= $x1
                    || [lindex $shape 3] + $keep <= $y0 || [lindex $shape 1] - $keep >= $y1} continue
                lappend blocked [list [expr {[lindex $shape $axis] - $keep}] \
                    [expr {[lindex $shape [expr {$axis + 2}]] + $keep}]]
            }
        }
    }
    set best_low 0
    set best_high 0
    set start $low
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
        lassign $interval block_low block_high
        set end [expr {min($block_low, $high)}]
        if {$end - $start > $best_high - $best_low} {
            set best_low $start
            set best_high $end
        }
        set start [expr {max($start, $block_high)}]
    }
    if {$best_high - $best_low < [ord::microns_to_dbu 3.0]} {
        puts "Supply strap via at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] left to the grid's own"
        return
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set best_low [expr {($best_low + $grid - 1) / $grid * $grid}]
    set best_high [expr {$best_high / $grid * $grid}]
    lset box $axis $best_low
    lset box [expr {$axis + 2}] $best_high
    lassign $box x0 y0 x1 y1
    set via [topvia2 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

foreach {master pin net_name} {sg13g2_IOPadVdd vdd VDD sg13g2_IOPadVss vss VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pad [$inst getBBox]

        # Side, and the axis across the pad row (0 is x, 1 is y)
        if {[$pad xMax] <= [$core xMin]} {
            set side west
        } elseif {[$pad xMin] >= [$core xMax]} {
            set side east
        } elseif {[$pad yMax] <= [$core yMin]} {
            set side south
        } else {
            set side north
        }
        set across [expr {$side in {west east} ? 0 : 1}]
        set inward [expr {$side in {west south} ? 1 : -1}]

        # The pad's supply bus: its pin shape within 40 um of the pad's core
        # side, on TopMetal2 where the pad has one there, else on TopMetal1
        set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
        set core_side [lindex $pad_box [expr {$across + ($inward > 0 ? 2 : 0)}]]
        set bus ""
        foreach layer [list $topmetal2 $topmetal1] {
            foreach geometry [[$inst findITerm $pin] getGeometries] {
                lassign $geometry shape_layer box
                if {$shape_layer ne $layer} continue
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set edge [lindex $shape [expr {$across + ($inward > 0 ? 2 : 0)}]]
                if {abs($core_side - $edge) < [ord::microns_to_dbu 40.0]} {
                    set bus $shape
                    set bus_layer $layer
                }
            }
            if {$bus ne ""} break
        }

        # The ring segment of this net that faces the pad
        set ring ""
        foreach swire_ring [$net getSWires] {
            foreach box [$swire_ring getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set length [expr {[lindex $shape [expr {3 - $across}]] - [lindex $shape [expr {1 - $across}]]}]
                set thickness [expr {[lindex $shape [expr {2 + $across}]] - [lindex $shape $across]}]
                if {$length < $thickness} continue
                set middle [expr {([lindex $shape $across] + [lindex $shape [expr {2 + $across}]]) / 2}]
                set pad_middle [expr {([lindex $pad_box $across] \
                    + [lindex $pad_box [expr {2 + $across}]]) / 2}]
                if {$ring eq "" || abs($middle - $pad_middle) < $ring_distance} {
                    set ring $shape
                    set ring_distance [expr {abs($middle - $pad_middle)}]
                    set ring_layer [$box getTechLayer]
                }
            }
        }
        if {$bus eq "" || $ring eq ""} {
            utl::error FLW 140 "No supply bus or ring segment found for [$inst getName]"
        }

        # The strap crosses the other net's bus and ring on the other layer
        if {$bus_layer eq $topmetal2 || $ring_layer eq $topmetal1} {
            set strap_layer $topmetal2
        } else {
            set strap_layer $topmetal1
        }
        set near [expr {min([lindex $bus $across], [lindex $ring $across])}]
        set far [expr {max([lindex $bus [expr {2 + $across}]], [lindex $ring [expr {2 + $across}]])}]

        # Along the row: within the pad, clear of the other net's wires
        set along [expr {1 - $across}]
        set low [expr {[lindex $pad_box $along] + $margin}]
        set high [expr {[lindex $pad_box [expr {2 + $along}]] - $margin}]
        set blocked {}
        foreach other [$block getNets] {
            if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
            foreach other_swire [$other getSWires] {
                foreach box [$other_swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
                    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[lindex $shape [expr {2 + $across}]] <= $near - $clearance
                        || [lindex $shape $across] >= $far + $clearance} continue
                    lappend blocked [list [expr {[lindex $shape $along] - $clearance}] \
                        [expr {[lindex $shape [expr {2 + $along}]] + $clearance}]]
                }
            }
        }
        set best_low 0
        set best_high 0
        set start $low
        foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
            lassign $interval block_low block_high
            set end [expr {min($block_low, $high)}]
            if {$end - $start > $best_high - $best_low} {
                set best_low $start
                set best_high $end
            }
            set start [expr {max($start, $block_high)}]
        }
        if {$best_high - $best_low < $narrowest} {
            utl::error FLW 141 "No room for a supply strap at [$inst getName]"
        }
        set width [expr {min($best_high - $best_low, $widest)}]
        set strap_low [expr {($best_low + $best_high - $width) / 2}]
        set strap_high [expr {$strap_low + $width}]
        set grid [$tech getManufacturingGrid]
        set strap_low [expr {$strap_low / $grid * $grid}]
        set strap_high [expr {$strap_high / $grid * $grid}]

        if {$across == 0} {
            set strap [list $near $strap_low $far $strap_high]
        } else {
            set strap [list $strap_low $near $strap_high $far]
        }
        odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
        if {$bus_layer ne $strap_layer} {
            add_via $swire [overlap $strap $bus]
        }
        if {$ring_layer ne $strap_layer} {
            add_via $swire [overlap $strap $ring]
        }
        puts [format "Supply strap %s %s on %s, %.1f um wide" [$inst getName] $side \
            [$strap_layer getName] [ord::dbu_to_microns $width]]
    }
}

check_supplies floorplan
check_topmetal2_spacing
