# Core clock tree, built ahead of the tree builder, which then only builds the
# pix_clk and ring_clk trees below their test clock muxes.
#
# The trunk runs from the corner pad up the west side and east along the
# central band to the spine centre. From there a distribution tree of equal
# depth reaches every node, a node being a clock gate or a buffer for ungated
# registers, and every node drives leaf buffers of at most eight sinks. Each
# clock gate is cloned so that every copy sits in one cluster of its
# registers. Every register and SRAM clock pin thus sees the pad, the trunk,
# the same number of distribution stages, one node and one leaf buffer.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

set ::trunk_master        [[ord::get_db] findMaster sg13g2_buf_16]
set ::distribution_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::branch_master       [[ord::get_db] findMaster sg13g2_buf_8]
set ::node_master         [[ord::get_db] findMaster sg13g2_buf_2]
set ::leaf_master         [[ord::get_db] findMaster sg13g2_buf_4]

# Fanout limit of the kit's Liberty, sinks per node and the widest node
set ::fanout 8
set ::node_sinks 32
set ::node_diameter 250.0

# Widest leaf. Leaves split by count alone could span a whole node: on
# rel20-1's ECO database a leaf of two registers 240 um apart gave 170 ps of
# clock-pin slew at typical, even as a sg13g2_buf_16.
set ::leaf_diameter 200.0

proc pad_output_net { port } {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL"} {
            return [$output getNet]
        }
    }
    utl::error FLW 190 "No input pad on port $port"
}

proc is_clock_gate { inst } {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc pin_name { iterm } {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# An item is {x y iterm}, in microns, at the pin's instance, or at the pin
# itself on an SRAM. At the SRAM's centre, route-3 put u_bank_b3's clock
# leaves 200 um from its pins, below the SRAM where the pins are on top, and
# gave its A_CLK and A_BIST_CLK leaves of their own: its A_BIST_CLK came
# 0.28 ns after its A_CLK and was the latest sink of all.
proc item_of { iterm } {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $x $y $iterm [zone_of $y]]
}

# Sinks on either side of an SRAM row never share a node or a leaf. dev-4
# put two result buffer registers 240 um apart, one each side of
# u_bank_b3, under one gate clone, which legalization then moved to the
# SRAM's edge: the clone drove 205 fF round the SRAM with a 1.29 ns edge at
# slow, and its registers came 0.7 ns late. A sink beside an SRAM row goes
# with the band nearer to it.
proc zone_of { y } {
    set zone 0
    foreach row $::sram_rows {
        lassign $row bottom top
        if {$y >= $top || ($y > $bottom && $y - $bottom > $top - $y)} {
            incr zone
        }
    }
    return $zone
}

proc centroid { items } {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc extent { items } {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height]
}

# Recursive bisection across the wider side into parts of near-equal count
proc split_in { items parts } {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    lassign [extent $items] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $items] * double($first_parts) / $parts))}]
    set cut [expr {max(1, min($cut, [llength $items] - 1))}]
    return [concat \
        [split_in [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_in [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Parts within one zone of at most size items and at most diameter microns
# across (width plus height), by bisection of whatever part is still too
# large
proc clusters { items size diameter } {
    set zones [lsort -unique -integer [lmap item $items {lindex $item 3}]]
    if {[llength $zones] > 1} {
        set result {}
        foreach zone $zones {
            lappend result {*}[clusters [lsearch -all -inline -exact -index 3 $items $zone] $size $diameter]
        }
        return $result
    }
    lassign [extent $items] width height
    if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $diameter)} {
        return [list $items]
    }
    set result {}
    foreach half [split_in $items 2] {
        lappend result {*}[clusters $half $size $diameter]
    }
    return $result
}

# A new driver at x, y whose output net takes over the given load pins. Its
# input is left for the level above.
proc add_driver { master name x y loads } {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach item $loads {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    return $inst
}

# Leaves of at most eight sinks and the widest leaf's span
proc leaf_parts { sinks } {
    set parts [expr {int(ceil([llength $sinks] / double($::fanout)))}]
    set leaves {}
    foreach part [split_in $sinks $parts] {
        lappend leaves {*}[clusters $part $::fanout $::leaf_diameter]
    }
    return $leaves
}

# A node whose sinks need more than eight leaves is split in two, rather
# than keep leaves wider than the limit. dev-3 still had four leaves of up
# to 291 um where its nodes fell back to leaves split by count.
proc node_parts { sinks } {
    set result {}
    foreach part [clusters $sinks $::node_sinks $::node_diameter] {
        lappend result {*}[node_split $part]
    }
    return $result
}
proc node_split { sinks } {
    if {[llength $sinks] <= 1 || [llength [leaf_parts $sinks]] <= $::fanout} {
        return [list $sinks]
    }
    set result {}
    foreach half [split_in $sinks 2] {
        lappend result {*}[node_split $half]
    }
    return $result
}

set ::leaf_count 0
set ::widest_leaf {0.0 ""}
proc add_leaves { node_net sinks prefix } {
    set leaves [leaf_parts $sinks]
    if {[llength $leaves] > $::fanout} {
        utl::error FLW 193 "A node of [llength $sinks] sinks needs [llength $leaves] leaves"
    }
    foreach part $leaves {
        lassign [extent $part] width height
        if {$width + $height > [lindex $::widest_leaf 0]} {
            set ::widest_leaf [list [expr {$width + $height}] ${prefix}_leaf_$::leaf_count]
        }
        lassign [centroid $part] x y
        set leaf [add_driver $::leaf_master ${prefix}_leaf_$::leaf_count $x $y $part]
        [$leaf findITerm A] connect $node_net
        incr ::leaf_count
    }
}

# Nodes below a root net: its clock gates, cloned per register cluster, and
# buffers for clusters of its ungated sinks, each with its leaf buffers.
# The test clock muxes' core_clk inputs are kept aside.
proc tree_nodes { root_net prefix } {
    set block [ord::get_db_block]
    set nodes {}

    set gate_count 0
    set clone_count 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        if {![is_clock_gate $gate]} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach load [$gated_net getITerms] {
            if {![$load isInputSignal]} continue
            if {[is_clock_gate [$load getInst]]} {
                utl::error FLW 191 "Clock gate [pin_name $load] sits behind another clock gate"
            }
            lappend sinks [item_of $load]
        }
        incr gate_count
        set index 0
        foreach part [node_parts $sinks] {
            lassign [centroid $part] x y
            if {$index == 0} {
                set node $gate
                set node_net $gated_net
                foreach item $part {
                    set load [lindex $item 2]
                    $load disconnect
                }
            } else {
                set name "[$gate getName]_clone_$index"
                set node [odb::dbInst_create $block [$gate getMaster] $name]
                foreach input {GATE SCE} {
                    set input_net [[$gate findITerm $input] getNet]
                    if {$input_net ne "NULL"} {
                        [$node findITerm $input] connect $input_net
                    }
                }
                set node_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
                $node_net setSigType CLOCK
                [$node findITerm GCLK] connect $node_net
                foreach item $part {
                    set load [lindex $item 2]
                    $load disconnect
                }
                incr clone_count
            }
            $node setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
            $node setPlacementStatus PLACED
            add_leaves $node_net $part $prefix
            [$node findITerm CLK] disconnect
            lappend nodes [list $x $y [$node findITerm CLK]]
            incr index
        }
    }
    puts "Clock tree $prefix: $gate_count clock gates, $clone_count clones"

    # Ungated sinks in clusters, each behind a node buffer. The test clock
    # muxes' core_clk inputs are kept for the end.
    set ungated {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            lappend ::test_inputs $iterm
            continue
        }
        lappend ungated [item_of $iterm]
    }
    set ungated_nodes 0
    foreach part [node_parts $ungated] {
        lassign [centroid $part] x y
        set node [add_driver $::node_master ${prefix}_node_$ungated_nodes $x $y {}]
        set node_net [[$node findITerm X] getNet]
        foreach item $part {
            [lindex $item 2] disconnect
        }
        add_leaves $node_net $part $prefix
        lappend nodes [list $x $y [$node findITerm A]]
        incr ungated_nodes
    }
    puts "Clock tree $prefix: [llength $ungated] ungated sinks under $ungated_nodes node buffers, $::leaf_count leaf buffers"
        return $nodes
}

# The spine centre: between the west and east SRAM columns, halfway up the
# central band between the second and third SRAM rows
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend srams [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
            [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 192 "Expected 8 SRAMs, found [llength $srams]"
}
set west_edge [tcl::mathfunc::max {*}[lmap box $srams {
    expr {[lindex $box 0] < 1000 ? [lindex $box 2] : 0}}]]
set east_edge [tcl::mathfunc::min {*}[lmap box $srams {
    expr {[lindex $box 0] < 1000 ? 1e9 : [lindex $box 0]}}]]
set row_bottoms [lsort -real -unique [lmap box $srams {lindex $box 1}]]
set row_tops [lsort -real -unique [lmap box $srams {lindex $box 3}]]
set ::sram_rows [lmap bottom $row_bottoms top $row_tops {list $bottom $top}]
set band_bottom [lindex $row_tops 1]
set band_top [lindex $row_bottoms 2]
set channel_bottom [lindex $row_tops 0]
set channel_top [lindex $row_bottoms 1]
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set band_y [expr {($band_bottom + $band_top) / 2.0}]
puts [format "Clock tree: spine centre at (%.1f, %.1f) um" $spine_x $band_y]

# Distribution: each level groups at most eight drivers of the level below,
# so every node sits the same number of stages below the root
set ::children [dict create]
proc distribute { nodes prefix } {
    set level 1
    while {[llength $nodes] > $::fanout} {
        set parts [expr {int(ceil([llength $nodes] / double($::fanout)))}]
        set drivers {}
        set index 0
        set master [expr {$level == 1 ? $::branch_master : $::distribution_master}]
        foreach part [split_in $nodes $parts] {
            lassign [centroid $part] x y
            set driver [add_driver $master ${prefix}_tree_${level}_$index $x $y $part]
            dict set ::children [$driver getName] [lmap item $part {[lindex $item 2] getInst}]
            lappend drivers [list $x $y [$driver findITerm A]]
            incr index
        }
        puts "Clock tree $prefix: level $level, [llength $drivers] buffers"
        set nodes $drivers
        incr level
    }
    return $nodes
}

# Each test clock mux goes beside its clock's pad, at the root of its tree,
# so that both the pad and the core_clk tap reach it with short wires
set core [$block getCoreArea]
foreach {mux_name port} {u_core.u_pix_clock_mux.u_cell pix_clk u_core.u_ring_clock_mux.u_cell ring_clk} {
    set mux [$block findInst $mux_name]
    set pad [[[pad_output_net $port] getFirstOutput] getInst]
    set pad_box [$pad getBBox]
    set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 20000)}]
    set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 20000)}]
    $mux setLocation $x $y
    puts [format "Clock tree: %s beside %s at (%.1f, %.1f) um" $mux_name [$pad getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set ::test_inputs {}
set root_net [pad_output_net core_clk]

# Spare registers join the ungated core clock as sinks like any other, so
# that a metal-only change finds its clock at the pin. Placement left their
# CLK on a tie net, and they are dont_touch again once the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop_\d+$} [$inst getName]]} continue
    $inst setDoNotTouch 0
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
    lappend spare_flops $inst
}
puts "Clock tree: [llength $spare_flops] spare registers on the core clock"
set nodes [distribute [tree_nodes $root_net clock] clock]
set test_inputs $::test_inputs

# Trunk: corner pad, up the west side to the central band and east to the
# spine centre, where its last buffer drives the distribution's top level
set core [$block getCoreArea]
set trunk_x [expr {[$core xMin] / $::dbu + 20.0}]
set pad_y [expr {[$core yMin] / $::dbu + 10.0}]
set channel_y [expr {($channel_bottom + $channel_top) / 2.0}]
set trunk_points [list \
    [list $trunk_x $pad_y] \
    [list $trunk_x $channel_y] \
    [list $trunk_x $band_y] \
    [list [expr {($trunk_x + $spine_x) / 2.0}] $band_y]]
set root [add_driver $::trunk_master clock_trunk_4 $spine_x $band_y $nodes]
set next [$root findITerm A]
for {set index 3} {$index >= 0} {incr index -1} {
    lassign [lindex $trunk_points $index] x y
    set buffer [add_driver $::trunk_master clock_trunk_$index $x $y {}]
    $next connect [[$buffer findITerm X] getNet]
    set next [$buffer findITerm A]
}
$next connect $root_net

# Upper distribution buffers sit partway from their driver towards their
# loads, which evens the wire lengths of the top levels, as in an H-tree
proc place_towards { driver_x driver_y inst } {
    set name [$inst getName]
    if {![dict exists $::children $name]} return
    set loads [dict get $::children $name]
    set items [lmap load $loads {
        lassign [$load getLocation] x y
        list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $load
    }]
    lassign [centroid $items] x y
    if {![string match clock_tree_1_* $name]} {
        set x [expr {$driver_x + 0.6 * ($x - $driver_x)}]
        set y [expr {$driver_y + 0.6 * ($y - $driver_y)}]
    }
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    foreach load $loads {
        place_towards $x $y $load
    }
}
foreach item $nodes {
    place_towards $spine_x $band_y [[lindex $item 2] getInst]
}

# The pix_clk tree below its test clock mux is built the same way, from a
# root buffer beside the mux. The tree builder's H-tree put eight stages of
# buffers between the mux and the result registers (1.3 ns at slow).
set pix_mux [$block findInst u_core.u_pix_clock_mux.u_cell]
set pix_net [[$pix_mux findITerm X] getNet]
set pix_top [distribute [tree_nodes $pix_net clock_pix] clock_pix]
lassign [$pix_mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($::dbu)}]
set mux_y [expr {$mux_y / double($::dbu)}]
# The root sits between its loads, which span the band from pix_rx in the
# west to res_tx in the east, and a feed buffer beside the mux drives it.
# With the root at the mux, the east branch came 0.6 ns after the west one
# in test mode (run3).
lassign [centroid $pix_top] root_x root_y
set pix_root [add_driver $::trunk_master clock_pix_root $root_x $root_y $pix_top]
set pix_feed [add_driver $::trunk_master clock_pix_feed $mux_x $mux_y \
    [list [list $root_x $root_y [$pix_root findITerm A]]]]
[$pix_feed findITerm A] connect $pix_net
foreach item $pix_top {
    place_towards $root_x $root_y [[lindex $item 2] getInst]
}

# The test clock muxes take the clock at the spine centre for now
foreach iterm $test_inputs {
    $iterm disconnect
    $iterm connect [[$root findITerm X] getNet]
}
foreach iterm $test_inputs {
    puts "Clock tree: test input [pin_name $iterm] on [[$iterm getNet] getName]"
}

# Every root net below the ring_clk mux goes to the tree builder, gated
# ones too
set tree_nets {}
foreach iterm $test_inputs {
    if {[[$iterm getInst] getName] ne "u_core.u_ring_clock_mux.u_cell"} continue
    set pending [list [[[$iterm getInst] findITerm X] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets [$net getName]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [is_clock_gate [$load getInst]]} {
                lappend pending [[[$load getInst] findITerm GCLK] getNet]
            }
        }
    }
}
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts [format "Clock tree: widest leaf %s, %.1f um across (width plus height)" \
    [lindex $::widest_leaf 1] [lindex $::widest_leaf 0]]

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "Clock tree: the tree builder takes [llength $tree_nets] nets below the ring_clk mux"

global_connect
