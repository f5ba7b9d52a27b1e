# Timing and clock reports on the extracted final database, and the die size
# for the seal ring

source flow/checks.tcl

check_flow_constraints "in the final database"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end \
        > $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/6_final_electrical.rpt

set ::env(LAAGER_CLOCK_REPORT) $::env(REPORTS_DIR)/6_final_clock.rpt
source flow/clock_report.tcl

set die [[ord::get_db_block] getDieArea]
set stream [open $::env(RESULTS_DIR)/die_size.txt w]
puts $stream [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $stream
