# Scan flip-flops, placed from the start so that placement carries them.
# scan_replace fails on this kit once the power grid is built, so it runs
# here, ahead of the grid.

source flow/checks.tcl

scan_replace

# The scan select is scan_en qualified by test_mode, from the AND gate that
# the RTL places behind the two pads, so scan_en is never read in function.
# Until the chains are stitched, each flip-flop's scan input takes its own
# output, which leaves no scan pin floating.
set block [ord::get_db_block]
set scan_gate [$block findInst u_scan_enable]
if {$scan_gate eq "NULL"} {
    utl::error FLW 110 "No scan enable gate u_scan_enable"
}
set scan_enable [[$scan_gate findITerm X] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 111 "The scan enable gate drives no net"
}

set replaced 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set scan_select [$inst findITerm SCE]
    if {$scan_data eq "NULL" || $scan_select eq "NULL"} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    $scan_select connect $scan_enable
    $scan_data connect [$output getNet]
    incr replaced
}
puts "Scan flip-flops: $replaced"

check_flow_constraints "after scan replacement"
