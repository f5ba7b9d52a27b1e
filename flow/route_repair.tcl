# After global routing: buffers on the nets across the SRAM rows, repair,
# antenna repair, and the checks that must pass before detailed routing

source flow/checks.tcl
source flow/detour_buffers.tcl

# Routing layers' RC as sign-off extracts it
source flow/layer_rc.tcl
foreach corner {slow fast} {
    fitted_layer_rc $corner $corner
}
estimate_parasitics -global_routing
report_detours "after global routing"

# Detours first, since repair_design would buffer them along a straight tree
# across the SRAM. The first legalization only prepares insert_buffer. Nets
# into the delay cells are held out of every repair but hold repair.
set held [delay_cell_nets]
if {$held ne ""} {
    set_dont_touch $held
}
global_route -start_incremental
detailed_placement
buffer_detours
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_detours.rpt

# Repair on global-route parasitics, with hold bounded as after the tree
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# rst_n in function mode, where it crosses to the pixel and ring sides under
# the 8.695 ns bound, which the flow's 30 ns bound for shift hides. The gate
# after the delay cells drove four reset pins of the pixel side with a
# 0.98 ns edge and left them 0.05 ns short at slow. The buffers between the
# pad and the delay cells keep their size, since a faster rst_n net takes
# its removal margin in shift.
proc pad_buffers { net } {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isDoNotTouch]
            || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend buffers $inst {*}[pad_buffers [[$inst findITerm X] getNet]]
    }
    return $buffers
}
set rst_n_buffers [pad_buffers [[[[ord::get_db_block] findInst pad_rst_n] findITerm p2c] getNet]]
foreach inst $rst_n_buffers {
    $inst setDoNotTouch 1
}
unset_path_exceptions -from [get_ports rst_n]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
unset_case_analysis [get_ports test_mode]
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
foreach inst $rst_n_buffers {
    $inst setDoNotTouch 0
}
if {$held ne ""} {
    unset_dont_touch $held
}

# The input pads' hold is their delay cells' from the tree stage, since
# repair would buffer a pad's own net (RSZ-3009 in run3)
set_false_path -hold -from [all_inputs -no_clocks]
# Hold repair stopped with RSZ-3009 where a net's only load was one of the
# tree stage's delay cells ahead of an SRAM, which are dont_touch so that
# setup repair keeps them. They are released while hold repair, which
# removes nothing, runs.
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
        $inst setDoNotTouch 0
        lappend delay_cells $inst
    }
}
repair_timing_helper -hold -max_iterations 400
foreach inst $delay_cells {
    $inst setDoNotTouch 1
}
unset_path_exceptions -hold -from [all_inputs -no_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Margin of 30% below the technology LEF's ratios
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
check_flow_constraints "after global routing"
report_detours "after repair"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end \
        > $::env(REPORTS_DIR)/5_grt_timing_$corner.rpt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/5_grt_timing_$corner.rpt
}
set ::env(LAAGER_CLOCK_REPORT) $::env(REPORTS_DIR)/5_grt_clock.rpt
source flow/clock_report.tcl

# Detailed routing takes hours where setup is far from met, and repair after
# it is slow, so the flow stops here instead. A few outlier paths don't
# stop it: the total may be ten times the limit. In route-2 a single read
# path of the result buffer, behind a net that detours round an SRAM, had
# -1.47 ns with -2.56 ns in all.
set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
if {$setup_slack < -$::env(LAAGER_ROUTE_SETUP_LIMIT)
    && $setup_total < -10.0 * $::env(LAAGER_ROUTE_SETUP_LIMIT)} {
    utl::error FLW 170 [format "Setup slack %.3f ns (%.2f ns in all) after global routing is beyond the %s ns allowed for detailed routing" \
        $setup_slack $setup_total $::env(LAAGER_ROUTE_SETUP_LIMIT)]
}
puts [format "Setup after global routing: %.3f ns worst, %.2f ns in all" $setup_slack $setup_total]

# The trunk's guides on TopMetal1 and Metal5, once nothing reroutes it
source flow/trunk_guides.tcl
