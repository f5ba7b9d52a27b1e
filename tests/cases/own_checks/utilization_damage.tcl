# A copy of a placed database with one standard cell in four removed, so that
# the cells fill about three quarters of the area that they had.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/3_place.odb \
#   LAAGER_BAD_DB=build/own-checks/bad/utilization.odb openroad -exit tests/cases/own_checks/utilization_damage.tcl

read_db $::env(LAAGER_DB)

set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [incr index] % 4 == 0} {
        odb::dbInst_destroy $inst
    }
}
puts "[expr {$index / 4}] of $index cells removed"

write_db $::env(LAAGER_BAD_DB)
