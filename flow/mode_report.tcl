# rst_n removal and slack in sign-off's modes on a stage's database

foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $file
    }
}
set stage $::env(LAAGER_MODE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# One mode with one scene for each mode of signoff/laager.toml at each corner,
# as in the ECO and the final report
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set scenes {}
foreach {mode sdc} {func constraints/laager_func.sdc shift constraints/laager_shift.sdc} {
    foreach corner $::env(CORNERS) {
        set scene ${mode}_$corner
        set_mode $scene
        define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
        sta::set_cmd_scene $scene
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        lappend scenes $scene
    }
}

# Parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_* $stage]} {
    if {![grt::have_routes]} {
        utl::error FLW 250 "No global routes in $stage.odb"
    }
    source flow/layer_rc.tcl
    foreach scene $scenes {
        fitted_layer_rc $scene [lindex [split $scene _] end]
    }
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Worst path of a kind from rst_n, or none
proc reset_path { scene path_delay } {
    set pins [get_pins -quiet */RESET_B]
    set paths [find_timing_paths -from [get_ports rst_n] -to $pins -path_delay $path_delay \
        -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(REPORTS_DIR)/${stage}_modes.rpt w]
puts $report "Sign-off's modes on $stage.odb, $parasitics"
puts $report [format "%-6s %-5s %9s %9s %9s %9s  %s" mode corner "setup ns" "hold ns" "recovery" "removal" "worst removal endpoint"]
set misses {}
foreach scene $scenes {
    lassign [split $scene _] mode corner
    set recovery [reset_path $scene max]
    set removal [reset_path $scene min]
    if {$recovery eq "" || $removal eq ""} {
        utl::error FLW 251 "No rst_n recovery or removal path in $scene"
    }
    set line [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f  %s" $mode $corner \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
        [lindex $recovery 0] [lindex $removal 0] [lindex $removal 1]]
    puts $report $line
    puts "Modes $stage: $line"
    if {[lindex $removal 0] < 0.0} {
        lappend misses "$mode at $corner [format %.3f [lindex $removal 0]] ns"
    }
}
if {$misses ne ""} {
    puts $report "rst_n removal: missed in [join $misses {, }]"
    close $report
    utl::error FLW 252 "rst_n removal missed after $stage: [join $misses {, }]"
}
puts $report "rst_n removal: met in every mode and corner"
close $report
