// Result transmitter. The output registers take a pair from the result
// buffer only while the synchronized res_ready is high. From a res_ready
// that is low at a res_clk edge, the synchronizer and the output register
// let at most four more pairs out, the port's ready latency.
module res_tx (
    input  logic        pix_clock,
    input  logic        pix_rst_n,
    // The pad ring selects the scan outputs in test mode, so test_mode is
    // not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        res_ready,
    input  logic        fifo_valid,
    input  logic [35:0] fifo_data,
    output logic        fifo_ready,
    output logic [17:0] res_d0,
    output logic [17:0] res_d1,
    output logic        res_valid
);

    logic ready_seen;

    synchronizer u_ready_sync (
        .clock    (pix_clock),
        .reset_n  (pix_rst_n),
        .data_in  (res_ready),
        .data_out (ready_seen)
    );

    assign fifo_ready = ready_seen;

    // Output registers
    always_ff @(posedge pix_clock or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            res_valid <= 1'b0;
            res_d0 <= '0;
            res_d1 <= '0;
        end else begin
            res_valid <= fifo_valid & ready_seen;
            res_d0 <= fifo_data[17:0];
            res_d1 <= fifo_data[35:18];
        end
    end

endmodule
