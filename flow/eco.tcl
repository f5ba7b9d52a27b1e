# Repair on the routed database with extracted parasitics, as an ECO stage
# between detailed routing and the final stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(LAAGER_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
proc read_extracted { stem } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    file delete $::env(DESIGN_NAME).totCap
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
    }
}

proc eco_report { label } {
    puts "ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_extracted 5_4_eco_before
eco_report "before"

# Instances as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
    set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/fastroute.tcl
global_route -start_incremental

# Slew and capacitance with the flow's margins, then setup and hold at both
# corners, on the extracted wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 200

# Only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
    if {[info exists routed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $routed([$inst getName]) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire goes, and the router starts again from the global
# routes. On route-1's wires read back from the database, an incremental
# detailed route stopped on DRT-1010 at SRAM pins, and with those nets
# cleared it began with 486,510 shorts and spacing faults, most of them on
# shapes outside the rows.
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists routed($name)]
        || $routed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed_insts
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: $changed_insts cells new, resized or moved; wires of $cleared nets cleared"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 190 "Nets are left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted 5_4_eco_after
eco_report "after"
check_supplies eco

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
