# Unit of every core cell, for the placement regions and the placement report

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

# Lower and upper edges of the SRAM rows, from the bottom (their halos are
# placement blockages of their own)
proc sram_rows { block } {
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique -integer -index 0 $rows]
    if {[llength $rows] != 4} {
        utl::error FLW 180 "Found [llength $rows] SRAM rows, expected 4"
    }
    return $rows
}
