# Scan flip-flops, placed from the start so that placement carries them.
# scan_replace fails on this kit once the power grid is built, so it runs
# here, ahead of the grid.

source flow/checks.tcl

scan_replace

# The enable comes from the scan_en pad. Until the chains are stitched, each
# flip-flop's scan input takes its own output, which leaves no scan pin
# floating.
set block [ord::get_db_block]
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {[[$iterm getMTerm] getName] eq "pad" && $core_side ne "NULL"} {
        set scan_enable [$core_side getNet]
    }
}
if {$scan_enable eq ""} {
    utl::error FLW 110 "No pad found on port scan_en"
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
