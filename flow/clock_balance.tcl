# Balancing of the core clock after the tree is built, ahead of timing repair.
#
# The tree builder gives the core clock one top tree from the corner pad,
# whose sinks are the clock gates, the root of the ungated registers' tree,
# the SRAM clock pins and the test inputs of the pix_clk and ring_clk muxes.
# It does not balance what lies below those sinks: the registers behind the
# decode lanes' clock gates came about 0.8 ns after the ungated ones, the
# SRAMs 0.5 ns before them, and in test mode the muxes, fed from a leaf,
# added a second tree's latency to the pixel and ring registers (route-1).
#
# Here the muxes' test inputs move to the top tree's root, and each other
# sink of the top tree gets a chain of buffers ahead of it, so that the mean
# arrival below it, at the slow corner with test_mode 0, comes within
# about one buffer of the latest group's.

set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::balance_step 0.15

proc pad_output_net { port } {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL"} {
            return [$output getNet]
        }
    }
    utl::error FLW 180 "No input pad on port $port"
}

# A buffer of the core clock's top tree, as the tree builder and the trunk
# name them, or one that this script added
proc is_top_tree_buffer { inst } {
    set name [$inst getName]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[regexp {^clkbuf_.*_core_clk_core$} $name]
                  || [string match wire* $name]
                  || [string match clock_balance_* $name]}]
}

# Input pins on which the top tree ends
proc top_tree_sinks { net } {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_top_tree_buffer $inst]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[top_tree_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Register and SRAM clock pins at or below a pin, through buffers,
# inverters and clock gates
proc clock_sinks_below { iterm } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match sg13g2_mux2_* $master] && [info exists ::through_muxes]} {
        set output [$inst findITerm X]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    } else {
        return [list $iterm]
    }
    set sinks {}
    if {[$output getNet] eq "NULL"} {
        return {}
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[clock_sinks_below $load]
        }
    }
    return $sinks
}

proc pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival_of { iterm } {
    set pin [get_pins [pin_name $iterm]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival { sinks } {
    set total 0.0
    set count 0
    foreach sink $sinks {
        set arrival [slow_arrival_of $sink]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# A chain of buffers right ahead of a pin
proc insert_chain { iterm count tag } {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set name "clock_balance_${tag}_$i"
        while {[$block findInst $name] ne "NULL"} {
            append name _x
        }
        set buffer [odb::dbInst_create $block $::balance_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        $iterm disconnect
        $iterm connect $next
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        set net $next
    }
}

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
sta::find_timing -full_update

# The muxes' test inputs from the top tree's root buffer
set core_net [pad_output_net core_clk]
set top_root ""
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [is_top_tree_buffer [$iterm getInst]]} {
        set top_root [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$top_root eq ""} {
    utl::error FLW 181 "No top tree buffer on the core clock pad's net"
}
# Follow single buffers down to the first net that branches
while {1} {
    set loads {}
    foreach iterm [$top_root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![is_top_tree_buffer [[lindex $loads 0] getInst]]} break
    set top_root [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set muxes 0
foreach sink [top_tree_sinks $core_net] {
    set inst [$sink getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        puts "Clock balance: [pin_name $sink] moves from [[$sink getNet] getName] to [$top_root getName]"
        $sink disconnect
        $sink connect $top_root
        incr muxes
    }
}
if {$muxes != 2} {
    utl::error FLW 182 "Found $muxes test clock muxes on the core clock's top tree, expected 2"
}

# A clock gate that the tree builder left driving its registers directly
# gets a buffer for every eight of them, by location. In route-1, three of
# the result buffer's entries were left so, with 508 ps of slew at their
# clock pins.
set split_gates 0
foreach sink [top_tree_sinks $core_net] {
    set inst [$sink getInst]
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $y $x $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set direct 0
    foreach load $loads {
        if {[[[lindex $load 2] getInst] findITerm SCD] ne "NULL"} {
            incr direct
        }
    }
    if {$direct <= 8} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set cluster [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 0]
        }
        set name "clock_split_[$gated getId]_[expr {$first / 8}]"
        set buffer [odb::dbInst_create $block $::balance_master $name]
        $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        foreach load $cluster {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $leaf
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $leaf
    }
    puts "Clock balance: [pin_name $sink] drove $direct registers directly, now through [expr {([llength $loads] + 7) / 8}] buffers"
    incr split_gates
}
puts "Clock balance: $split_gates clock gates split"

# A large gated group far behind the others is lifted: its gate takes the
# clock from the top tree's root, which skips the top tree's depth. In
# route-1 the two decode lanes' gates (1,214 registers each) were the
# latest groups by about 0.5 ns.
estimate_parasitics -placement
sta::find_timing -full_update
set group_means {}
foreach sink [top_tree_sinks $core_net] {
    if {[string match sg13g2_mux2_* [[[$sink getInst] getMaster] getName]]} continue
    set sinks [clock_sinks_below $sink]
    set mean [mean_arrival $sinks]
    if {$mean ne ""} {
        lappend group_means [list $sink $mean [llength $sinks]]
    }
}
set median [lindex [lsort -real -index 1 $group_means] [expr {[llength $group_means] / 2}] 1]
foreach group $group_means {
    lassign $group sink mean count
    if {$count >= 100 && $mean > $median + 0.4} {
        puts [format "Clock balance: %s (%d sinks, mean %.3f ns against a median of %.3f) lifted to %s" \
            [pin_name $sink] $count $mean $median [$top_root getName]]
        $sink disconnect
        $sink connect $top_root
    }
}

# Two rounds: a first estimate at balance_step a buffer, then the rest
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update
    set groups {}
    set target 0.0
    foreach sink [top_tree_sinks $core_net] {
        if {[string match sg13g2_mux2_* [[[$sink getInst] getMaster] getName]]} continue
        set sinks [clock_sinks_below $sink]
        set mean [mean_arrival $sinks]
        if {$mean eq ""} continue
        lappend groups [list $sink $mean [llength $sinks]]
        set target [expr {max($target, $mean)}]
    }
    set inserted 0
    set group_index 0
    foreach group [lsort -real -index 1 $groups] {
        incr group_index
        lassign $group sink mean count
        set chain [expr {int(floor(($target - $mean) / $::balance_step + 0.5))}]
        if {$round == 1} {
            puts [format "Clock balance: %-60s %5d sinks, mean %.3f ns, %d buffers" \
                [pin_name $sink] $count $mean $chain]
        }
        if {$chain > 0} {
            insert_chain $sink $chain r${round}_$group_index
            incr inserted $chain
        }
    }
    puts [format "Clock balance round %d: target %.3f ns over %d groups, %d buffers" \
        $round $target [llength $groups] $inserted]
}

# In test mode the pixel and ring registers take core_clk through their
# muxes. A chain ahead of each mux's test input brings them to the target
# too, since their own trees are shallower than the core clock's groups.
set_case_analysis 1 [get_ports test_mode]
set ::through_muxes 1
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update
    foreach sink [top_tree_sinks $core_net] {
        if {![string match sg13g2_mux2_* [[[$sink getInst] getMaster] getName]]} continue
        set mean [mean_arrival [clock_sinks_below $sink]]
        set chain [expr {int(floor(($target - $mean) / $::balance_step + 0.5))}]
        puts [format "Clock balance in test mode: %s, mean %.3f ns, %d buffers" [pin_name $sink] $mean $chain]
        if {$chain > 0} {
            insert_chain $sink $chain test${round}_[[$sink getInst] getId]
        }
    }
}
unset ::through_muxes
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
sta::find_timing -full_update
set means {}
foreach sink [top_tree_sinks $core_net] {
    if {[string match sg13g2_mux2_* [[[$sink getInst] getMaster] getName]]} continue
    set mean [mean_arrival [clock_sinks_below $sink]]
    if {$mean ne ""} {
        lappend means $mean
    }
}
puts [format "Clock balance: group means now %.3f to %.3f ns at slow" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
unset_case_analysis [get_ports test_mode]
