# ECO on the routed database with sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(LAAGER_SDC)
set_propagated_clock [all_clocks]

# Placement estimates first, then sign-off's own extraction of this database,
# one SPEF per corner. Every net keeps its extracted wires until the repair
# changes it, and a net that the repair makes or changes gets a placement
# estimate. With the SPEF alone those nets had no wire load (EST-0027), and
# route-3's repair put sg13g2_buf_1 on 210 to 270 fF of routed clock-gate
# enable wire, which left setup 0.49 ns worse than before the ECO.
proc eco_read_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        set spef [glob -nocomplain $::env(LAAGER_ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $spef] != 1} {
            utl::error FLW 191 "No single sign-off SPEF for corner $corner in $::env(LAAGER_ECO_PARASITICS)"
        }
        read_spef -corner $corner $spef
    }
}
eco_read_parasitics

proc eco_report { label } {
    foreach corner $::env(CORNERS) {
        puts [format "ECO %s %s: setup %.3f ns (%.2f ns in all), hold %.3f ns (%.2f ns in all)" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

eco_report before
set start [clock seconds]

# Cells and connections as routed
set block [ord::get_db_block]
proc placement { inst } {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc connections { net } {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
array set routed {}
foreach inst [$block getInsts] {
    set routed([$inst getName]) [placement $inst]
}
array set routed_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set routed_pins([$net getName]) [connections $net]
}

remove_fillers
source flow/fastroute.tcl
source flow/grt_capacity.tcl
global_route -start_incremental

source flow/eco_repair.tcl

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists routed($name)]
        && [lindex $routed($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is routed again where its pins changed or one of its cells moved.
# The clock trunk's double-width nets go too, whole: read back from the
# database, the router cut both of them open while it mended its
# neighbours (route-2).
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists routed($name)] || $routed($name) ne [placement $inst]} {
        lappend changed_insts $name
    }
}
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![info exists routed_pins($name)] || $routed_pins($name) ne [connections $net]
        || [$net getNonDefaultRule] ne "NULL"}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$routed([$inst getName]) ne [placement $inst]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed_insts] cells new, resized or moved; $changed_nets nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# The trunk, routed again whole, keeps its guides on TopMetal1 and Metal5
source flow/trunk_guides.tcl
source flow/routing_layers.tcl

# Every round of the router must end clean. DETAILED_ROUTE_ARGS, as in the
# stock route stage, replaces the seed and verbosity.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
    lappend route_args -or_seed $::env(OR_SEED) -verbose 1
}
proc route_eco { } {
    detailed_route {*}$::route_args
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 192 "Detailed routing after the ECO left $violations violations"
    }
}
route_eco

# Rerouted long nets can break the antenna rules again. Route-6's ECO took
# its three rounds (76, 9 and 2 diodes) and ended with one net still over
# the ratio, which only sign-off then reported, so the rounds go on to six
# and the stage stops on a net that is left over.
for {set round 1} {$round <= 6 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_eco
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antenna_nets > 0} {
    utl::error FLW 193 "$antenna_nets nets break an antenna rule after the ECO's antenna repair"
}
if {![design_is_routed]} {
    utl::error FLW 190 "Nets are left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies eco
puts [format "ECO: %d nets routed again, %d s from the first repair to the fill" \
    $changed_nets [expr {[clock seconds] - $start}]]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
