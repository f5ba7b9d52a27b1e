# Timing and clock reports on the extracted final database, and the die size
# for the seal ring

# Slack as sign-off measures it, in a session of its own that the stock step
# starts below. The flow's own SDC leaves test_mode free, so core_clk reaches
# the pixel side through the test clock mux at the functional period, and its
# figures are not sign-off's (route-7: -0.215 ns of setup at slow on
# u_core.u_res_fifo.read_data[33], a path that exists only in shift at 40 ns).
# Each mode of signoff/laager.toml at each corner is a mode of its own with
# one scene here. With both corners in one mode, res_clk, generated on its
# output port, took the slow corner's latency at fast as well. The stock
# session can't take these modes, since the first set_mode there drops the
# constraints of the stock scenes.
if {[info exists ::env(LAAGER_FINAL_TIMING)]} {
    foreach corner $::env(CORNERS) {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $file
        }
    }
    read_db $::env(RESULTS_DIR)/6_final.odb

    set ::clock_tree_built 1
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set scenes {}
    foreach {mode sdc} {func constraints/laager_func.sdc shift constraints/laager_shift.sdc} {
        foreach corner $::env(CORNERS) {
            set scene ${mode}_$corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
            # read_sdc -mode does not switch to a mode that has a scene already
            sta::set_cmd_scene $scene
            read_sdc $sdc
            set_propagated_clock [all_clocks]
            read_spef -corner $scene $::env(RESULTS_DIR)/6_final_$corner.spef
            lappend scenes $scene
        }
    }

    set summary [open $::env(REPORTS_DIR)/6_final_slack.rpt w]
    puts $summary [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup ns" "tns ns" "hold ns" "tns ns"]
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        set line [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $summary $line
        puts "Final slack: $line"

        set report $::env(REPORTS_DIR)/6_final_timing_$scene.rpt
        report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end > $report
        report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {slew cap fanout} >> $report
        report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {slew cap fanout} >> $report
    }

    # Data transitions against the flow's bound after the tree
    source flow/data_transition.tcl
    lassign [worst_data_slew [lsearch -all -inline $scenes *_slow]] slew pin
    set figures [format "at slow: worst %.3f ns at %s, bound %.3f ns" $slew $pin [flow_data_transition]]
    puts $summary "Data transition $figures"
    puts "Final data transition $figures"
    close $summary

    sta::set_cmd_scene [lindex $scenes 0]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORTS_DIR)/6_final_electrical.rpt
    exit
}

source flow/checks.tcl

check_flow_constraints "in the final database"

set ::env(LAAGER_CLOCK_REPORT) $::env(REPORTS_DIR)/6_final_clock.rpt
source flow/clock_report.tcl

set die [[ord::get_db_block] getDieArea]
set stream [open $::env(RESULTS_DIR)/die_size.txt w]
puts $stream [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $stream

# Sign-off extracts with the same rules as the stock step above and takes
# that as typical, with 12% more wire capacitance at slow and 12% less at
# fast. Scaled copies of 6_final.spef give the same parasitics.
set typical_spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $typical_spef]} {
    utl::error FLW 196 "No extraction of the final database ($typical_spef)"
}
set wire_scale {slow 1.12 fast 0.88}
foreach corner $::env(CORNERS) {
    if {![dict exists $wire_scale $corner]} {
        utl::error FLW 197 "No wire capacitance scale for corner $corner"
    }
    set input [open $typical_spef]
    set output [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $output "*C_UNIT [dict get $wire_scale $corner] PF"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
}

set ::env(LAAGER_FINAL_TIMING) 1
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/final_report.tcl >@ stdout 2>@ stderr
unset ::env(LAAGER_FINAL_TIMING)
