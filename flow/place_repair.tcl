# Setup repair at both corners after detailed placement. Hold waits for the
# clock tree.

source flow/checks.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair buffers join the supply nets
global_connect

check_flow_constraints "after placement"
check_supplies placement

# Timing at both corners, ideal clocks
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end \
        > $::env(REPORTS_DIR)/3_place_timing_$corner.rpt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/3_place_timing_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/3_place_electrical.rpt
