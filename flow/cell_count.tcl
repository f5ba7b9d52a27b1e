# Cell count of the synthesized netlist, buffers and ties counted apart

read_db $::env(LAAGER_DB)

set counts [dict create]
set area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob -- $name {
        RM_IHPSG13_*   { set kind macro }
        sg13g2_IOPad*  { set kind pad }
        sg13g2_buf_*   { set kind buffer }
        sg13g2_tie*    { set kind tie }
        sg13g2_sdf*    -
        sg13g2_df*     { set kind flip-flop }
        sg13g2_dlh*    -
        sg13g2_dll*    { set kind latch }
        sg13g2_*lgcp_* { set kind clock_gate }
        default        { set kind logic }
    }
    dict incr counts $kind
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $cell_area : $cell_area}]
}

set standard 0
set standard_area 0.0
foreach kind {logic flip-flop latch clock_gate} {
    if {[dict exists $counts $kind]} {
        incr standard [dict get $counts $kind]
        set standard_area [expr {$standard_area + [dict get $area $kind]}]
    }
}

set report [open $::env(LAAGER_REPORT) w]
foreach channel [list stdout $report] {
    puts $channel [format "%-32s %8s %12s" kind cells "area um2"]
    foreach kind {logic flip-flop latch clock_gate buffer tie macro pad} {
        if {![dict exists $counts $kind]} continue
        puts $channel [format "%-32s %8d %12.0f" $kind [dict get $counts $kind] [dict get $area $kind]]
    }
    puts $channel [format "%-32s %8d %12.0f" "cells without buffers and ties" $standard $standard_area]
}
close $report
