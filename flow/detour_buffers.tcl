# Nets that cross an SRAM row, and buffers at their drivers

# A net crosses an SRAM row where the row lies between its driver and one of
# its loads. A row is open only in its corridors (the spine, and the strips
# at the core's west and east edges), so the wire goes to the nearest one and
# back where both pins lie over the same SRAM.
proc detour_rows { } {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # Each SRAM with its halo, the hard placement blockage round it
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set halo [$blockage getBBox]
            if {[$halo xMin] <= $x0 && [$halo yMin] <= $y0 && [$halo xMax] >= $x1 && [$halo yMax] >= $y1} {
                set x0 [$halo xMin]
                set y0 [$halo yMin]
                set x1 [$halo xMax]
                set y1 [$halo yMax]
            }
        }
        dict lappend rows [list $y0 $y1] [list $x0 $x1]
    }

    set result {}
    dict for {span columns} $rows {
        set corridors {}
        set x [$core xMin]
        foreach column [lsort -integer -index 0 $columns] {
            lassign $column x0 x1
            if {$x0 > $x} {
                lappend corridors [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$core xMax]} {
            lappend corridors [list $x [$core xMax]]
        }
        lappend result [list {*}$span $corridors]
    }
    return $result
}

# Extra wire in um between two points, or -1 where no row lies between them
proc detour_length { rows x0 y0 x1 y1 } {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set extra -1
    foreach row $rows {
        lassign $row row_low row_high corridors
        if {$row_low < $low || $row_high > $high} continue
        set nearest ""
        foreach corridor $corridors {
            lassign $corridor c0 c1
            set gap [expr {max(0, $c0 - $right, $left - $c1)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        set extra [expr {max($extra, 2 * $nearest)}]
    }
    if {$extra < 0} {
        return -1
    }
    return [ord::dbu_to_microns $extra]
}

# Signal nets that cross a row, by name: the driver, the loads beyond the row
# and the longest detour. Nets from the pads, which carry the tree stage's
# delay cells, and untouchable nets are left out.
proc find_detours { } {
    set rows [detour_rows]
    set detours [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {[string match sg13g2_IOPad* [[$driver_inst getMaster] getName]] || [$driver_inst isDoNotTouch]} continue
        lassign [$driver getAvgXY] found x0 y0
        if {!$found} continue

        set far {}
        set longest -1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x1 y1
            if {!$found} continue
            set extra [detour_length $rows $x0 $y0 $x1 $y1]
            if {$extra < 0} continue
            lappend far $iterm
            set longest [expr {max($longest, $extra)}]
        }
        if {$far ne ""} {
            dict set detours [$net getName] [list $driver $far $longest]
        }
    }
    return $detours
}

proc detour_pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins over a slew or capacitance limit, the flow's bound included
proc detour_violations { } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        }
    }
    return $pins
}

# Crossing nets over a limit, at a load beyond the row or at the driver
proc detours_over { detours } {
    set violations [detour_violations]
    set over {}
    dict for {name info} $detours {
        lassign $info driver far
        foreach iterm [list $driver {*}$far] {
            if {[dict exists $violations [detour_pin_name $iterm]]} {
                lappend over $name
                break
            }
        }
    }
    return $over
}

# The flow log's count for a stage
proc report_detours { stage } {
    set detours [find_detours]
    set long 0
    dict for {name info} $detours {
        if {[lindex $info 2] > 0} {
            incr long
        }
    }
    set over [detours_over $detours]
    puts [format "Nets across an SRAM row %s: %d, %d of them with a detour, %d over a slew or capacitance limit" \
        $stage [dict size $detours] $long [llength $over]]
    return $over
}

# Each crossing net over a limit gets a buffer at its driver, which then
# drives the detour, while loads on the driver's side stay on the driver. The
# buffer is sized to the net's load at the slow corner. The legalizer inside
# insert_buffer stopped with a floating-point exception unless the session
# had already run detailed_placement.
proc buffer_detours { } {
    set detours [find_detours]
    set scene [sta::find_scene slow]
    set count 0
    set area 0.0
    foreach name [detours_over $detours] {
        lassign [dict get $detours $name] driver far longest
        set net [sta::find_net $name]
        set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
        if {$load < 0.15} {
            set master sg13g2_buf_2
        } elseif {$load < 0.3} {
            set master sg13g2_buf_4
        } else {
            set master sg13g2_buf_8
        }
        lassign [$driver getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

        set loads 0
        foreach iterm [[$driver getNet] getITerms] {
            incr loads [$iterm isInputSignal]
        }
        # Buffer and net names must differ: with one counter for both, a net
        # and a buffer of one name made sign-off's SPEF read a net's node as
        # the buffer's pin (STA-1652), and 166 nets lost their parasitics
        if {[llength $far] == $loads} {
            set buffer [insert_buffer -net $net -buffer_cell $master -location $location \
                -buffer_name detour_buffer -net_name detour_net]
        } else {
            set pins [lmap iterm $far {get_pins [detour_pin_name $iterm]}]
            set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $master -location $location \
                -buffer_name detour_buffer -net_name detour_net]
        }
        incr count
        set area [expr {$area + [get_property [lindex [get_lib_cells $master] 0] area]}]
        puts [format "Detour buffer %s %s at the driver of %s, %.0f um round an SRAM row, %.0f fF" \
            $master [get_full_name $buffer] $name $longest [expr {$load * 1000.0}]]
    }
    puts [format "Detour buffers: %d, %.0f um2" $count $area]
}

# Nets into the tree stage's delay cells, which are dont_touch. The resizer
# cannot buffer ahead of such a load (RSZ-3006 on pix_d1_core[6] once the
# slew bound applied), and the cells were counted for the delay of these
# nets: a detour buffer on rst_n's net left the pixel side's removal 0.22 ns
# short. Repair and the detour buffers leave them as the tree stage did.
proc delay_cell_nets { } {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch] || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            lappend nets [sta::find_net [$net getName]]
        }
    }
    return [lsort -unique $nets]
}
