# A copy of a routed database whose first core clock trunk net, from the
# core_clk pad, is laid again on Metal2 up and Metal3 across, as route-2's
# trunk ran, in place of TopMetal1 and Metal5.
#   LAAGER_DB=build/laager/results/ihp-sg13g2/laager/base/6_final.odb \
#   LAAGER_BAD_DB=build/own-checks/bad/clock_layers.odb openroad -exit tests/cases/own_checks/clock_trunk_layers.tcl

read_db $::env(LAAGER_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pad net and its one load
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_pin [[$iterm getInst] findITerm p2c]
    }
}
set net [$pad_pin getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set load_pin $iterm
    }
}
lassign [$pad_pin getAvgXY] - x0 y0
lassign [$load_pin getAvgXY] - x1 y1

# Metal2 from the pad, Metal3 to the load
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x0 $y1
$encoder addTechVia [$tech findVia Via2_YX]
$encoder addPoint $x1 $y1
$encoder end
puts "[$net getName] runs on Metal2 and Metal3 from ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0])\
    to ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) um"

write_db $::env(LAAGER_BAD_DB)
