# Sixteen scan chains, stitched by location after global placement

source flow/checks.tcl

set block [ord::get_db_block]
set chain_count 16

# The clock domain of a register is the pad or clock mux that its clock comes
# from, through buffers and clock gates, with the number of inversions
proc clock_root { net } {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root unclocked
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match sg13g2_buf_* $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [clock_root [[$inst findITerm A] getNet]] source inversions
            set root [list $source [expr {$inversions + 1}]]
        } else {
            set root [list [$inst getName] 0]
        }
    }
    set clock_roots($net) $root
    return $root
}

# Position along a Hilbert curve over the die, so that a run of registers
# taken in this order stays in one compact region
proc hilbert_index { x y order } {
    set index 0
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan registers by clock domain
set die [$block getDieArea]
set order 10
set scale [expr {double(1 << $order) / max([$die dx], [$die dy])}]
array unset domain_registers
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[lindex $root 0] eq "unclocked"} {
        utl::error FLW 150 "Scan register [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index [expr {int($x * $scale)}] [expr {int($y * $scale)}] $order]
    lappend domain_registers($root) [list $key $inst]
}

# A synchronizer's second stage follows its first, so that the first stage
# feeds nothing else in the chain
proc chain_order { domain entries } {
    set registers {}
    set first_stages {}
    foreach entry [lsort -integer -index 0 $entries] {
        set inst [lindex $entry 1]
        if {[regexp {\.stage1\$} [$inst getName]]} {
            lappend first_stages $inst
            continue
        }
        lappend registers [list $domain $inst]
    }
    foreach first $first_stages {
        set second ""
        foreach iterm [[[$first findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set second [$iterm getInst]
            }
        }
        set position [lsearch -exact -index 1 $registers $second]
        if {$position < 0} {
            utl::error FLW 151 "No second stage found for [$first getName]"
        }
        set registers [linsert $registers $position [list $domain $first]]
    }
    return $registers
}

# The core clock's domain fills the chains. The pixel clock's registers are
# cut into one piece for each chain, and each chain starts with its piece,
# so that in function the path from the scan input's pixel pad is one of
# pix_clk, the clock that the pad is timed against. Any other domain follows
# a pixel piece. A lockup latch stands where a chain changes domain, and
# every chain ends on a core_clk register, whose path to the result pads
# exists only in test mode.
foreach domain [array names domain_registers] {
    puts [format "Scan domain %s: %d registers" [lindex $domain 0] [llength $domain_registers($domain)]]
}
set pad_core_clk ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set pad_core_clk [list [[$iterm getInst] getName] 0]
}
if {![info exists domain_registers($pad_core_clk)]} {
    utl::error FLW 154 "No scan registers on the core_clk pad"
}
set pix_domain ""
set other_domains {}
foreach domain [lsort [array names domain_registers]] {
    if {$domain eq $pad_core_clk} continue
    if {[string match *pix_clock_mux* [lindex $domain 0]] && [lindex $domain 1] == 0} {
        set pix_domain $domain
    } else {
        lappend other_domains $domain
    }
}
if {$pix_domain eq ""} {
    utl::error FLW 157 "No scan registers behind the pixel clock mux"
}
if {[llength $other_domains] > $chain_count} {
    utl::error FLW 155 "[llength $other_domains] further clock domains for $chain_count chains"
}

# Pieces of equal length, none ending on a synchronizer's first stage,
# whose only load must stay its second stage
set pix_registers [chain_order $pix_domain $domain_registers($pix_domain)]
set pix_count [llength $pix_registers]
set heads {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($pix_count * ($chain + 1)) / $chain_count - 1}]
    if {$chain == $chain_count - 1} {
        set end [expr {$pix_count - 1}]
    }
    while {$end < $pix_count - 1 && [regexp {\.stage1\$} [[lindex $pix_registers $end 1] getName]]} {
        incr end
    }
    if {$end < $start} {
        utl::error FLW 158 "Pixel piece $chain of the scan chains is empty"
    }
    lappend heads [lrange $pix_registers $start $end]
    set start [expr {$end + 1}]
}
set chain 0
foreach domain $other_domains {
    lset heads $chain [concat [lindex $heads $chain] [chain_order $domain $domain_registers($domain)]]
    incr chain
}
set core_registers [chain_order $pad_core_clk $domain_registers($pad_core_clk)]

# Equal lengths. A chain never ends on a synchronizer's first stage.
set total 0
foreach domain [array names domain_registers] {
    incr total [llength $domain_registers($domain)]
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [lindex $heads $chain]
    set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    set end [expr {$start + $length - [llength $head] - 1}]
    if {$chain == $chain_count - 1} {
        set end [expr {[llength $core_registers] - 1}]
    }
    while {$end < [llength $core_registers] - 1
           && [regexp {\.stage1\$} [[lindex $core_registers $end 1] getName]]} {
        incr end
    }
    if {$end < $start} {
        utl::error FLW 156 "Domain of [llength $head] registers is longer than a chain"
    }
    lappend chains [concat $head [lrange $core_registers $start $end]]
    set start [expr {$end + 1}]
}

# Scan inputs are the core sides of the pix_d0[7:0] and pix_d1[7:0] pads
proc pad_core_net { port } {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL"} {
            return [$output getNet]
        }
    }
    utl::error FLW 152 "No input pad on port $port"
}

# Scan outputs drive the test data inputs of the res_d0[15:0] output muxes,
# which the RTL ties low
proc scan_output_mux { chain } {
    set inst [[ord::get_db_block] findInst "result_select\\\[$chain\\\].u_res_d0.u_cell"]
    if {$inst eq "NULL"} {
        utl::error FLW 153 "No test mux for res_d0\[$chain\]"
    }
    return [$inst findITerm A1]
}

set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc new_net { name } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-5s %6s %-10s %-10s %-7s %s" chain length scan_in scan_out lockups "first register, last register"]
set order_report [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < 8} {
        set scan_in "pix_d0\[$chain\]"
    } else {
        set scan_in "pix_d1\[[expr {$chain - 8}]\]"
    }
    set previous_net [pad_core_net $scan_in]
    set previous_domain [lindex $chains $chain 0 0]
    set previous_inst ""
    set chain_lockups 0
    foreach entry [lindex $chains $chain] {
        lassign $entry domain inst

        # A lockup latch, open while the launching clock is low, where the
        # chain moves to another clock domain. It shares the clock net of the
        # register before it, so it is placed beside that register and the
        # tree takes it as a sink of the same leaf.
        if {$domain ne $previous_domain} {
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_high ${name}_tie]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [new_net ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [new_net ${name}_q]
            [$latch findITerm Q] connect $previous_net
            puts $order_report "$chain $name"
            incr chain_lockups
            incr lockups
        }

        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous_domain $domain
        set previous_inst $inst
        puts $order_report "$chain [string map {\\ {}} [$inst getName]]"
    }

    # The test mux's tie cell goes once the chain drives the mux
    set mux_input [scan_output_mux $chain]
    set tie_net [$mux_input getNet]
    $mux_input disconnect
    $mux_input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set first [string map {\\ {}} [[lindex $chains $chain 0 1] getName]]
    set last [string map {\\ {}} [[lindex $chains $chain end 1] getName]]
    puts $report [format "%-5d %6d %-10s %-10s %-7d %s, %s" $chain [llength [lindex $chains $chain]] \
        $scan_in "res_d0\[$chain\]" $chain_lockups $first $last]
}
close $report
close $order_report
puts "Scan chains: $chain_count over $total registers, $lockups lockup latches"

source flow/spares.tcl
