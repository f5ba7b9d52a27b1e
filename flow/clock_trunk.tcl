# The core clock trunk, from the corner pad to the tree's first branch near
# the centre of the spine, on a rule of double width and spacing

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

# Follow single loads through buffers, and take the net that branches too
set trunk {}
while {1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set net [[[lindex $loads 0] findITerm X] getNet]
}
puts "Clock trunk nets: [join $trunk {, }]"
