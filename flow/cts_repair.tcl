# Timing repair after the tree, at both corners

source flow/checks.tcl
source flow/detour_buffers.tcl

# The SDC again, now with the tree built and its clocks propagated
set ::clock_tree_built 1
read_sdc $::env(LAAGER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The core clock tree trimmed and the test clock muxes fed, before any hold
# need is measured
source flow/clock_trim.tcl
detailed_placement
estimate_parasitics -placement

# The clock gates' clones share their enable nets, which the tree left
# unbuffered: one nor2_1 drove eleven clones with a 3.8 ns edge in run3.
# This comes before the pads' delay cells, which are counted on the delay
# of the nets ahead of them and which the resizer cannot buffer round.
repair_design_helper
detailed_placement
estimate_parasitics -placement
sta::find_timing -full_update

# Inputs may change at their clock's edge at the pins (early bound 0 ns),
# while the registers see that edge 2 to 4 ns later, through the pad, the
# test clock muxes and the tree. Hold repair leaves the pads' nets alone, so
# delay cells go right after each input pad, enough for the slow corner's
# hold and removal: the pixel port, rst_n, ring_in and the test inputs.
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
# Worst hold or setup slack through a pin at one corner
proc corner_slack { pin path_delay corner } {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $path_delay -scenes $corner -format slack_only -digits 3
    set text [sta::redirect_string_end]
    set slacks [regexp -all -inline {\s-?[0-9]+\.[0-9]+} $text]
    if {$slacks eq ""} {
        return 1e9
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Each cell is about 0.55 ns at slow and 0.23 ns at fast
set ::cell_delay {slow 0.55 fast 0.23}
set ::delay_cells {}

# Cells needed ahead of a pin for hold or removal at both corners
proc hold_cells { pin {margin 0.1} } {
    set count 0
    foreach corner $::env(CORNERS) {
        set slack [corner_slack $pin min $corner]
        set needed [expr {int(ceil(($margin - $slack) / [dict get $::cell_delay $corner]))}]
        set count [expr {max($count, $needed)}]
    }
    return $count
}

# A chain of delay cells between a net and some of its loads
proc add_delay_chain { net loads count } {
    set block [ord::get_db_block]

    # At the first load's pin, not its cell's origin: chains placed at an
    # SRAM's corner lengthened the wiring by 0.9 m and congested global
    # routing (run3b)
    set pin [[lindex $loads 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set name [$net getName]_hold_$i
        while {[$block findInst $name] ne "NULL"} {
            append name _x
        }
        set cell [odb::dbInst_create $block $::delay_master $name]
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
        lappend ::delay_cells $cell
    }
}

# Loads of a net through buffers
proc leaf_loads { net } {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend loads {*}[leaf_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

foreach pad [get_cells -filter "ref_name == sg13g2_IOPadIn" pad_*] {
    if {[get_full_name $pad] in {pad_core_clk pad_pix_clk pad_ring_clk}} continue
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set pad_output [[$block findInst [get_full_name $pad]] findITerm p2c]
    set net [$pad_output getNet]

    # rst_n gets its delay cells pin by pin, enough for removal and no more
    # than function recovery allows, since rst_n has 3.5 ns of input delay.
    # The flow's 30 ns bound on rst_n, there for shift, hides that recovery,
    # so it is lifted while the room is measured, in function mode: with
    # test_mode free the test reset bypass gates also read as function
    # paths into the pixel side, bound by the 8.695 ns crossing, and got no
    # cells, which left shift removal at -1.02 ns. route-2, with cells on the
    # whole net, missed recovery by 1.67 ns, and route-3, with shift's count
    # ahead of the bypass gate that also resets the pixel side's core-reset
    # synchronizer, by 0.81 ns.
    if {[get_full_name $pad] eq "pad_rst_n"} {
        set loads [leaf_loads $net]
        set counts {}
        foreach load $loads {
            lappend counts [hold_cells [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] 0.3]
        }
        unset_path_exceptions -from [get_ports rst_n]
        set_case_analysis 0 [get_ports test_mode]
        sta::find_timing -full_update
        foreach load $loads count $counts {
            set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set room [expr {int(floor(([corner_slack [get_pins $pin] max slow] - 0.5) / [dict get $::cell_delay slow]))}]
            set count [expr {min($count, $room)}]
            if {$count <= 0} continue
            add_delay_chain [$load getNet] [list $load] $count
            puts [format "%s: %d delay cells ahead of %s" [get_full_name $pad] $count $pin]
        }
        unset_case_analysis [get_ports test_mode]
        set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
        continue
    }

    # 0.3 ns of margin, since global-route parasitics took it away: run3c
    # was short on ring_in after its three cells
    set count [hold_cells $output 0.3]

    # The pixel port's setup budget is tight and bounds the count. The other
    # inputs are either static in function or have most of the period.
    if {[string match pad_pix_* [get_full_name $pad]]} {
        set room [expr {int(floor(([corner_slack $output max slow] - 0.5) / [dict get $::cell_delay slow]))}]
        set count [expr {min($count, $room)}]
    }
    if {$count <= 0} continue

    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $pad_output} {
            lappend loads $iterm
        }
    }
    add_delay_chain $net $loads $count
    puts [format "%s: %d delay cells" [get_full_name $pad] $count]
}

# Setup repair would take them out again as needless buffers. They join
# the supplies first, since global_connect passes over dont_touch cells.
global_connect
foreach cell $::delay_cells {
    $cell setDoNotTouch 1
}
estimate_parasitics -placement

# res_clk leaves straight from the pix_clk pad, while the result registers
# see pix_clk through the test clock mux and the tree. A chain of buffers
# ahead of the res_clk pad matches the tree's latency to those registers at
# the slow corner, so that the output budget counts from equal clocks.
proc slow_arrival { pin } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
    return [expr {[$path arrival] * 1e9}]
}
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
sta::find_timing -full_update
set result_clock_pins [get_pins -of_objects [get_cells {u_core.u_res_tx.res_*}] -filter "name == CLK"]
set target 0.0
foreach pin $result_clock_pins {
    set target [expr {max($target, [slow_arrival $pin])}]
}
set forward [[$block findInst pad_res_clk] findITerm c2p]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
lassign [[$block findInst pad_res_clk] getLocation] pad_x pad_y
set core [$block getCoreArea]
set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 10000)}]
set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 10000)}]
set inserted 0
# res_clk stays 0.9 to 1.05 ns ahead of the registers, which the output
# hold at the pins needs after routing (-0.48 ns with equal arrivals in
# route-1, -0.013 ns at fast with a lead of 0.76 ns in route-3), while setup
# keeps about 1 ns (1.26 ns in route-3). Timing is brought up to date in full after each
# buffer: with incremental updates route-1's chain ended level with the
# registers instead of 0.8 ns ahead of them.
while {[slow_arrival pad_res_clk/c2p] < $target - 1.05 && $inserted < 40} {
    set net [$forward getNet]
    set name res_clk_delay_$inserted
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    $forward disconnect
    $forward connect $next
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    incr inserted
    estimate_parasitics -placement
    sta::find_timing -full_update
}
puts [format "res_clk: %d buffers, %.3f ns at the pad against %.3f ns at the result registers" \
    $inserted [slow_arrival pad_res_clk/c2p] $target]
unset_case_analysis [get_ports test_mode]

detailed_placement
estimate_parasitics -placement

# Setup first, then hold with delay cells, mainly ahead of the SRAM inputs
repair_timing_helper -setup
# A few hundred rounds fix all but the paths that need the pads' delay
# cells. Those are left out: repair there would buffer a pad's own net or
# its delay cells' nets, which stopped the flow with RSZ-3009 and ODB-0373.
set_false_path -hold -from [all_inputs -no_clocks]
repair_timing_helper -hold -max_iterations 400
unset_path_exceptions -hold -from [all_inputs -no_clocks]

# SRAM inputs that hold repair left short get delay cells right ahead of the
# pin. Their setup has several nanoseconds to spare, while repair at the
# driver would also delay the driver's other loads (run3 left A_DIN at
# -0.30 ns after 728 hold buffers).
estimate_parasitics -placement
set first_sram_cell [llength $::delay_cells]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] \
             -filter "direction == input"] {
    if {[string match *CLK* [get_property $pin lib_pin_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set count [hold_cells $pin]
    if {$count <= 0} continue
    add_delay_chain [$iterm getNet] [list $iterm] $count
}
global_connect
foreach cell [lrange $::delay_cells $first_sram_cell end] {
    $cell setDoNotTouch 1
}
puts "SRAM input hold: [expr {[llength $::delay_cells] - $first_sram_cell}] delay cells"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_flow_constraints "after the clock tree"
check_supplies cts
report_detours "after the clock tree"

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
