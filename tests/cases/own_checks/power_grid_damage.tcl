# A copy of a database whose ten supply straps, from the core supply pads to
# the core ring, are narrowed to 1 um, so that each carries its pad's current
# at far more than the LEF's limit, and whose VSS rails lose their via stacks
# over a 400 um band of the channels and the central band, so that they carry
# their cells' current out of it.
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

# Every via of the VSS stacks that stand on Metal1 within the band
set core [$block getCoreArea]
set band_low [expr {[$core xMin] + [ord::microns_to_dbu 300]}]
set band_high [expr {$band_low + [ord::microns_to_dbu 400]}]
set stacks {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[[$via getBottomLayer] getName] eq "Metal1" && $x > $band_low && $x < $band_high} {
            dict set stacks "$x [expr {([$box yMin] + [$box yMax]) / 2}]" 1
        }
    }
}
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        if {[dict exists $stacks "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"]} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {[dict size $stacks] < 1000} {
    error "[dict size $stacks] VSS rail stacks found in the band, expected thousands"
}
puts "[dict size $stacks] VSS rail stacks removed ($removed vias)"

write_db $::env(LAAGER_BAD_DB)
