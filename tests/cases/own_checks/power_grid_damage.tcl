# A copy of a database whose ten supply straps, from the core supply pads to
# the core ring, are narrowed to 1 um, so that each carries its pad's current
# at far more than the LEF's limit.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/6_final.odb \
#   LAAGER_BAD_DB=build/own-checks/bad/power_grid.odb openroad -exit tests/cases/own_checks/power_grid_damage.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]
set narrow [ord::microns_to_dbu 1.0]

set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        lappend pads [$inst getBBox]
    }
}

set count 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            foreach pad $pads {
                if {$x1 <= [$pad xMin] || $x0 >= [$pad xMax] || $y1 <= [$pad yMin] || $y0 >= [$pad yMax]} continue
                set layer [$box getTechLayer]
                if {$x1 - $x0 < $y1 - $y0} {
                    set middle [expr {($x0 + $x1) / 2}]
                    set x0 [expr {$middle - $narrow / 2}]
                    set x1 [expr {$x0 + $narrow}]
                } else {
                    set middle [expr {($y0 + $y1) / 2}]
                    set y0 [expr {$middle - $narrow / 2}]
                    set y1 [expr {$y0 + $narrow}]
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
                incr count
                break
            }
        }
    }
}
if {$count != 10} {
    error "$count supply straps narrowed, not 10"
}
puts "$count supply straps narrowed to 1 um"

write_db $::env(LAAGER_BAD_DB)
