# A copy of a clock-tree database with three clock faults: a delay cell in
# place of the first trunk buffer, one flip-flop clocked straight from the
# clock pad, and the trunk's non-default rule taken off.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/4_cts.odb \
#   LAAGER_BAD_DB=build/own-checks/bad/clock.odb openroad -exit tests/cases/own_checks/clock_damage.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]

# Trunk: the nets from the core_clk pad up to the first that branches
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set net $pad_net
set first_buffer ""
while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    $net setNonDefaultRule NULL
    set inst [[lindex $loads 0] getInst]
    if {$first_buffer eq "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set first_buffer $inst
    }
    set net [[$inst findITerm X] getNet]
}
$first_buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "trunk buffer [$first_buffer getName] is now a delay cell"

# One flip-flop on a clock net moves to the pad's own net
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $pad_net
        puts "[$inst getName] is clocked from [$pad_net getName]"
        break
    }
}

write_db $::env(LAAGER_BAD_DB)
