# ECO on the routed database with sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source flow/checks.tcl
source_env_var_if_exists PLATFORM_TCL

# Timing as sign-off binds it. Each mode of signoff/laager.toml at each
# corner of the flow is a mode of its own with one scene. On the flow's SDC,
# whose test_mode is free, core_clk reaches the pixel side through the test
# clock mux at the functional period, and release 1.0's ECO reported -0.259 ns
# on u_core.u_res_fifo.read_data[17], a path that exists only in shift at
# 40 ns. With both corners in one mode, res_clk, generated on its output port,
# took the slow corner's latency at fast as well (-2.96 ns of output hold on
# route-7's final database, which sign-off met by 0.046 ns).
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $file
    }
}
read_db $::env(RESULTS_DIR)/$::env(LAAGER_ECO_DB).odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set ::eco_scenes {}
foreach {mode sdc} {func constraints/laager_func.sdc shift constraints/laager_shift.sdc} {
    foreach corner $::env(CORNERS) {
        set scene ${mode}_$corner
        set_mode $scene
        define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
        # read_sdc -mode does not switch to a mode that has a scene already
        sta::set_cmd_scene $scene
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        lappend ::eco_scenes $scene
    }
}

# SDC commands of the ECO go to every mode
proc eco_each_mode { script } {
    foreach scene $::eco_scenes {
        sta::set_cmd_scene $scene
        uplevel 1 $script
    }
}

# Data transitions get the bound that the flow's SDC sets once the tree is
# built, since the modes' own files do not carry it
source flow/data_transition.tcl
set data_transition [flow_data_transition]
eco_each_mode {
    set_max_transition $data_transition [current_design]
}

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Placement estimates first, then sign-off's own extraction of this database,
# one SPEF per corner. Every net keeps its extracted wires until the repair
# changes it, and a net that the repair makes or changes gets a placement
# estimate. With the SPEF alone those nets had no wire load (EST-0027), and
# route-3's repair put sg13g2_buf_1 on 210 to 270 fF of routed clock-gate
# enable wire, which left setup 0.49 ns worse than before the ECO.
proc eco_read_parasitics {} {
    estimate_parasitics -placement
    foreach scene $::eco_scenes {
        set corner [lindex [split $scene _] end]
        set spef [glob -nocomplain $::env(LAAGER_ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $spef] != 1} {
            utl::error FLW 191 "No single sign-off SPEF for corner $corner in $::env(LAAGER_ECO_PARASITICS)"
        }
        read_spef -corner $scene $spef
    }
}
eco_read_parasitics

proc eco_report { label } {
    foreach scene $::eco_scenes {
        puts [format "ECO %s %s: setup %.3f ns (%.2f ns in all), hold %.3f ns (%.2f ns in all)" $label \
            [string map {_ " "} $scene] \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    lassign [worst_data_slew [lsearch -all -inline $::eco_scenes *_slow]] slew pin
    puts [format "ECO %s data transition at slow: worst %.3f ns at %s, bound %.3f ns" \
        $label $slew $pin $::data_transition]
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

# Signal nets on TopMetal1, which only the clock trunk may use
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
proc on_layer { net layer } {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
            && [$decoder getLayer] eq $layer} {
            return 1
        }
        if {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getTopLayer] eq $layer} {
            return 1
        }
        if {$opcode == $odb::dbWireDecoder_VIA && [[$decoder getVia] getTopLayer] eq $layer} {
            return 1
        }
    }
    return 0
}
proc signals_on { layer } {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[on_layer $net $layer]} {
            lappend found [$net getName]
        }
    }
    return $found
}
set stray [signals_on $top_layer]
puts "ECO: [llength $stray] signal nets on TopMetal1 as routed: $stray"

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

# A net is routed again where its pins changed or one of its cells moved,
# and so is a signal net on TopMetal1. The clock trunk's double-width nets
# go too, whole: read back from the database, the router cut both of them
# open while it mended its neighbours (route-2).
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
        || [$net getNonDefaultRule] ne "NULL" || $name in $stray}]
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

# The trunk, routed again whole, keeps its guides on TopMetal1 and Metal5,
# and TopMetal1 is closed again but along them. The closure must stand
# before the session's first detailed route: set after it, the router kept
# its old view and put release 1.0's stray net back (eco1-4).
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
set stray [signals_on $top_layer]
if {[llength $stray] > 0} {
    utl::error FLW 194 "Signal nets on TopMetal1 after the ECO: $stray"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies eco
puts [format "ECO: %d nets routed again, %d s from the first repair to the fill" \
    $changed_nets [expr {[clock seconds] - $start}]]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
