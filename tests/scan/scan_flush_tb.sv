// Scan shift of the gate-level chip at 25 MHz
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam realtime SHIFT_PERIOD = 40.0;
    localparam realtime PIX_PERIOD = 10.0;
    localparam realtime RING_PERIOD = 50.0;

    logic        core_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [9:0]  pix_d0 = '0;
    logic [9:0]  pix_d1 = '0;
    wire  [17:0] res_d0;
    wire  [17:0] res_d1;
    wire         res_valid;
    wire         res_clk;
    wire         ring_out;

    laager_chip dut (
        .core_clk   (core_clk),
        .pix_clk    (pix_clk),
        .pix_d0     (pix_d0),
        .pix_d1     (pix_d1),
        .pix_fval   (1'b0),
        .pix_lval   (1'b0),
        .pix_sstart (1'b0),
        .res_ready  (1'b0),
        .ring_clk   (ring_clk),
        .ring_in    (1'b0),
        .rst_n      (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .res_clk    (res_clk),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid),
        .ring_out   (ring_out)
    );

    // The other clocks keep running, which the test clock muxes must ignore
    always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Scan inputs change at the falling edge, outputs are read 5 ns before
    // the rising edge, so that a chain of n registers shows an input bit
    // exactly n samples later
    localparam int MAX_CYCLES = 8192;

    logic [15:0] stimulus [MAX_CYCLES];
    string       stimulus_file;
    string       trace_file;
    int          cycles;
    int          trace;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("trace=%s", trace_file)
            || !$value$plusargs("cycles=%d", cycles)
            || cycles > MAX_CYCLES) begin
            $display("scan_flush_tb: +stimulus, +trace and +cycles up to %0d are needed", MAX_CYCLES);
            $fatal(1);
        end
        $readmemb(stimulus_file, stimulus);
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $display("scan_flush_tb: cannot write %s", trace_file);
            $fatal(1);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(SHIFT_PERIOD / 2);
            core_clk = 1'b0;
            pix_d0[7:0] = stimulus[cycle][7:0];
            pix_d1[7:0] = stimulus[cycle][15:8];
            #(SHIFT_PERIOD / 2 - 5.0);
            $fdisplay(trace, "%b %b %b", res_d0, res_d1, res_valid);
            #5.0;
            core_clk = 1'b1;
        end

        $fclose(trace);
        $display("scan_flush_tb: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
