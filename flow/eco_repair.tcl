# The ECO's repairs on sign-off's parasitics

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
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    lappend held [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
puts "ECO: [llength $held] nets over the fanout limit only by their antenna diodes held out of repair_design"
if {[llength $held] > 0} {
    set_dont_touch $held
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[llength $held] > 0} {
    unset_dont_touch $held
}
eco_report "after repair_design"

# New and changed nets are judged on placement estimates until they are
# routed, so setup gets 0.1 ns more margin here than in the other stages
repair_timing -setup -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 0.1}] -repair_tns 100 -skip_last_gasp
# The input pads' hold is their delay cells', as in the tree stage
set_false_path -hold -from [all_inputs -no_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 200
unset_path_exceptions -hold -from [all_inputs -no_clocks]
eco_report "after repair_timing"
