# A signal net that runs 100 um on TopMetal1 and 50 um on TopMetal2 inside
# the core, for check_signal_layers.py to fail on
read_db $::env(LAAGER_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 200000}]
set y [expr {[$core yMin] + 200000}]

set net [odb::dbNet_create $block own_check_bad_signal]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 100000}]
$encoder newPath [$tech findLayer TopMetal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 50000}] $y
$encoder end

write_db $::env(LAAGER_BAD_DB)
