# ECO 1: FUSION.REJECT and CHIP_ID 0x51D1 on release 1.0's routed database.
# Each changed register keeps its old next-state logic, and a few gates
# placed by name turn it into the new one. equiv proves the result against
# the resynthesized 1.1 RTL.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(LAAGER_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction of the start, placement estimates for new nets
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(LAAGER_ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 191 "No single sign-off SPEF for corner $corner in $::env(LAAGER_ECO_PARASITICS)"
    }
    read_spef -corner $corner $spef
}

proc eco_report { label } {
    foreach corner $::env(CORNERS) {
        puts [format "ECO1 %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
}
eco_report before

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Cells and connections of the start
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
array set start_place {}
array set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_place($name) [placement $inst]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base] && [$inst findITerm CLK] ne "NULL"} {
        set registers($base) $inst
    }
}
array set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set start_pins([$net getName]) [connections $net]
}

# Fillers go and come back around the new cells
remove_fillers
source flow/fastroute.tcl
source flow/grt_capacity.tcl
global_route -start_incremental

# Registers by their RTL name, as synthesis wrote it
proc register { name } {
    set key [string map {[ \\[ ] \\]} $name]
    if {![info exists ::registers($key)]} {
        utl::error FLW 201 "ECO1: no register $name in the start database"
    }
    return $::registers($key)
}
proc pin_net { inst pin } {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 202 "ECO1: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}
proc q { name } { pin_net [register $name] Q }
proc loads { net } { expr {[llength [$net getITerms]] - 1} }

set new_cells {}
proc cell { name master args } {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 203 "ECO1: no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 204 "ECO1: $master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    return $inst
}
proc net { name } {
    set name [string map {[ _ ] _} $name]
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 205 "ECO1: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

# The D pin of a register moves to a new net, and the old next state is
# returned for the patch gate to take
set released_nets {}
proc next_state { name } {
    set inst [register $name]
    set old [pin_net $inst D]
    lappend ::released_nets $old
    set new [net "eco1.$name.next"]
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect $new
    list $old $new
}

# A new flip-flop takes clock and reset from a register of its own domain
# whose nets have room under the fanout limit of 8, and follows that
# register in its scan chain. The register after it must be a flip-flop of
# the same run, not a lockup latch or the chain's output mux.
set stitched {}
proc flop { name q_name likes } {
    set like ""
    foreach like_name $likes {
        set candidate [register $like_name]
        if {[loads [pin_net $candidate CLK]] >= 8 || [loads [pin_net $candidate RESET_B]] >= 8} continue
        set reset_driver [[pin_net $candidate RESET_B] getFirstOutput]
        if {$reset_driver eq "NULL" || [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} continue
        set next {}
        foreach iterm [[pin_net $candidate Q] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $iterm
            }
        }
        if {[llength $next] == 1} {
            set like $candidate
            break
        }
    }
    if {$like eq ""} {
        utl::error FLW 206 "ECO1: no register among [llength $likes] of the domain of $name has room for it"
    }
    set chain_net [pin_net $like Q]
    set enable [scan_enable_near $like]
    set q_net [net $q_name]
    set inst [cell "$name\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 \
        CLK [pin_net $like CLK] RESET_B [pin_net $like RESET_B] SCE $enable SCD $chain_net Q $q_net]
    [lindex $next 0] disconnect
    [lindex $next 0] connect $q_net
    lappend ::stitched [list [string map {\\ {}} [$like getName]] "$name\$_DFFE_PN0P_"]
    set ::registers($name) $inst
    lassign [$like getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Registers of one domain, nearest to the first of them first
proc near { names patterns } {
    lassign [[register [lindex $names 0]] getLocation] x0 y0
    set found {}
    foreach key [array names ::registers] {
        set plain [string map {\\ {}} $key]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                lassign [$::registers($key) getLocation] x y
                lappend found [list [expr {abs($x - $x0) + abs($y - $y0)}] $plain]
                break
            }
        }
    }
    concat $names [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Every SCE pin hangs on the scan enable's buffer tree: take the nearest
# branch that has room
proc scan_enable_near { like } {
    lassign [$like getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [loads [$iterm getNet]] >= 8} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$iterm getNet]
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > 200000} {
        utl::error FLW 207 "ECO1: no scan enable branch with room within 200 um of [$like getName]"
    }
    return $best
}

# Ring side
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [q "u_core.u_ring_if.register_address\[$bit\]"]
}
set write [q u_core.u_ring_if.register_write]
set write_bit0 [q "u_core.u_ring_if.register_write_data\[0\]"]
set request [q u_core.u_regs.write_request]
set acknowledge_seen [q u_core.u_regs.u_write_acknowledge_sync.data_out]

set reject_ring [flop u_core.u_regs.fusion_reject u_core.u_regs.fusion_reject \
    [near u_core.u_regs.write_request {u_core.u_regs.agree_tolerance* u_core.u_regs.min_modulation*
        u_core.u_regs.sat_level* u_core.u_regs.command* u_core.u_regs.status_copy* u_core.u_ring_if.*}]]

cell eco1_address_high sg13g2_nor4_1 A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] \
    D [lindex $address 6] Y [set high_zero [net eco1.address_high_zero]]
cell eco1_address_6_upper sg13g2_and3_1 A [lindex $address 1] B [lindex $address 2] C $high_zero \
    X [set upper_6 [net eco1.address_6_upper]]
cell eco1_address_6 sg13g2_nor2b_1 A [lindex $address 0] B_N $upper_6 Y [set address_6 [net eco1.address_6]]
cell eco1_address_0_low sg13g2_nor3_1 A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
    Y [set low_zero [net eco1.address_0_low_zero]]
cell eco1_address_0 sg13g2_and2_1 A $low_zero B $high_zero X [set address_0 [net eco1.address_0]]

cell eco1_busy sg13g2_xor2_1 A $request B $acknowledge_seen X [set busy [net eco1.write_busy]]
cell eco1_idle sg13g2_xnor2_1 A $request B $acknowledge_seen Y [set idle [net eco1.write_idle]]
cell eco1_accept_6 sg13g2_and3_1 A $write B $address_6 C $idle X [set accept_6 [net eco1.write_accepted_6]]
cell eco1_overrun_6 sg13g2_and3_1 A $write B $address_6 C $busy X [set overrun_6 [net eco1.overrun_6]]

cell eco1_reject_write sg13g2_mux2_1 A0 [pin_net $reject_ring Q] A1 $write_bit0 S $accept_6 \
    X [set reject_next [net eco1.fusion_reject.next]]
[$reject_ring findITerm D] connect $reject_next

lassign [next_state u_core.u_regs.write_request] old new
cell eco1_write_request sg13g2_xor2_1 A $old B $accept_6 X $new

for {set bit 0} {$bit < 4} {incr bit} {
    lassign [next_state "u_core.u_regs.command\[$bit\]"] old new
    cell "eco1_command_$bit" sg13g2_nor2b_1 A $accept_6 B_N $old Y $new
}

lassign [next_state u_core.u_regs.ring_overrun] old new
cell eco1_ring_overrun sg13g2_or2_1 A $old B $overrun_6 X $new

# Read data bit 0: CHIP_ID and FUSION.REJECT, loaded at data position 13
set position {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend position [q "u_core.u_ring_if.position\[$bit\]"]
}
cell eco1_load_ones sg13g2_and4_1 A [q u_core.u_ring_if.receiving] B [lindex $position 0] \
    C [lindex $position 2] D [lindex $position 3] X [set load_ones [net eco1.read_load_ones]]
cell eco1_load_zeros sg13g2_nor2_1 A [lindex $position 1] B [lindex $position 4] \
    Y [set load_zeros [net eco1.read_load_zeros]]
cell eco1_load sg13g2_and2_1 A $load_ones B $load_zeros X [set load [net eco1.read_load]]
cell eco1_read_bit0 sg13g2_a21o_1 A1 $address_6 A2 [pin_net $reject_ring Q] B1 $address_0 \
    X [set read_bit0 [net eco1.read_data_bit0]]
lassign [next_state "u_core.u_ring_if.read_shift\[0\]"] old new
cell eco1_read_shift_0 sg13g2_a21o_1 A1 $load A2 $read_bit0 B1 $old X $new

# Core copy, taken when a write arrives, beside the other parameters
set reject_core [flop u_core.u_regs.cfg_fusion_reject u_core.cfg_fusion_reject \
    [near "u_core.u_regs.cfg_agree_tolerance\[0\]" {u_core.u_regs.cfg_* u_core.u_regs.cmd_* u_core.u_regs.clear_errors
        u_core.u_regs.errors* u_core.u_regs.status_request u_core.u_regs.status_snapshot* u_core.u_regs.*_count*}]]
cell eco1_write_arrived sg13g2_xor2_1 A [q u_core.u_regs.u_write_request_sync.data_out] \
    B [q u_core.u_regs.write_acknowledge] X [set arrived [net eco1.write_arrived]]
cell eco1_reject_core sg13g2_mux2_1 A0 [pin_net $reject_core Q] A1 [pin_net $reject_ring Q] S $arrived \
    X [set core_next [net eco1.cfg_fusion_reject.next]]
[$reject_core findITerm D] connect $core_next

# The sequencer's and the lanes' copies load with AGREE_TOLERANCE, through a
# mux whose A0 takes the new value
proc load_select { name source } {
    set driver [[pin_net [register $name] D] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 208 "ECO1: $name is not loaded through a sg13g2_mux2"
    }
    set mux [$driver getInst]
    if {[[pin_net $mux A0] getName] ne [[q $source] getName]} {
        utl::error FLW 209 "ECO1: the mux of $name does not take $source on A0"
    }
    pin_net $mux S
}

set reject_sequencer [flop u_core.u_frame_seq.fusion_reject u_core.fusion_reject \
    [near "u_core.u_frame_seq.agree_tolerance\[0\]" {u_core.u_frame_seq.agree_tolerance* u_core.u_frame_seq.min_modulation*
        u_core.u_frame_seq.sat_level*}]]
cell eco1_reject_sequencer sg13g2_mux2_1 A0 [pin_net $reject_core Q] A1 [pin_net $reject_sequencer Q] \
    S [load_select "u_core.u_frame_seq.agree_tolerance\[0\]" "u_core.u_regs.cfg_agree_tolerance\[0\]"] X [set sequencer_next [net eco1.fusion_reject.sequencer_next]]
[$reject_sequencer findITerm D] connect $sequencer_next

set reject_lane [flop u_core.g_two_lanes.u_dec_lane0.lane_fusion_reject u_core.g_two_lanes.u_dec_lane0.lane_fusion_reject \
    [near "u_core.g_two_lanes.u_dec_lane0.lane_agree_tolerance\[0\]" {u_core.g_two_lanes.u_dec_lane*.lane_*}]]
cell eco1_reject_lane sg13g2_mux2_1 A0 [pin_net $reject_sequencer Q] A1 [pin_net $reject_lane Q] \
    S [load_select "u_core.g_two_lanes.u_dec_lane0.lane_agree_tolerance\[0\]" "u_core.u_frame_seq.agree_tolerance\[0\]"] X [set lane_next [net eco1.lane_fusion_reject.next]]
[$reject_lane findITerm D] connect $lane_next

# Fusion: a pair of valid projectors that did not average (source 3) is
# rejected. Three copies of the kill gate keep each net at six loads.
foreach lane {0 1} {
    set prefix "u_core.g_two_lanes.u_dec_lane$lane"
    set source_16 [pin_net [register "$prefix.result\[16\]"] D]
    set source_17 [pin_net [register "$prefix.result\[17\]"] D]
    cell "eco1_lane${lane}_averaged_n" sg13g2_nand2_1 A $source_16 B $source_17 \
        Y [set not_averaged [net "eco1.lane$lane.not_averaged"]]
    set kills {}
    for {set copy 0} {$copy < 3} {incr copy} {
        cell "eco1_lane${lane}_kill_$copy" sg13g2_and4_1 A [pin_net $reject_lane Q] B [q "$prefix.valid_a"] \
            C [q "$prefix.valid_b"] D $not_averaged X [set kill [net "eco1.lane$lane.kill_$copy"]]
        lappend kills $kill
    }
    for {set bit 0} {$bit < 18} {incr bit} {
        lassign [next_state "$prefix.result\[$bit\]"] old new
        cell "eco1_lane${lane}_result_$bit" sg13g2_nor2b_1 A [lindex $kills [expr {$bit / 6}]] B_N $old Y $new
    }
}

puts "ECO1: [llength $new_cells] cells added"

# Logic that drives nothing once its register has left it goes, back to
# the registers. Here every old next state still feeds its patch gate.
proc sinks { net } {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set swept 0
set pending $released_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[sinks $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
}
puts "ECO1: $swept cells swept"

# New cells start at the middle of what they connect to
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        utl::error FLW 210 "ECO1: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}
global_connect

# Only new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_place([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_place($name)] && $start_place($name) ne [placement $inst]} {
        utl::error FLW 211 "ECO1: start cell $name moved"
    }
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [glob $::env(LAAGER_ECO_PARASITICS)/${corner}_*.spef]
}
eco_report placed
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# Signals stay on Metal1 to Metal5, and TopMetal1 carries the grid and the
# clock trunk only. TopMetal1 is open along the trunk's corridor, and
# release 1.0's router laid u_core.bank_address[5] there for 580 um (run
# eco1-3). While the ECO routes, TopMetal1 is closed over the core but for
# the trunk's own columns, and such nets are routed again with the rest.
# Closed after the first detailed routing of the session, the router kept
# its old view and put the net back (run eco1-4).
set top_layer [$tech findLayer TopMetal1]
proc points_on { net layer } {
    set wire [$net getWire]
    set points {}
    if {$wire eq "NULL"} {
        return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && [$decoder getLayer] eq $layer} {
            lappend points [$decoder getPoint]
        }
    }
    return $points
}
proc signals_on { layer } {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [points_on $net $layer]] > 0} {
            lappend found $net
        }
    }
    return $found
}
set stray [signals_on $top_layer]
puts "ECO1: [llength $stray] signal nets on TopMetal1: [lmap net $stray { $net getName }]"
set columns {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach point [points_on $net $top_layer] {
        lappend columns [lindex $point 0]
    }
}
set columns [lsort -integer -unique $columns]
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set closed {}
set left [$core xMin]
foreach column [concat $columns [expr {[$core xMax] + $margin}]] {
    set right [expr {min($column - $margin, [$core xMax])}]
    if {$right > $left} {
        lappend closed [odb::dbObstruction_create $block $top_layer $left [$core yMin] $right [$core yMax]]
    }
    set left [expr {$column + $margin}]
}
puts "ECO1: TopMetal1 closed over the core but for [llength $columns] trunk columns"

# Nets whose pins changed are routed again. The clock trunk's double-width
# nets go too, whole, as in release 1.0's own ECO: the router cuts them open
# when it mends their neighbours (runs route-2 and eco1-1).
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [connections $net]
        && [$net getNonDefaultRule] eq "NULL" && $net ni $stray} continue
    lappend changed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO1: [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
global_connect

source flow/trunk_guides.tcl
source flow/routing_layers.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
    lappend route_args -or_seed $::env(OR_SEED) -verbose 1
}
proc route_eco { } {
    detailed_route {*}$::route_args
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 212 "Detailed routing after ECO1 left $violations violations"
    }
}
route_eco

for {set round 1} {$round <= 6 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_eco
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
if {$antenna_nets > 0} {
    utl::error FLW 213 "$antenna_nets nets break an antenna rule after ECO1's antenna repair"
}
if {![design_is_routed]} {
    utl::error FLW 214 "Nets are left unrouted after ECO1"
}
foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}
set stray [signals_on $top_layer]
if {[llength $stray] > 0} {
    utl::error FLW 216 "ECO1: signal nets still on TopMetal1: [lmap net $stray { $net getName }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies eco1

# Scan chains with the new registers, for the scan flush
set order_in [open $::env(LAAGER_ECO1_START_REPORTS)/scan_chain_order.txt]
set order_out [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
array set after {}
foreach pair $stitched {
    set after([lindex $pair 0]) [lindex $pair 1]
}
array set length {}
while {[gets $order_in line] >= 0} {
    lassign $line chain name
    puts $order_out $line
    incr length($chain)
    if {[info exists after($name)]} {
        puts $order_out "$chain $after($name)"
        incr length($chain)
        puts "ECO1: $after($name) follows $name in scan chain $chain"
        unset after($name)
    }
}
close $order_in
close $order_out
if {[array size after] > 0} {
    utl::error FLW 215 "ECO1: [array names after] not found in the start's scan chains"
}
set chains_in [open $::env(LAAGER_ECO1_START_REPORTS)/scan_chains.txt]
set chains_out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chains_out [gets $chains_in]
while {[gets $chains_in line] >= 0} {
    regexp {^(\d+)\s+(\d+)(.*)$} $line -> chain old rest
    set lockups [expr {[lindex $rest 2]}]
    puts $chains_out [format "%-5d %6d%s" $chain [expr {$length($chain) - $lockups}] $rest]
}
close $chains_in
close $chains_out

puts "ECO1: [llength $new_cells] cells added, [llength $changed_nets] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
