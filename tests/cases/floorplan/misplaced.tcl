# A placed database with three floorplan faults: bank A3's SRAM turned to R0,
# so that its pins face the central band, a cell in bank B0's halo, and the
# pads of pix_clk and res_ready swapped between the west and north edges.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/3_place.odb \
#   LAAGER_BAD_DB=build/floorplan-case.odb openroad -exit tests/cases/floorplan/misplaced.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_bank_a3*u_macro [$inst getName]]} {
        set before [$inst getBBox]
        set left [$before xMin]
        set bottom [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] x y
        set after [$inst getBBox]
        $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
        $inst setPlacementStatus FIRM
    }
    if {[string match *u_bank_b0*u_macro [$inst getName]]} {
        set sram [$inst getBBox]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation [expr {[$sram xMin] + 20000}] [expr {[$sram yMax] + 2000}]
        break
    }
}

proc pad_of { port } {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
}
set west [pad_of pix_clk]
set north [pad_of res_ready]
set west_place [list [$west getOrient] {*}[$west getLocation]]
set north_place [list [$north getOrient] {*}[$north getLocation]]
foreach {pad place} [list $west $north_place $north $west_place] {
    $pad setPlacementStatus PLACED
    $pad setOrient [lindex $place 0]
    $pad setLocation [lindex $place 1] [lindex $place 2]
    $pad setPlacementStatus FIRM
}

write_db $::env(LAAGER_BAD_DB)
