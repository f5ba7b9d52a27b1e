# A copy of a database with one spare removed, one spare tie cut off from
# the inputs that it ties, one spare register's clock pin taken off its
# clock leaf and tied low again, and one CHIP_ID tie cell no longer dont_touch and
# driving a second read-logic input, taken from a tie of the other value, for
# check_spares.py to fail on
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/6_final.odb \
#   LAAGER_BAD_DB=build/own-checks/bad/spares.odb openroad -exit tests/cases/own_checks/spare_damage.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]

proc spare { name } {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 240 "No cell $name to damage"
    }
    $inst setDoNotTouch 0
    return $inst
}

odb::dbInst_destroy [spare spare_0_mux2_0]
[[spare spare_1_tielo_1] findITerm L_LO] disconnect
set clock_pin [[spare spare_2_flop_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[spare spare_2_tielo_1] findITerm L_LO] getNet]

# A load of a tie of the other value moves to the first tie
set chip_id_ties {}
foreach inst [$block getInsts] {
    if {[string match *u_chip_id.* [$inst getName]]
        && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend chip_id_ties $inst
    }
}
if {[llength $chip_id_ties] < 2} {
    utl::error FLW 241 "Found [llength $chip_id_ties] CHIP_ID tie cells"
}
set chip_id_ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chip_id_ties]
set first [lindex $chip_id_ties 0]
set second ""
foreach inst $chip_id_ties {
    if {[[$inst getMaster] getName] ne [[$first getMaster] getName]} {
        set second $inst
        break
    }
}
if {$second eq ""} {
    utl::error FLW 242 "No CHIP_ID tie of the other value"
}
$first setDoNotTouch 0
proc tie_output { inst } {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
set load ""
foreach iterm [[[tie_output $second] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set load $iterm
    }
}
$load disconnect
$load connect [[tie_output $first] getNet]
puts "Removed spare_0_mux2_0, cut spare_1_tielo_1 off, tied spare_2_flop_0/CLK low, moved [[$load getInst] getName]/[[$load getMTerm] getName] to [$first getName]"

write_db $::env(LAAGER_BAD_DB)
