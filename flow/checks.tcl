# Checks that stop the flow

# Every endpoint constrained, every register clocked, no loop. The port of
# the forwarded clock carries a generated clock and no data, so it is the
# one output without an output delay.
proc check_flow_constraints { stage } {
    set report $::env(REPORTS_DIR)/check_setup_[string map {" " _} $stage].rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -loops -generated_clocks > $report

    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    set misses 0
    foreach line $lines {
        if {$line eq ""} continue
        puts $line
        # Spare registers have their clock tied low until the tree stage
        if {[string match "  *" $line] && [string trim $line] ni $clock_sources
            && ![regexp {^spare_\d+_flop_\d+/CLK$} [string trim $line]]} {
            incr misses
        }
    }
    if {$misses} {
        utl::error FLW 120 "$misses endpoints, ports or clock pins are left unchecked $stage"
    }
}

# Every SRAM fixed in R0 or MX inside the core, on the grid, overlapping nothing
proc check_macros { } {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 121 "Macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            utl::error FLW 122 "Macro $name is in [$inst getOrient], its pins must run upright"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 123 "Macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 124 "Macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 125 "Macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "Macros checked: [llength $macros]"
}

# Every supply pin on a net, and the core grid connected from its pads to
# every cell and macro. Before placement only fixed instances are judged.
proc check_supplies { stage } {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 126 "$open supply pins are not connected"
    }
    set options {}
    if {$stage eq "floorplan"} {
        set options -floorplanning
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/grid_${stage}_$net.rpt
    }
}

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
# side for over 50 um (the kit's TM2.bR). Judged on the grid's own wires.
proc check_topmetal2_spacing { } {
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }

    set wide [ord::microns_to_dbu 5.0]
    set run [ord::microns_to_dbu 50.0]
    set space [ord::microns_to_dbu 5.0]
    set misses 0
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 anet
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] bx0 by0 bx1 by1 bnet
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {($gap_x > 0) == ($gap_y > 0)} continue
            if {$gap_x > 0} {
                set gap $gap_x
                set parallel [expr {min($ay1, $by1) - max($ay0, $by0)}]
            } else {
                set gap $gap_y
                set parallel [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            }
            set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
            if {$width > $wide && $parallel > $run && $gap < $space} {
                puts [format "TopMetal2 %s and %s %.2f um apart over %.1f um at (%.1f, %.1f)" \
                    $anet $bnet [ord::dbu_to_microns $gap] [ord::dbu_to_microns $parallel] \
                    [ord::dbu_to_microns $ax0] [ord::dbu_to_microns $ay0]]
                incr misses
            }
        }
    }
    puts "TopMetal2 wires checked: $count, spacing misses: $misses"
    if {$misses} {
        utl::error FLW 127 "$misses TopMetal2 wires wider than 5 um run closer than 5 um"
    }
}
