# Hand-off views of the final database, one kind of view per session

set view $::env(HANDOFF_VIEW)

# Timing views need the corner's Liberty ahead of the database
if {$view eq "liberty"} {
    foreach library $::env(HANDOFF_LIBERTY) {
        read_liberty $library
    }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Abstract and netlists
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

    # Fillers, corners and bond pads have no signal pin and no model
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
            }
            if {[$master isFiller] || [string match COVER* [$master getType]] || !$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)
}

# Parasitics at nominal RC
if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
}

# Timing model of one corner in function mode
if {$view eq "liberty"} {
    read_sdc $::env(HANDOFF_SDC)

    # res_clk is a generated clock on its own output port, and the model
    # would relate that port to itself. Without it the port is timed from
    # pix_clk, as the result outputs are.
    delete_generated_clock [get_clocks res_clk]

    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name laager_chip_$::env(HANDOFF_CORNER) -cell_name laager_chip \
        $::env(HANDOFF_LIB)
}
