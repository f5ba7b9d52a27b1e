# A placed database with two broken scan chains: one chain cut after a
# synchronizer's first stage, which then drives the chain's test mux, and the
# scan input of the chain from pix_d1[3] left open.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/3_place.odb \
#   LAAGER_BAD_DB=build/floorplan-bad/broken_chains.odb openroad -exit tests/cases/floorplan/broken_chains.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]

# The next link of a chain on a net, through repair buffers
proc chain_links { net } {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set found [concat $found [chain_links [[$inst findITerm X] getNet]]]
        } elseif {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name])
                  || ($pin eq "A1" && [string match *u_res_d0.u_cell $name])} {
            lappend found $iterm
        }
    }
    return $found
}

proc next_link { net } {
    set links [chain_links $net]
    if {[llength $links] != 1} {
        error "[llength $links] chain links on [$net getName]"
    }
    return [lindex $links 0]
}

# Cut after the first synchronizer stage found, and end the chain there
set first ""
foreach inst [$block getInsts] {
    if {[regexp {\.stage1\$} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set first $inst
        break
    }
}
if {$first eq ""} {
    error "no synchronizer first stage with a scan input"
}
set first_output [[$first findITerm Q] getNet]
set second_link [next_link $first_output]
set link $second_link
while {[[$link getMTerm] getName] ne "A1"} {
    set link [next_link [[[$link getInst] findITerm Q] getNet]]
}
$second_link disconnect
$link disconnect
$link connect $first_output
puts "Chain cut after [$first getName], which drives [[$link getInst] getName]"

# Scan input of the chain from pix_d1[3] left open
set scan_in ""
foreach iterm [[[$block findBTerm {pix_d1[3]}] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} {
        set scan_in [$core_side getNet]
    }
}
if {$scan_in eq ""} {
    error "no input pad on pix_d1\[3\]"
}
set link [next_link $scan_in]
$link disconnect
puts "Scan input pix_d1\[3\] no longer drives [[$link getInst] getName]"

write_db $::env(LAAGER_BAD_DB)
