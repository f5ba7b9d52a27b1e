// Probes bound into the kit's SRAM and clock-gate models, for the runs bist_fault and clock_gates

// A probe finds its bank or lane by the wrapper instance names in its own
// path. The flattened netlists of the mutant check keep those names inside
// one escaped name, so the path is searched and not taken apart by dots.
function automatic int probe_find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
            return i;
    return -1;
endfunction

// Bank number as in BIST_FAIL: A0 to A3, then B0 to B3
function automatic int probe_bank(input string path);
    int at;
    at = probe_find(path, "u_bank_");
    if (at < 0 || at + 8 >= path.len())
        return -1;
    if (path[at + 7] != "a" && path[at + 7] != "b")
        return -1;
    if (path[at + 8] < "0" || path[at + 8] > "3")
        return -1;
    return (path[at + 7] == "b" ? 4 : 0) + int'(path[at + 8] - "0");
endfunction

function automatic int probe_lane(input string path, input string lane);
    int at;
    at = probe_find(path, lane);
    if (at < 0 || at + lane.len() >= path.len())
        return -1;
    if (path[at + lane.len()] < "0" || path[at + lane.len()] > "1")
        return -1;
    return int'(path[at + lane.len()] - "0");
endfunction

// Stuck bit: the planted value is written back into the array on every
// falling clock edge, so every read at a rising edge sees it
module sram_fault_probe (
    input logic clock
);

    import laager_tb_pkg::*;

    int bank = -1;

    initial begin
        bank = probe_bank($sformatf("%m"));
        if (bank >= 0)
            sram_probes++;
        else
            $display("BENCH FAIL probes: no bank in the SRAM path %m");
    end

    always @(negedge clock)
        if (bank >= 0 && stuck_banks[bank])
            SRAM_1P_behavioral_bm_bist.memory[stuck_address[bank]][stuck_bit[bank]] = stuck_value[bank];

endmodule

// Clock gate: counts the gated edges, and fails on one where the bench holds the gate idle
module gate_probe (
    input logic gated_clock
);

    import laager_tb_pkg::*;

    int gate = -1;

    initial begin
        string path;
        int bank;
        int lane;
        path = $sformatf("%m");
        bank = probe_bank(path);
        if (bank >= 0 && probe_find(path, "u_read_gate") >= 0)
            gate = READ_GATE + bank;
        else if (bank >= 0 && probe_find(path, "u_write_gate") >= 0)
            gate = WRITE_GATE + bank;
        else if (probe_find(path, "u_lane_gate") >= 0) begin
            lane = probe_lane(path, "u_acc_lane");
            if (lane >= 0)
                gate = ACC_GATE + lane;
            lane = probe_lane(path, "u_dec_lane");
            if (lane >= 0)
                gate = DEC_GATE + lane;
        end
        if (gate >= 0) begin
            gate_probes++;
            present_gates[gate] = 1'b1;
            gate_pulses[gate] = 0;
        end
    end

    always @(posedge gated_clock)
        if (gate >= 0) begin
            gate_pulses[gate]++;
            if (closed_gates[gate]) begin
                gate_faults++;
                $display("BENCH FAIL clock gate: the %s passed an edge %s (at %0t)", gate_name(gate), idle_reason,
                         $realtime);
                $error("the %s passed an edge %s", gate_name(gate), idle_reason);
            end
        end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault_probe u_fault_probe (.clock(CLK_MUX));
bind sg13g2_slgcp_1 gate_probe u_gate_probe (.gated_clock(GCLK));
