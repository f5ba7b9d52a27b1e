# The flow's data transition bound and the worst data edge

# The bound that the flow's SDC sets once the tree is built, read from there
# so that the value stays in one place
proc flow_data_transition {} {
    set stream [open $::env(LAAGER_SDC)]
    set bounds [regexp -all -inline {\n\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $stream]]
    close $stream
    if {[llength $bounds] != 2} {
        utl::error FLW 198 "No single design-wide set_max_transition in $::env(LAAGER_SDC)"
    }
    return [lindex $bounds 1]
}

# Worst data edge over the given scenes. Clock pins of any of their modes,
# the pads and the bond pads on the pads' own nets are left out.
proc worst_data_slew { scene_names } {
    set pad_side {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        dict set pad_side $inst 1
        set pad [$inst findITerm pad]
        if {$pad eq "NULL" || [$pad getNet] eq "NULL"} continue
        foreach iterm [[$pad getNet] getITerms] {
            dict set pad_side [$iterm getInst] 1
        }
    }
    set pins [get_pins -hierarchical *]
    set clock_pins {}
    set saved [sta::cmd_scene]
    foreach name $scene_names {
        sta::set_cmd_scene $name
        foreach pin $pins {
            if {[sta::is_clock $pin]} {
                dict set clock_pins $pin 1
            }
        }
    }
    sta::set_cmd_scene $saved
    set scenes [lmap name $scene_names {sta::find_scene $name}]
    set worst -1.0
    set worst_pin ""
    foreach pin $pins {
        if {[dict exists $clock_pins $pin] || [dict exists $pad_side [sta::sta_to_db_inst [$pin instance]]]} continue
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
                if {![string is double -strict $slew]} {
                    utl::error FLW 199 "No slew at [get_full_name $pin]: $slew"
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    if {$worst <= 0.0} {
        utl::error FLW 199 "No data slew in scenes \"$scene_names\""
    }
    list $worst $worst_pin
}
