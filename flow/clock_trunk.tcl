# The core clock trunk, from the corner pad to the tree's first branch at the
# spine centre, on a rule of double width and spacing. A trunk net may also
# feed a test clock mux's tap: the trunk goes on along the load that carries
# most of the sinks.

set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
}

set net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
        set net [$output getNet]
    }
}
if {$net eq ""} {
    utl::error FLW 160 "No input pad on port core_clk"
}

# Clock sinks at or below an input pin
set ::trunk_sink_counts [dict create]
proc trunk_sinks { iterm } {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {[dict exists $::trunk_sink_counts $key]} {
        return [dict get $::trunk_sink_counts $key]
    }
    set count 1
    if {[regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        set count 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr count [trunk_sinks $load]
                }
            }
        }
    }
    dict set ::trunk_sink_counts $key $count
    return $count
}

set trunk {}
while {1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk [$net getName]
    set total 0
    set main ""
    set most 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set count [trunk_sinks $iterm]
        incr total $count
        if {$count > $most} {
            set most $count
            set main $iterm
        }
    }
    if {$main eq "" || 2 * $most <= $total || ![string match sg13g2_buf_* [[[$main getInst] getMaster] getName]]} {
        break
    }
    set net [[[$main getInst] findITerm X] getNet]
}
puts "Clock trunk nets: [join $trunk {, }]"
