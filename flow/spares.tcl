# Spare cells for metal-only changes, in groups on a grid over the
# standard-cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc cell_area { block } {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
}
set area_before [cell_area $block]

# Every register must have a spare of each type within this Manhattan
# distance. The grid is laid out for a little less, which leaves room for
# the group's own extent around its grid point.
set spare_reach 350.0
set group_extent 10.0
set grid_reach [expr {$spare_reach - $group_extent}]

# Cells of a group, row by row from the bottom: type, master, and the level
# that its inputs are tied to. A type with two cells has one at each end of
# its row and a single one sits near the middle, so that each type is within
# about 10 um of the grid point. NAND-type inputs go high and the rest low,
# which leaves fanout on a tie of either value for a change that needs a
# constant.
set group_rows {
    {
        {inv_0 sg13g2_inv_1 low} {nor2_0 sg13g2_nor2_1 low} {xor2_0 sg13g2_xor2_1 low}
        {mux2_0 sg13g2_mux2_1 low} {nor2_1 sg13g2_nor2_1 low} {inv_1 sg13g2_inv_1 low}
    }
    {
        {tielo_0 sg13g2_tielo tie} {flop_0 sg13g2_dfrbpq_1 low} {tielo_1 sg13g2_tielo tie}
    }
    {
        {tiehi_0 sg13g2_tiehi tie} {nand2_0 sg13g2_nand2_1 high} {a21oi_0 sg13g2_a21oi_1 high}
        {buf_0 sg13g2_buf_2 low} {o21ai_0 sg13g2_o21ai_1 high} {nand2_1 sg13g2_nand2_1 high}
        {tiehi_1 sg13g2_tiehi tie}
    }
}
set tie_fanout 8

# Types with one cell a group, whose distance from the grid point counts
set type_cells [dict create]
foreach cells $group_rows {
    foreach cell $cells {
        dict incr type_cells [regsub {_\d+$} [lindex $cell 0] ""]
    }
}

# SRAM keep-outs: the hard placement blockages, which are the SRAMs with
# their halos, clipped to the core
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keep_outs] == 0} {
    utl::error FLW 233 "No SRAM halos found as placement blockages"
}

# Gaps of an interval left by a list of intervals
proc interval_gaps { low high taken } {
    set gaps {}
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span start end
        if {$start > $low} {
            lappend gaps [list $low $start]
        }
        set low [expr {max($low, $end)}]
    }
    if {$low < $high} {
        lappend gaps [list $low $high]
    }
    return $gaps
}

# Standard-cell regions: the full-width bands between SRAM rows (channels and
# central band), and within each SRAM row the strips beside and between the
# SRAMs (edge margins and spine)
set sram_rows {}
foreach box $keep_outs {
    set span [list [lindex $box 1] [lindex $box 3]]
    if {$span ni $sram_rows} {
        lappend sram_rows $span
    }
}
set bands {}
foreach gap [interval_gaps [$core yMin] [$core yMax] $sram_rows] {
    lappend bands [list [$core xMin] [lindex $gap 0] [$core xMax] [lindex $gap 1]]
}
set strips {}
foreach row $sram_rows {
    set taken {}
    foreach box $keep_outs {
        if {[lindex $box 1] == [lindex $row 0]} {
            lappend taken [list [lindex $box 0] [lindex $box 2]]
        }
    }
    foreach gap [interval_gaps [$core xMin] [$core xMax] $taken] {
        lappend strips [list [lindex $gap 0] [lindex $row 0] [lindex $gap 1] [lindex $row 1]]
    }
}

# Grid points of a region, the fewer of two layouts that bring every point
# of the region within the grid's reach. One row through the middle is at
# most half the height and half the pitch from any point. Two staggered rows,
# the upper one with a point at each end, reach the region's edges from rows
# set in by the reach less half the pitch, and a point between the rows at
# most half the gap and a quarter of the pitch away, which allows a pitch of
# up to (4 reach - height) / 1.5.
proc region_grid { region reach dbu } {
    lassign $region x0 y0 x1 y1
    set width [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    set single 1e9
    if {$reach > $height / 2.0} {
        set single [expr {int(ceil($width / (2.0 * ($reach - $height / 2.0))))}]
    }
    set staggered 1e9
    if {4.0 * $reach > $height} {
        set staggered [expr {int(ceil($width / ((4.0 * $reach - $height) / 1.5)))}]
    }
    if {$single == 1e9 && $staggered == 1e9} {
        utl::error FLW 232 [format "A region of %.0f x %.0f um is too tall for the spare grid" $width $height]
    }

    set points {}
    if {$single <= 2 * $staggered + 1} {
        for {set column 0} {$column < $single} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $single}] [expr {($y0 + $y1) / 2.0}]]
        }
        return $points
    }
    set pitch [expr {$width / $staggered}]
    set inset [expr {(($reach - $pitch / 2.0) + ($height + $pitch / 2.0 - 2.0 * $reach) / 2.0) / 2.0 * $dbu}]
    for {set column 0} {$column < $staggered} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $staggered}] [expr {$y0 + $inset}]]
    }
    for {set column 0} {$column <= $staggered} {incr column} {
        lappend points [list [expr {$x0 + $column * double($x1 - $x0) / $staggered}] [expr {$y1 - $inset}]]
    }
    return $points
}

set grid_points {}
foreach band $bands {
    lappend grid_points {*}[region_grid $band $grid_reach $dbu]
}

# Registers, which the spares are to serve
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_distance { x y points } {
    set nearest 1e12
    foreach point $points {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    return $nearest
}

# A strip beside or between SRAMs gets its own grid point where one of its
# registers lies beyond the bands' reach. The test allows for the group's
# extent once more, since a register can still move in legalisation.
set band_points [llength $grid_points]
set strip_reach [expr {($grid_reach - $group_extent) * $dbu}]
set strip_count 0
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    foreach register $registers {
        lassign $register x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        if {[nearest_distance $x $y [lrange $grid_points 0 [expr {$band_points - 1}]]] > $strip_reach} {
            lappend grid_points {*}[region_grid $strip $grid_reach $dbu]
            incr strip_count
            break
        }
    }
}
puts [format "Spares: %d grid points, %d in %d bands, %d in %d of %d strips beside SRAMs" \
    [llength $grid_points] $band_points [llength $bands] [expr {[llength $grid_points] - $band_points}] \
    $strip_count [llength $strips]]

# Placement rows by height, for legal positions
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
        [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set row_heights [lsort -integer [dict keys $row_segments]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The row segment at height y that holds x and is at least width wide, or
# an empty list
proc row_segment { segments y x width } {
    if {![dict exists $segments $y]} {
        return {}
    }
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        if {$x0 <= $x && $x <= $x1 && $x1 - $x0 >= $width} {
            return $segment
        }
    }
    return {}
}

# Each group's rows are three placement rows round its grid point, every row
# of cells centred on the point's x and snapped to the site grid. The cells
# are FIXED at these legal sites, so that detailed placement legalises the
# logic round them and no later stage moves them.
set spare_cells {}
set group_extents {}
set tie_nets 0
set group 0
foreach point $grid_points {
    lassign $point grid_x grid_y
    set middle_index 0
    for {set index 1} {$index < [llength $row_heights]} {incr index} {
        set centre [expr {[lindex $row_heights $index] + $row_height / 2.0}]
        if {abs($centre - $grid_y) < abs([lindex $row_heights $middle_index] + $row_height / 2.0 - $grid_y)} {
            set middle_index $index
        }
    }
    set extent 0.0

    set loads {low {} high {}}
    set ties {low {} high {}}
    foreach cells $group_rows offset {-1 0 1} {
        set row_y [lindex $row_heights [expr {$middle_index + $offset}]]
        set width 0
        foreach cell $cells {
            incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
        }
        set segment [row_segment $row_segments $row_y $grid_x $width]
        if {$segment eq ""} {
            utl::error FLW 230 [format "Spare group %d has no placement row at (%.1f, %.1f) um" \
                $group [expr {$grid_x / $dbu}] [expr {$row_y / double($dbu)}]]
        }
        lassign $segment row_x0 row_x1 orient site_width
        set x [expr {$row_x0 + $site_width * round(($grid_x - $width / 2.0 - $row_x0) / $site_width)}]
        set x [expr {max($row_x0, min($x, $row_x0 + $site_width * (($row_x1 - $row_x0 - $width) / $site_width)))}]
        foreach cell $cells {
            lassign $cell type master_name level
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_$type]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            if {[dict get $type_cells [regsub {_\d+$} $type ""]] == 1} {
                set box [$inst getBBox]
                set extent [expr {max($extent, abs(([$box xMin] + [$box xMax]) / 2.0 - $grid_x)
                    + abs(([$box yMin] + [$box yMax]) / 2.0 - $grid_y))}]
            }
            incr x [$master getWidth]
            lappend spare_cells $inst
            if {$level eq "tie"} {
                dict lappend ties [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}] $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                    dict lappend loads $level [$inst findITerm [$mterm getName]]
                }
            }
        }
    }

    # Inputs in row order, split into even runs over the group's ties of
    # their level from the left, so that each tie drives its neighbours
    foreach level {low high} {
        set level_ties [dict get $ties $level]
        set level_loads [dict get $loads $level]
        if {[llength $level_loads] > $tie_fanout * [llength $level_ties]} {
            utl::error FLW 231 "Spare group $group has [llength $level_loads] inputs tied $level, more than its ties may drive"
        }
        set nets {}
        foreach tie $level_ties {
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            $net setSigType SIGNAL
            [$tie findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] connect $net
            lappend nets $net
            incr tie_nets
        }
        set run [expr {int(ceil([llength $level_loads] / double([llength $nets])))}]
        set index 0
        foreach iterm $level_loads {
            $iterm connect [lindex $nets [expr {$index / $run}]]
            incr index
        }
    }
    lappend group_extents [expr {$extent / $dbu}]
    incr group
}

# Supplies first, since global_connect passes over dont_touch cells. The
# flop is dont_touch too: its clock pin is on a tie net, and the tree builder
# takes only the ring_clk nets that flow/clock_tree.tcl hands it.
global_connect
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

set area_after [cell_area $block]
puts [format "Spares: %d groups, %d cells, %d tie nets, all dont_touch; single cells of a type up to %.1f um from their grid point" \
    $group [llength $spare_cells] $tie_nets [tcl::mathfunc::max {*}$group_extents]]
puts [format "Spares: cell area %.0f um2 before, %.0f um2 with the spares (%.0f um2)" \
    $area_before $area_after [expr {$area_after - $area_before}]]

set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-5s %9s %9s %9s" group x_um y_um extent_um]
for {set index 0} {$index < $group} {incr index} {
    lassign [lindex $grid_points $index] x y
    puts $report [format "%-5d %9.1f %9.1f %9.1f" $index [expr {$x / $dbu}] [expr {$y / $dbu}] [lindex $group_extents $index]]
}
close $report
