# Clock report: insertion delay and skew per corner in function, and the
# trunk's rule and layers. Written to LAAGER_CLOCK_REPORT.

set report [open $::env(LAAGER_CLOCK_REPORT) w]
puts $report "Clock report, [file rootname [file tail $::env(LAAGER_CLOCK_REPORT)]]"
puts $report "Insertion delay counts from the clock's port, through its input pad, to the"
puts $report "clock pins of registers, latches and SRAMs, with test_mode 0."
puts $report ""

# Function mode, so that core_clk reaches only its own domain
set_case_analysis 0 [get_ports test_mode]
puts $report [format "%-9s %-6s %10s %10s %8s" clock corner "min ns" "max ns" "skew ns"]
foreach clock {core_clk pix_clk ring_clk} {
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 3
        set text [sta::redirect_string_end]

        # The rising edge at rising-edge sinks comes first
        regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $text -> low high skew
        puts $report [format "%-9s %-6s %10.3f %10.3f %8.3f" $clock $corner $low $high $skew]
        set details($clock,$corner) $text
    }
}
unset_case_analysis [get_ports test_mode]

# Trunk nets, their rule and the layers of their wires
puts $report ""
puts $report "Trunk from the core_clk pad to the first branch"
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
                set previous ""
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                if {$previous ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $previous 0]) \
                        + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $length
                }
                set previous $point
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                set previous ""
            }
        }
    }
    set layers {}
    dict for {layer length} $lengths {
        lappend layers [format "%s %.0f um" $layer [ord::dbu_to_microns $length]]
    }
    if {$layers eq ""} {
        set layers [list "not routed yet"]
    }
    set widths {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 6} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        lappend widths [format "%s width %.2f spacing %.2f" [$layer getName] \
            [ord::dbu_to_microns [$layer_rule getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]]]
    }
    puts $report "  net [$net getName], rule [$rule getName]"
    puts $report "    wires: [join $layers {, }]"
    puts $report "    rule: [join $widths {, }]"
}

puts $report ""
foreach clock {core_clk pix_clk ring_clk} {
    foreach corner $::env(CORNERS) {
        puts $report "$clock at $corner"
        puts $report $details($clock,$corner)
    }
}
close $report
puts "Clock report written to $::env(LAAGER_CLOCK_REPORT)"
