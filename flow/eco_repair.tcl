# The ECO's repairs on sign-off's parasitics

# Clock buffers whose edge at a clock pin is slow get a size larger. The
# limit is 150 ps at typical, and route-3 missed it at one pin (159 ps,
# 0.23 ns at slow). The swap keeps every net and its extracted wires, but
# it goes behind the estimator's back, so the parasitics are read afresh.
set enlarged 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^clock_} [$inst getName]] || ![regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    set slew 0.0
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {![get_property $pin is_register_clock]} continue
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {$slew > 0.20} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
        puts [format "ECO: %s from %s, %.3f ns at slow at its clock pins" [$inst getName] $master $slew]
        incr enlarged
    }
}
if {$enlarged > 0} {
    eco_read_parasitics
    eco_report "after the clock buffers"
}

# Core clock trim on the extraction. The tree stage trims on placement
# estimates, and release 1.0 ended at 0.506 ns of skew at slow against the
# plan's aim of 0.45 ns, since the estimates put the result buffer's
# registers about 0.3 ns later, relative to the banks, than the extraction
# does (route-4). Here the buffers below the spine centre are sized again on
# sign-off's slow extraction in function mode. A window 0.42 ns wide, 30 ps
# inside the aim for the wires that the ECO routes again, is placed to hold
# the most sinks. From the leaves up, a buffer whose sinks
# come after the window goes a size up, and one whose sinks come before it
# a size down, where none of its sinks then comes within a size step
# (0.08 ns) of the window's other end. A larger buffer also loads its
# driver more, so every round is timed again and one that widens the skew
# is undone.
proc clock_output { inst } {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
        return [$inst findITerm GCLK]
    }
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    return NULL
}
proc sta_pin { iterm } {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tree cells from the top down, each with the sinks below it
proc tree_walk { iterm } {
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq "NULL"} {
        set pin [sta_pin $iterm]
        if {[get_property $pin is_register_clock] || [[$inst getMaster] isBlock]} {
            return [list $iterm]
        }
        return {}
    }
    if {[$output getNet] eq "NULL"} {
        return {}
    }
    lappend ::tree_cells $inst
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[tree_walk $load]
        }
    }
    set ::tree_sinks($inst) $sinks
    return $sinks
}
sta::set_cmd_scene func_slow
set ::tree_cells {}
array unset ::tree_sinks
set core_sinks {}
foreach load [[[[$block findInst clock_trunk_4] findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
        lappend core_sinks {*}[tree_walk $load]
    }
}
set core_sinks [lmap sink $core_sinks {
    if {"core_clk" ni [lmap clock [get_property [sta_pin $sink] clocks] {get_full_name $clock}]} continue
    set sink
}]

# One trim from the routed tree with the given window. It leaves its kept
# swaps in place and returns the skew that it ends with and those swaps.
proc clock_trim { window } {
    set sizes {1 2 4 8 16}
    set step 0.08
    set best ""
    set kept {}
    set moved {}
    for {set round 1} {$round <= 5} {incr round} {
        array unset arrival
        foreach sink $::core_sinks {
            set arrival($sink) [get_property [sta_pin $sink] arrival_max_rise]
        }
        set values [lsort -real [lmap sink $::core_sinks {set arrival($sink)}]]
        set count [llength $values]
        set skew [expr {[lindex $values end] - [lindex $values 0]}]
        set inside 0
        set last 0
        for {set first 0} {$first < $count} {incr first} {
            while {$last < $count && [lindex $values $last] <= [lindex $values $first] + $window} {
                incr last
            }
            if {$last - $first > $inside} {
                set inside [expr {$last - $first}]
                set low [lindex $values $first]
            }
        }
        set high [expr {$low + $window}]
        puts [format "ECO: window %.2f ns: core clock sinks at slow %.3f to %.3f ns, skew %.3f ns, %d outside %.3f to %.3f ns" \
            $window [lindex $values 0] [lindex $values end] $skew [expr {$count - $inside}] $low $high]
        if {$best ne "" && $skew >= $best} {
            foreach {inst master} $moved {
                $inst swapMaster $master
            }
            set kept [lrange $kept 0 end-[llength $moved]]
            puts "ECO: window $window ns, clock trim round [expr {$round - 1}] undone"
            break
        }
        set best $skew
        if {$inside == $count || $round == 5} break

        set moved {}
        foreach inst [lreverse $::tree_cells] {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]
                || [regexp {^clock_(trunk|tap)} [$inst getName]]} continue
            set earliest 1e9
            set latest -1e9
            foreach sink $::tree_sinks($inst) {
                if {![info exists arrival($sink)]} continue
                set earliest [expr {min($earliest, $arrival($sink))}]
                set latest [expr {max($latest, $arrival($sink))}]
            }
            if {$latest < 0} continue
            set index [lsearch $sizes $size]
            if {$latest > $high && $earliest > $low + $step} {
                incr index
            } elseif {$earliest < $low && $latest < $high - $step} {
                incr index -1
            } else continue
            if {$index < 0 || $index >= [llength $sizes]} continue
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $sizes $index]]
            lappend moved $inst [[ord::get_db] findMaster $master]
            puts "ECO: window $window ns, clock trim [$inst getName] from $master to sg13g2_buf_[lindex $sizes $index]"
        }

        # A smaller buffer must keep its sinks' edges within 0.18 ns at slow,
        # short of the 0.20 ns that the step above enlarges for
        foreach {inst master} $moved {
            if {[[$inst getMaster] getWidth] >= [$master getWidth]} continue
            set slew 0.0
            foreach sink $::tree_sinks($inst) {
                set slew [expr {max($slew, [get_property [sta_pin $sink] slew_max_rise])}]
            }
            if {$slew > 0.18} {
                $inst swapMaster $master
                puts [format "ECO: window %s ns, clock trim %s back to %s, %.3f ns at slow at its clock pins" \
                    $window [$inst getName] [$master getName] $slew]
            }
        }
        puts "ECO: window $window ns, clock trim round $round, [expr {[llength $moved] / 2}] buffers a size up or down"
        if {[llength $moved] == 0} break
        lappend kept {*}$moved
    }
    return [list $best $kept]
}

# Each kept swap undone, the last first, back to the routed tree
proc clock_trim_undo { kept } {
    for {set i [expr {[llength $kept] - 2}]} {$i >= 0} {incr i -2} {
        [lindex $kept $i] swapMaster [lindex $kept [expr {$i + 1}]]
    }
}

# The window of 0.42 ns is the aim's. In rel202-1's first ECO round its
# first trim round moved 108 buffers and widened the skew from 0.666 to
# 0.691 ns in the ECO's timing, so it was undone, and the final database
# missed the 0.6 ns limit in the own clock check (0.612 ns in function,
# 0.618 ns in shift). A wider window moves only the buffers whose sinks lie
# further out. Trials of this trim on that routed database, in the ECO's
# timing, gave 0.626 ns with a window of 0.56 ns, 0.590 ns with 0.58 ns,
# 0.531 ns with 0.54 ns and 0.522 ns with 0.60 ns, and the size of the step
# in skew from one window to the next can't be foreseen.
# So the trim runs from the routed tree with each window from the aim's to
# the limit's, and the one with the narrowest skew is run again and kept
# (the first of equals).
set trim_best_window ""
set trim_best_skew 1e9
foreach window {0.42 0.48 0.54 0.60} {
    lassign [clock_trim $window] skew kept
    puts [format "ECO: window %.2f ns gives a core clock skew of %.3f ns at slow, %d swaps" \
        $window $skew [expr {[llength $kept] / 2}]]
    clock_trim_undo $kept
    if {$skew < $trim_best_skew - 0.0005} {
        set trim_best_skew $skew
        set trim_best_window $window
    }
}
lassign [clock_trim $trim_best_window] skew kept
set trimmed [expr {[llength $kept] / 2}]
set swaps 1
puts [format "ECO: clock trim kept with the window of %.2f ns: skew %.3f ns at slow, %d buffers a size up or down" \
    $trim_best_window $skew $trimmed]
# Any swap, an undone one too, leaves the estimator out of step with the
# cells until the parasitics are read again: check20-2's second round undid
# its only trim round and stopped in repair_design with EST-0104.
if {$swaps > 0} {
    eco_read_parasitics
}
if {$trimmed > 0} {
    eco_report "after the clock trim"
}

# Test clock taps. In shift the pixel side takes core_clk through a tap on
# the trunk, two tap buffers and its test clock mux, and route-4's latest
# shift sink there came 0.12 ns after the latest in function (2.580 against
# 2.464 ns at slow), which set the skew. The tap buffers go up a size at a
# time, the one on the trunk first, while the shift sinks come later.
proc eco_latest_core_sink { scene } {
    sta::set_cmd_scene $scene
    sta::redirect_string_begin
    report_clock_latency -clocks core_clk -scenes $scene -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
        utl::error FLW 195 "No core_clk latency in $scene"
    }
    return $latest
}
set taps {}
set tap_net [[[[ord::get_db_block] findInst u_core.u_pix_clock_mux.u_cell] findITerm A1] getNet]
while {[$tap_net getFirstOutput] ne "NULL"} {
    set tap [[$tap_net getFirstOutput] getInst]
    if {![string match clock_tap_* [$tap getName]]} break
    set taps [linsert $taps 0 $tap]
    set tap_net [[$tap findITerm A] getNet]
}
for {set round 1} {$round <= 4} {incr round} {
    set function [eco_latest_core_sink func_slow]
    set shift [eco_latest_core_sink shift_slow]
    puts [format "ECO: latest core clock sink at slow %.3f ns in function, %.3f ns in shift" $function $shift]
    if {$shift <= $function + 0.01} break
    set enlarged ""
    foreach tap $taps {
        set master [[$tap getMaster] getName]
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
            $tap swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
            set enlarged "[$tap getName] from $master"
            break
        }
    }
    if {$enlarged eq ""} break
    puts "ECO: test clock tap $enlarged"
    eco_read_parasitics
}

# Buffers at the drivers of the nets that report_check_types lists now
proc eco_detour_buffers { } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set detours [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[regexp {^sg13g2_(IOPad|buf_4|buf_8|buf_16)} [[[$driver getInst] getMaster] getName]]} continue
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        dict set detours [$net getName] $driver
    }
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set prefix [expr {$::env(LAAGER_ECO_ROUND) == 1 ? "eco_detour" : "eco$::env(LAAGER_ECO_ROUND)_detour"}]
    dict for {name driver} $detours {
        set index $::eco_detour_count
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master ${prefix}_$index]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set net [$driver getNet]
        set input [odb::dbNet_create [ord::get_db_block] ${prefix}_${index}_net]
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        puts "ECO: sg13g2_buf_8 ${prefix}_$index at the driver of $name"
        incr ::eco_detour_count
    }
    return [dict size $detours]
}

# Nets that detour round an SRAM row have a slow edge or too much load in
# the extraction, which repair_design did not mend, since it judges a net
# that it changes on a straight Steiner tree (route-4: four nets of one load
# at up to 3.2 ns at slow, five at up to 320 fF). Ahead of that repair, each
# gets a strong buffer at its driver, which then drives the routed wire.
#
# Routes that the ECO changes move by a few percent, so the search takes
# nets over 90% of the limits: route-5's ECO left two nets at 303 and
# 311 fF that were under 300 fF before it. The design-wide limits set for
# the search are the tighter ones while it lasts. Capacitance then goes back
# to the Liberty's limits and transition to the flow's data bound. A net
# that a strong buffer already drives is left, since its own limit is four
# or more times higher.
set eco_detour_count 0
eco_each_mode {
    set_max_capacitance 0.27 [current_design]
    set_max_transition 2.25 [current_design]
}
set added [eco_detour_buffers]
eco_each_mode {
    set_max_capacitance 100.0 [current_design]
    set_max_transition $::data_transition [current_design]
}
if {$added > 0} {
    eco_read_parasitics
    eco_report "after the detour buffers"
}

# Antenna diodes count as loads in the Liberty's fanout limit of 8, but not
# in sign-off's. Route-3's ECO found 47 fanout violations on nets that
# carry up to 16 diodes and inserted 90 buffers for them, sg13g2_buf_1 on
# clock-gate enables among them. A net whose other loads are within the
# limit, and whose slew and capacitance are met, is held out of this repair.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violating [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        dict set violating $pin 1
    }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set diodes 0
    set others 0
    set pins {}
    foreach iterm [$net getITerms] {
        # The report names pins without the database's escapes
        lappend pins [string map {\\\[ \[ \\\] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            incr diodes
        } else {
            incr others
        }
    }
    if {$diodes == 0 || $diodes + $others <= 8 || $others > 8} continue
    set flagged 0
    foreach pin $pins {
        if {[dict exists $violating $pin]} {
            set flagged 1
            break
        }
    }
    if {$flagged} continue
    lappend held [get_nets [$net getName]]
}
puts "ECO: [llength $held] nets over the fanout limit only by their antenna diodes held out of repair_design"

# A routed net within the data bound keeps its extracted wires. The repair
# judges a net that it changes on placement estimates, so SLEW_MARGIN is for
# those nets, and applied to routed nets it would buffer nets that meet the
# bound as extracted.
eco_each_mode {
    set_max_transition [expr {$::data_transition * (1.0 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set margin_report [sta::redirect_string_end]
eco_each_mode {
    set_max_transition $::data_transition [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_report [sta::redirect_string_end]
set over_limit [dict create]
foreach line [split $limit_report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        dict set over_limit $pin 1
    }
}
set within [dict create]
foreach line [split $margin_report "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$net eq "" || [dict exists $within [get_full_name $net]]} continue
    set flagged 0
    foreach pin [get_pins -of_objects $net] {
        if {[dict exists $over_limit [get_full_name $pin]]} {
            set flagged 1
            break
        }
    }
    if {!$flagged} {
        dict set within [get_full_name $net] $net
    }
}
lappend held {*}[dict values $within]
puts "ECO: [dict size $within] nets over the slew margin but within the data bound held out of repair_design"
if {[llength $held] > 0} {
    set_dont_touch $held
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[llength $held] > 0} {
    unset_dont_touch $held
}
eco_report "after repair_design"

# A routed net that still has a data edge over the bound takes a strong
# buffer at its driver as well. repair_design judges it on a straight
# Steiner tree, and check201-1's _29289_, from an sg13g2_a22oi_1 round an SRAM
# row, kept its 1.487 ns edge after the repair had resized its neighbours.
if {[eco_detour_buffers] > 0} {
    eco_read_parasitics
    eco_report "after the buffers on the data bound"
}

# New and changed nets are judged on placement estimates until they are
# routed, so setup gets 0.1 ns more margin here than in the other stages
repair_timing -setup -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 0.1}] -repair_tns 100 -skip_last_gasp
# The input pads' hold is their delay cells', as in the tree stage
eco_each_mode {
    set_false_path -hold -from [all_inputs -no_clocks]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 200
eco_each_mode {
    unset_path_exceptions -hold -from [all_inputs -no_clocks]
}
eco_report "after repair_timing"
