# Trim of the core clock tree after the tree builder, ahead of timing repair.
#
# Every core clock sink sits the same number of stages below the trunk, but
# the wires of the distribution differ in length and the clock gates are
# slower than the node buffers. Nodes whose registers see the clock early get
# one small buffer ahead of them per round, up to the latest node's mean
# arrival. The test clock muxes then take core_clk from the distribution net
# whose arrival best matches that target in test mode.

set block [ord::get_db_block]
set ::trim_master [[ord::get_db] findMaster sg13g2_buf_1]

proc trim_arrival { iterm } {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

# Sinks below a pin, through buffers and clock gates
proc trim_sinks { iterm } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
    } elseif {[string match sg13g2_mux2_* $master] && $::trim_through_muxes} {
        set output [$inst findITerm X]
    } else {
        return [list $iterm]
    }
    # The tree builder's dummy loads drive nothing
    if {[$output getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[trim_sinks $load]
        }
    }
    return $sinks
}

proc trim_mean { sinks } {
    set total 0.0
    set count 0
    foreach sink $sinks {
        set arrival [trim_arrival $sink]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# A node is a load of a first-level distribution buffer: a clock gate or an
# ungated node buffer
proc trim_nodes {} {
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tree_1_* [$inst getName]]} continue
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend nodes $load
            }
        }
    }
    return $nodes
}

proc trim_buffer { iterm name } {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $::trim_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    $iterm disconnect
    $iterm connect $next
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
}

# Latest node mean at or below a distribution pin
proc trim_latest { iterm node_mean } {
    if {[dict exists $node_mean $iterm]} {
        return [dict get $node_mean $iterm]
    }
    set inst [$iterm getInst]
    if {![regexp {^clock_(tree|trim|pix_tree)_} [$inst getName]]} {
        return ""
    }
    set latest ""
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set mean [trim_latest $load $node_mean]
        if {$mean ne "" && ($latest eq "" || $mean > $latest)} {
            set latest $mean
        }
    }
    return $latest
}

set ::trim_root [$block findInst clock_trunk_4]
set ::trim_through_muxes 0
set_case_analysis 0 [get_ports test_mode]
set node_sinks [dict create]
foreach node [trim_nodes] {
    dict set node_sinks $node [trim_sinks $node]
}

# The target is the latest node's mean arrival at slow in function mode
proc trim_node_means { node_sinks } {
    estimate_parasitics -placement
    sta::find_timing -full_update
    set means {}
    dict for {node sinks} $node_sinks {
        set mean [trim_mean $sinks]
        if {$mean ne ""} {
            lappend means [list $node $mean]
        }
    }
    return $means
}
set means [trim_node_means $node_sinks]
set target [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]
set window 0.25
set step 0.06

# The pix_clk tree is trimmed the same way against its own latest node. Its
# east branch to res_fifo and res_tx came up to 0.7 ns after its west branch,
# which in test mode widened the core clock's skew (run3).
set pix_nodes [dict create]
foreach inst [$block getInsts] {
    if {![string match clock_pix_tree_1_* [$inst getName]]} continue
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            dict set pix_nodes $load [trim_sinks $load]
        }
    }
}
set pix_target [tcl::mathfunc::max {*}[lmap item [trim_node_means $pix_nodes] {lindex $item 1}]]
set pix_count 0
for {set round 1} {$round <= 8} {incr round} {
    set node_mean [dict create]
    foreach item [trim_node_means $pix_nodes] {
        dict set node_mean [lindex $item 0] [lindex $item 1]
    }
    set inserted 0
    set pending [list [[[$block findInst clock_pix_root] findITerm X] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set latest [trim_latest $load $node_mean]
            if {$latest eq ""} continue
            if {$latest < $pix_target - $window - $step} {
                trim_buffer $load clock_trim_pix_${round}_$pix_count
                incr pix_count
                incr inserted
            } elseif {![dict exists $node_mean $load]} {
                lappend pending [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    puts [format "Clock trim pix_clk round %d: target %.3f ns, %d buffers" $round $pix_target $inserted]
    if {$inserted == 0} break
}

# Test clock muxes: core_clk from the trunk or distribution net that brings
# the registers below each mux to the middle of the window in test mode. A
# buffer at the tap keeps the long wire off the tapped net, and a second one
# beside the mux sharpens its edge: with one buffer at the tap the mux's
# input edge was slow enough to put 0.74 ns into the mux.
set ::trim_through_muxes 1
set_case_analysis 1 [get_ports test_mode]
set aim [expr {$target - $window / 2.0}]
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_core.u_*_clock_mux.u_cell] {
    set iterm [[$block findInst [get_full_name $mux]] findITerm A1]
    set source [$iterm getNet]
    set name clock_tap_[[$iterm getInst] getId]
    set near [odb::dbInst_create $block $tap_master ${name}_mux]
    set near_net [odb::dbNet_create $block ${name}_mux_net]
    $near_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $near_net
    [$near findITerm X] connect $near_net
    $near setLocation {*}[[$iterm getInst] getLocation]
    $near setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$near findITerm A] connect $tap_net
    [$tap findITerm X] connect $tap_net
    [$tap findITerm A] connect $source
    $tap setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
    $tap setPlacementStatus PLACED
    set best ""
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        estimate_parasitics -placement
        sta::find_timing -full_update
        set mean [trim_mean [trim_sinks $iterm]]
        # Buffers can still delay an early tap, so a late one counts double
        set error [expr {$mean > $aim ? 2.0 * ($mean - $aim) : $aim - $mean}]
        puts [format "Clock trim: %s in test mode, mean %.3f ns from %s, aim %.3f" \
            [get_full_name $mux] $mean [[[$tap findITerm A] getNet] getName] $aim]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error [[$tap findITerm A] getNet]]
        }
        if {$error <= 0.1} break
        set below [expr {$mean - [trim_arrival [$tap findITerm A]]}]
        set choice ""
        foreach inst [$block getInsts] {
            if {![regexp {^clock_(trunk_[0-9]+|tree_[0-9]+_[0-9]+)$} [$inst getName]]} continue
            set arrival [trim_arrival [$inst findITerm X]]
            set miss [expr {abs($arrival + $below - $aim)}]
            if {$choice eq "" || $miss < [lindex $choice 0]} {
                set choice [list $miss [$inst findITerm X]]
            }
        }
        set driver [lindex $choice 1]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [$driver getNet]
        $tap setLocation {*}[[$driver getInst] getLocation]
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $best 1]
    $tap setLocation {*}[[[[lindex $best 1] getFirstOutput] getInst] getLocation]
}
unset_case_analysis [get_ports test_mode]
set ::trim_through_muxes 0
set_case_analysis 0 [get_ports test_mode]

# The target again, now that the muxes no longer load the tree
set means [trim_node_means $node_sinks]
set target [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]

# Nodes later than the latest mean less the window are left as they are.
# The window keeps the skew inside the specification's limit with margin
# while most nodes need no buffer.
set trim_count 0
set first_round 1
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update
    set means {}
    dict for {node sinks} $node_sinks {
        set mean [trim_mean $sinks]
        if {$mean ne ""} {
            lappend means [list $node $mean]
        }
    }
    set values [lsort -real [lmap item $means {lindex $item 1}]]
    if {$first_round} {
        set first_round 0
        set histogram [dict create]
        foreach value $values {
            dict incr histogram [format "%.2f" [expr {floor($value / 0.05) * 0.05}]]
        }
        puts "Clock trim: node means at slow, [llength $values] nodes: $histogram"
        foreach item [lrange [lsort -real -index 1 $means] end-11 end] {
            lassign $item node mean
            set inst [$node getInst]
            set driver [[$node getNet] getFirstOutput]
            lassign [$inst getLocation] x1 y1
            lassign [[$driver getInst] getLocation] x2 y2
            set out [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
            set leaves 0
            foreach load [[[$inst findITerm $out] getNet] getITerms] { if {[$load isInputSignal]} {incr leaves} }
            puts [format "Clock trim: late node %s %s mean %.3f input %.3f, %d loads, %.0f um from %s" [$inst getName] \
                [[$inst getMaster] getName] $mean [trim_arrival $node] $leaves [expr {(abs($x1-$x2)+abs($y1-$y2))/double($::dbu)}] [[$driver getInst] getName]]
        }
    }
    # A buffer goes ahead of the highest driver all of whose nodes are early
    set node_mean [dict create]
    foreach item $means {
        dict set node_mean [lindex $item 0] [lindex $item 1]
    }
    set inserted 0
    set pending [list [[$::trim_root findITerm X] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set latest [trim_latest $load $node_mean]
            if {$latest eq ""} continue
            if {$latest < $target - $window - $step} {
                trim_buffer $load clock_trim_${round}_$trim_count
                incr trim_count
                incr inserted
            } elseif {![dict exists $node_mean $load]} {
                lappend pending [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    puts [format "Clock trim round %d: node means %.3f to %.3f ns at slow, target %.3f, %d buffers" \
        $round [lindex $values 0] [lindex $values end] $target $inserted]
    if {$inserted == 0} break
}


# Muxes whose registers are still early in test mode get buffers ahead of them
set ::trim_through_muxes 1
set_case_analysis 1 [get_ports test_mode]
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_core.u_*_clock_mux.u_cell] {
    set iterm [[$block findInst [get_full_name $mux]] findITerm A1]
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        sta::find_timing -full_update
        set mean [trim_mean [trim_sinks $iterm]]
        if {$mean >= $aim - 0.1} break
        trim_buffer $iterm clock_trim_test_${round}_[[$iterm getInst] getId]
    }
    puts [format "Clock trim: %s in test mode, mean %.3f ns" [get_full_name $mux] $mean]
}
unset_case_analysis [get_ports test_mode]
