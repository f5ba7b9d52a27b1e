// Types shared by the testbench modules
package laager_tb_pkg;

    typedef enum int {
        EXACT,
        ZERO,
        PREFIX
    } window_kind_t;

    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM
    } ready_mode_t;

    // Probes that tb/laager_probes.sv binds into the kit's SRAM and clock-gate
    // models. Only the bench build with that file has them, and the runs
    // bist_fault and clock_gates fail without them.
    localparam int BANKS = 8;
    localparam int GATES = 20;

    // Gate numbers: the read gates of A0 to B3, their write gates, then the
    // accumulation lanes and the decode lanes
    localparam int READ_GATE = 0;
    localparam int WRITE_GATE = 8;
    localparam int ACC_GATE = 16;
    localparam int DEC_GATE = 18;

    localparam logic [GATES-1:0] BANKS_A = 20'h00F0F;
    localparam logic [GATES-1:0] BANKS_B = 20'h0F0F0;
    localparam logic [GATES-1:0] READ_GATES = 20'h000FF;
    localparam logic [GATES-1:0] ACC_LANES = 20'h30000;
    localparam logic [GATES-1:0] DEC_LANES = 20'hC0000;
    localparam logic [GATES-1:0] ALL_GATES = 20'hFFFFF;

    // Stuck bits, one per bank at most
    int sram_probes = 0;
    logic [BANKS-1:0] stuck_banks = '0;
    int unsigned stuck_address [BANKS];
    int unsigned stuck_bit [BANKS];
    logic stuck_value [BANKS];

    // Gates that must stay closed at present, and what each gate did
    int gate_probes = 0;
    logic [GATES-1:0] present_gates = '0;
    logic [GATES-1:0] closed_gates = '0;
    string idle_reason = "";
    int unsigned gate_pulses [GATES];
    int unsigned gate_faults = 0;

    function automatic string gate_name(input int gate);
        string bank;
        bank = $sformatf("%s%0d", gate % 8 < 4 ? "A" : "B", gate % 4);
        if (gate < WRITE_GATE)
            return {"read gate of bank ", bank};
        else if (gate < ACC_GATE)
            return {"write gate of bank ", bank};
        else if (gate < DEC_GATE)
            return $sformatf("gate of accumulation lane %0d", gate - ACC_GATE);
        else
            return $sformatf("gate of decode lane %0d", gate - DEC_GATE);
    endfunction

endpackage
