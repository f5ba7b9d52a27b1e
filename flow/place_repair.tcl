# Setup repair at both corners after detailed placement. Hold waits for the
# clock tree.

source flow/checks.tcl
source flow/detour_buffers.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Area for the spare cells: cells on paths with setup slack to spare are
# downsized, since the placed area must stay under 52.5% of the free core
proc placed_area { } {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}
set area_before [placed_area]
repair_timing -recover_power 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
puts [format "Placed area %.0f um2 before and %.0f um2 after the area recovery" $area_before [placed_area]]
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

# Placement estimates run straight across the SRAMs, so the detours wait
# for global routing
report_detours "after placement"
