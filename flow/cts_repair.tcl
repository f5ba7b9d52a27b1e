# Timing repair after the tree, at both corners

source flow/checks.tcl

# The SDC again, now with the tree built and its clocks propagated
set ::clock_tree_built 1
read_sdc $::env(LAAGER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pixel inputs may change at the pix_clk edge at the pins, while the capture
# registers see that edge about 3 ns later, through the pad, the test clock
# mux and the tree. Hold repair leaves the pads' nets alone, so delay cells
# go right after each pixel pad, enough for the slow corner's hold.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_per_cell 0.55
foreach pad [get_cells {pad_pix_d0_* pad_pix_d1_* pad_pix_fval pad_pix_lval pad_pix_sstart}] {
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set slack [get_property $output slack_min]
    set count [expr {max(0, int(ceil((0.2 - $slack) / $delay_per_cell)))}]
    set pad_output [[$block findInst [get_full_name $pad]] findITerm p2c]
    set net [$pad_output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $pad_output} {
            lappend loads $iterm
        }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set name [$net getName]_hold_$i
        set cell [odb::dbInst_create $block $delay_master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $next
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        set loads [list [$cell findITerm A]]
    }
    puts [format "%s: hold slack %.3f ns, %d delay cells" [get_full_name $pad] $slack $count]
}
detailed_placement
estimate_parasitics -placement

# Setup first, then hold with delay cells, mainly ahead of the SRAM inputs
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_flow_constraints "after the clock tree"
check_supplies cts

# The trunk from the corner pad to the tree's first branch
source flow/clock_trunk.tcl

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end \
        > $::env(REPORTS_DIR)/4_cts_timing_$corner.rpt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/4_cts_timing_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
        >> $::env(REPORTS_DIR)/4_cts_timing_$corner.rpt
}

set ::env(LAAGER_CLOCK_REPORT) $::env(REPORTS_DIR)/4_cts_clock.rpt
source flow/clock_report.tcl
