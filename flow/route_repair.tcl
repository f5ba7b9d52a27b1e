# After global routing: antenna repair, and the checks that must pass before
# detailed routing

source flow/checks.tcl

# Repair on global-route parasitics, with hold bounded as after the tree
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
# The input pads' hold is their delay cells' from the tree stage, since
# repair would buffer a pad's own net (RSZ-3009 in run3)
set_false_path -hold -from [all_inputs -no_clocks]
repair_timing_helper -hold -max_iterations 400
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
