// Reset of the gate-level chip from an unknown state, in four-state logic
`timescale 1ns / 1ps

module reset_x_tb;

    localparam realtime CORE_PERIOD = 8.695;
    localparam realtime PIX_PERIOD = 10.0;
    localparam realtime RING_PERIOD = 50.0;
    localparam realtime RESET_AT = 1.0;

    logic        core_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b1;
    wire  [17:0] res_d0;
    wire  [17:0] res_d1;
    wire         res_valid;
    wire         res_clk;
    wire         ring_out;

    // Function mode with every input at a defined idle value
    laager_chip dut (
        .core_clk   (core_clk),
        .pix_clk    (pix_clk),
        .pix_d0     (10'd0),
        .pix_d1     (10'd0),
        .pix_fval   (1'b0),
        .pix_lval   (1'b0),
        .pix_sstart (1'b0),
        .res_ready  (1'b1),
        .ring_clk   (ring_clk),
        .ring_in    (1'b0),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .res_clk    (res_clk),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid),
        .ring_out   (ring_out)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Registers start unknown, as Icarus leaves them
    string    dump_file;
    realtime  reset_ns;
    realtime  end_ns;

    initial begin
        if (!$value$plusargs("dump=%s", dump_file)
            || !$value$plusargs("reset_ns=%f", reset_ns)
            || !$value$plusargs("end_ns=%f", end_ns)) begin
            $display("reset_x_tb: +dump, +reset_ns and +end_ns are needed");
            $fatal(1);
        end
        $dumpfile(dump_file);
        $dumpvars(0, core_clk, pix_clk, ring_clk, rst_n, res_valid, ring_out, res_clk, res_d0, res_d1);
`include "watch_list.svh"

        #(RESET_AT);
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
        #(end_ns - RESET_AT - reset_ns);
        $display("reset_x_tb: reset of %0.1f ns, released at %0.1f ns, ended at %0.1f ns",
                 reset_ns, RESET_AT + reset_ns, end_ns);
        $finish;
    end

endmodule
