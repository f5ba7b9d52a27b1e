# Gate-level netlist of a placed or routed database, without the cells that
# have no function (bond pads, taps, fillers, antenna diodes, supply pads)

read_db $::env(SCAN_FLUSH_DB)

set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set type [$master getType]
        if {$signal_pins == 0 || [lsearch -glob $physical_types $type] >= 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(SCAN_FLUSH_NETLIST)
