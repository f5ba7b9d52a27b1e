# Where the placer put each unit, and which nets span an SRAM row
#
#   LAAGER_DB=3_place.odb [LAAGER_CELLS=cells.tsv] openroad -no_init -no_splash -exit scripts/unit_placement.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Only registers and clock gates keep their unit in the flat netlist
# (u_core.g_two_lanes.u_dec_lane0.sine[3] is in u_dec_lane0)
proc unit_of_name { name } {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_core\.g_[^.]+\.([^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_core\.([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# Returns the core's standard cells and, in the same order, their units.
# A gate without a name takes the unit that most of its neighbours on small
# nets have, repeated until no gate changes. Wide nets (resets, enables, scan
# enable) would pull everything towards their drivers and are left out.
proc core_cell_units { block } {
    set cells {}
    set units {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set index([$inst getName]) [llength $cells]
        lappend cells $inst
        lappend units [unit_of_name [$inst getName]]
    }
    set cell_count [llength $cells]

    set neighbours [lrepeat $cell_count {}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 24} continue
        set members {}
        foreach iterm $iterms {
            set name [[$iterm getInst] getName]
            if {[info exists index($name)]} {
                lappend members $index($name)
            }
        }
        foreach a $members {
            foreach b $members {
                if {$a != $b} {
                    lset neighbours $a [concat [lindex $neighbours $a] $b]
                }
            }
        }
    }

    for {set pass 0} {$pass < 50} {incr pass} {
        set next $units
        set changed 0
        for {set i 0} {$i < $cell_count} {incr i} {
            if {[lindex $units $i] ne ""} continue
            set votes [dict create]
            foreach neighbour [lindex $neighbours $i] {
                set unit [lindex $units $neighbour]
                if {$unit ne ""} {
                    dict incr votes $unit
                }
            }
            set best ""
            set best_votes 0
            dict for {unit count} $votes {
                if {$count > $best_votes} {
                    set best $unit
                    set best_votes $count
                }
            }
            if {$best ne ""} {
                lset next $i $best
                incr changed
            }
        }
        set units $next
        if {$changed == 0} break
    }
    return [list $cells $units]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
lassign [core_cell_units $block] cells units
set cell_count [llength $cells]

# SRAM rows, and the gaps between and beside their SRAMs that a wire can
# cross without a detour
set core [$block getCoreArea]
set rows {}
set sram_columns {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    lappend sram_columns [list [$box xMin] [$box xMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
set sram_columns [lsort -unique -integer -index 0 $sram_columns]
set gaps {}
set left [$core xMin]
foreach column $sram_columns {
    lappend gaps [list $left [lindex $column 0]]
    set left [lindex $column 1]
}
lappend gaps [list $left [$core xMax]]

proc value_or_zero { dictionary key } {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

# Zones from the bottom: channel 0, central band, channel 1
proc zone_of { y } {
    global rows
    set zone 0
    foreach row $rows {
        if {$y > [lindex $row 1]} {
            incr zone
        }
    }
    return [lindex {south channel0 band channel1 north} $zone]
}

# Units
set zones {south channel0 band channel1 north}
set cells_tsv ""
if {[info exists ::env(LAAGER_CELLS)]} {
    set cells_tsv [open $::env(LAAGER_CELLS) w]
    foreach sram $srams {
        set box [$sram getBBox]
        puts $cells_tsv [format "SRAM\t%.2f\t%.2f\t%.2f\t%.2f" [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set summary [dict create]
for {set i 0} {$i < $cell_count} {incr i} {
    set unit [lindex $units $i]
    if {$unit eq ""} {
        set unit other
    }
    set box [[lindex $cells $i] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict update summary $unit entry {
        dict incr entry cells
        dict incr entry [zone_of $y]
        dict set entry area [expr {[value_or_zero $entry area] + double([$box getDX]) * [$box getDY]}]
        dict lappend entry x $x
    }
    if {$cells_tsv ne ""} {
        puts $cells_tsv [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $unit [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {$cells_tsv ne ""} {
    close $cells_tsv
}
puts [format "%-16s %6s %9s %8s %8s %8s %8s %8s %17s" unit cells um2 south channel0 band channel1 north \
    "x 10/50/90% um"]
foreach unit [lsort [dict keys $summary]] {
    set entry [dict get $summary $unit]
    set line [format "%-16s %6d %9.0f" $unit [dict get $entry cells] [expr {[dict get $entry area] / $dbu / $dbu}]]
    foreach zone $zones {
        append line [format " %8d" [value_or_zero $entry $zone]]
    }
    set xs [lsort -integer [dict get $entry x]]
    set count [llength $xs]
    foreach share {0.1 0.5 0.9} {
        append line [format " %5.0f" [microns [lindex $xs [expr {int($share * $count)}]]]]
    }
    puts $line
}

# Signal nets whose pins lie below and above one SRAM row. The detour is
# twice the distance from the net's box to the nearest gap, which is what a
# route round the row adds to the half-perimeter.
set crossing 0
set crossing_by_scan 0
set detoured 0
set total_detour 0
set total_length 0
set lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set points {}
    set functional {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend functional [list $x $y]
        }
    }
    if {[llength $points] < 2} continue
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    set length [expr {$x_high - $x_low + [lindex $ys end] - [lindex $ys 0]}]
    set total_length [expr {$total_length + $length}]
    set rows_crossed 0
    foreach row $rows {
        if {[lindex $ys 0] < [lindex $row 0] && [lindex $ys end] > [lindex $row 1]} {
            incr rows_crossed
        }
    }
    set detour 0
    if {$rows_crossed > 0} {
        incr crossing
        set functional_ys [lsort -integer [lmap point $functional {lindex $point 1}]]
        set functional_crossed 0
        foreach row $rows {
            if {[llength $functional_ys] > 1 && [lindex $functional_ys 0] < [lindex $row 0]
                && [lindex $functional_ys end] > [lindex $row 1]} {
                incr functional_crossed
            }
        }
        if {$functional_crossed == 0} {
            incr crossing_by_scan
        }
        set detour [expr {2 * max([$core dx], [$core dy])}]
        foreach gap $gaps {
            set distance [expr {max(0, [lindex $gap 0] - $x_high, $x_low - [lindex $gap 1])}]
            set detour [expr {min($detour, 2 * $distance)}]
        }
        if {$detour > 0} {
            incr detoured
            set total_detour [expr {$total_detour + $detour}]
        }
    }
    lappend lengths [list [expr {$length + $detour}] $length $rows_crossed [$net getName] [llength $points]]
}

puts ""
puts [format "Signal nets spanning an SRAM row: %d (%d of them only by a scan input)" $crossing $crossing_by_scan]
puts [format "Of those, with no gap in their span: %d, detour %.0f um in all" $detoured [microns $total_detour]]
puts [format "Half-perimeter of all signal nets: %.0f um" [microns $total_length]]
puts ""
puts [format "%9s %9s %4s %5s  %s" "estimate" "hpwl" rows pins "longest nets (um)"]
foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 14] {
    lassign $entry estimate length rows_crossed name pins
    puts [format "%9.0f %9.0f %4d %5d  %s" [microns $estimate] [microns $length] $rows_crossed $pins $name]
}
set long 0
foreach entry $lengths {
    if {[lindex $entry 0] > 1000 * $dbu} {
        incr long
    }
}
puts [format "Nets estimated over 1,000 um: %d" $long]

# Lockup latches against the nearest other sink of their clock net
set latches 0
set latches_apart 0
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]] || [$inst findITerm GATE_N] eq "NULL"} continue
    set net [[$inst findITerm GATE_N] getNet]
    set box [$inst getBBox]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        set other [[$iterm getInst] getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    incr latches
    if {$nearest eq "" || $nearest > 50 * $dbu} {
        incr latches_apart
    }
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts ""
puts [format "Lockup latches: %d, %d over 50 um from another sink of their clock net, the farthest %.1f um (%s)" \
    $latches $latches_apart [microns $farthest] $farthest_name]
