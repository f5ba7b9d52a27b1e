// Pad ring of Laager-SLD around its core. In scan test the sixteen scan
// inputs come from pix_d0[7:0] and pix_d1[7:0], res_d0[15:0] carry the scan
// outputs and the other result outputs are held at 0.
module laager_chip (
    input  wire        core_clk,
    input  wire        pix_clk,
    input  wire [9:0]  pix_d0,
    input  wire [9:0]  pix_d1,
    input  wire        pix_fval,
    input  wire        pix_lval,
    input  wire        pix_sstart,
    input  wire        res_ready,
    input  wire        ring_clk,
    input  wire        ring_in,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire        res_clk,
    output wire [17:0] res_d0,
    output wire [17:0] res_d1,
    output wire        res_valid,
    output wire        ring_out
);

    // Core side of the pads
    logic        core_clk_core;
    logic        pix_clk_core;
    logic [9:0]  pix_d0_core;
    logic [9:0]  pix_d1_core;
    logic        pix_fval_core;
    logic        pix_lval_core;
    logic        pix_sstart_core;
    logic        res_ready_core;
    logic        ring_clk_core;
    logic        ring_in_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        scan_enable;
    logic [17:0] res_d0_core;
    logic [17:0] res_d1_core;
    logic        res_valid_core;
    logic        ring_out_core;
    logic [17:0] res_d0_selected;
    logic [17:0] res_d1_selected;
    logic        res_valid_selected;
    logic [15:0] scan_out;
    logic [17:0] res_d0_test;

    // The kit's pad model has an inout pad pin, which Verilator refuses to
    // connect to an input port, so each input reaches its pad through a net.
    wire        core_clk_pad = core_clk;
    wire        pix_clk_pad = pix_clk;
    // Lint takes the bits of a bus on inout pins as driven, not read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  pix_d0_pad = pix_d0;
    wire [9:0]  pix_d1_pad = pix_d1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        pix_fval_pad = pix_fval;
    wire        pix_lval_pad = pix_lval;
    wire        pix_sstart_pad = pix_sstart;
    wire        res_ready_pad = res_ready;
    wire        ring_clk_pad = ring_clk;
    wire        ring_in_pad = ring_in;
    wire        rst_n_pad = rst_n;
    wire        test_mode_pad = test_mode;
    wire        scan_en_pad = scan_en;

    // Input pads
    sg13g2_IOPadIn pad_core_clk (.pad(core_clk_pad), .p2c(core_clk_core));
    sg13g2_IOPadIn pad_pix_clk (.pad(pix_clk_pad), .p2c(pix_clk_core));
    sg13g2_IOPadIn pad_pix_d0_0 (.pad(pix_d0_pad[0]), .p2c(pix_d0_core[0]));
    sg13g2_IOPadIn pad_pix_d0_1 (.pad(pix_d0_pad[1]), .p2c(pix_d0_core[1]));
    sg13g2_IOPadIn pad_pix_d0_2 (.pad(pix_d0_pad[2]), .p2c(pix_d0_core[2]));
    sg13g2_IOPadIn pad_pix_d0_3 (.pad(pix_d0_pad[3]), .p2c(pix_d0_core[3]));
    sg13g2_IOPadIn pad_pix_d0_4 (.pad(pix_d0_pad[4]), .p2c(pix_d0_core[4]));
    sg13g2_IOPadIn pad_pix_d0_5 (.pad(pix_d0_pad[5]), .p2c(pix_d0_core[5]));
    sg13g2_IOPadIn pad_pix_d0_6 (.pad(pix_d0_pad[6]), .p2c(pix_d0_core[6]));
    sg13g2_IOPadIn pad_pix_d0_7 (.pad(pix_d0_pad[7]), .p2c(pix_d0_core[7]));
    sg13g2_IOPadIn pad_pix_d0_8 (.pad(pix_d0_pad[8]), .p2c(pix_d0_core[8]));
    sg13g2_IOPadIn pad_pix_d0_9 (.pad(pix_d0_pad[9]), .p2c(pix_d0_core[9]));
    sg13g2_IOPadIn pad_pix_d1_0 (.pad(pix_d1_pad[0]), .p2c(pix_d1_core[0]));
    sg13g2_IOPadIn pad_pix_d1_1 (.pad(pix_d1_pad[1]), .p2c(pix_d1_core[1]));
    sg13g2_IOPadIn pad_pix_d1_2 (.pad(pix_d1_pad[2]), .p2c(pix_d1_core[2]));
    sg13g2_IOPadIn pad_pix_d1_3 (.pad(pix_d1_pad[3]), .p2c(pix_d1_core[3]));
    sg13g2_IOPadIn pad_pix_d1_4 (.pad(pix_d1_pad[4]), .p2c(pix_d1_core[4]));
    sg13g2_IOPadIn pad_pix_d1_5 (.pad(pix_d1_pad[5]), .p2c(pix_d1_core[5]));
    sg13g2_IOPadIn pad_pix_d1_6 (.pad(pix_d1_pad[6]), .p2c(pix_d1_core[6]));
    sg13g2_IOPadIn pad_pix_d1_7 (.pad(pix_d1_pad[7]), .p2c(pix_d1_core[7]));
    sg13g2_IOPadIn pad_pix_d1_8 (.pad(pix_d1_pad[8]), .p2c(pix_d1_core[8]));
    sg13g2_IOPadIn pad_pix_d1_9 (.pad(pix_d1_pad[9]), .p2c(pix_d1_core[9]));
    sg13g2_IOPadIn pad_pix_fval (.pad(pix_fval_pad), .p2c(pix_fval_core));
    sg13g2_IOPadIn pad_pix_lval (.pad(pix_lval_pad), .p2c(pix_lval_core));
    sg13g2_IOPadIn pad_pix_sstart (.pad(pix_sstart_pad), .p2c(pix_sstart_core));
    sg13g2_IOPadIn pad_res_ready (.pad(res_ready_pad), .p2c(res_ready_core));
    sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk_pad), .p2c(ring_clk_core));
    sg13g2_IOPadIn pad_ring_in (.pad(ring_in_pad), .p2c(ring_in_core));
    sg13g2_IOPadIn pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
    sg13g2_IOPadIn pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_core));
    sg13g2_IOPadIn pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_core));

    // Output pads, res_clk straight from the pix_clk pad
    sg13g2_IOPadOut16mA pad_res_clk (.pad(res_clk), .c2p(pix_clk_core));
    sg13g2_IOPadOut16mA pad_res_d0_0 (.pad(res_d0[0]), .c2p(res_d0_selected[0]));
    sg13g2_IOPadOut16mA pad_res_d0_1 (.pad(res_d0[1]), .c2p(res_d0_selected[1]));
    sg13g2_IOPadOut16mA pad_res_d0_2 (.pad(res_d0[2]), .c2p(res_d0_selected[2]));
    sg13g2_IOPadOut16mA pad_res_d0_3 (.pad(res_d0[3]), .c2p(res_d0_selected[3]));
    sg13g2_IOPadOut16mA pad_res_d0_4 (.pad(res_d0[4]), .c2p(res_d0_selected[4]));
    sg13g2_IOPadOut16mA pad_res_d0_5 (.pad(res_d0[5]), .c2p(res_d0_selected[5]));
    sg13g2_IOPadOut16mA pad_res_d0_6 (.pad(res_d0[6]), .c2p(res_d0_selected[6]));
    sg13g2_IOPadOut16mA pad_res_d0_7 (.pad(res_d0[7]), .c2p(res_d0_selected[7]));
    sg13g2_IOPadOut16mA pad_res_d0_8 (.pad(res_d0[8]), .c2p(res_d0_selected[8]));
    sg13g2_IOPadOut16mA pad_res_d0_9 (.pad(res_d0[9]), .c2p(res_d0_selected[9]));
    sg13g2_IOPadOut16mA pad_res_d0_10 (.pad(res_d0[10]), .c2p(res_d0_selected[10]));
    sg13g2_IOPadOut16mA pad_res_d0_11 (.pad(res_d0[11]), .c2p(res_d0_selected[11]));
    sg13g2_IOPadOut16mA pad_res_d0_12 (.pad(res_d0[12]), .c2p(res_d0_selected[12]));
    sg13g2_IOPadOut16mA pad_res_d0_13 (.pad(res_d0[13]), .c2p(res_d0_selected[13]));
    sg13g2_IOPadOut16mA pad_res_d0_14 (.pad(res_d0[14]), .c2p(res_d0_selected[14]));
    sg13g2_IOPadOut16mA pad_res_d0_15 (.pad(res_d0[15]), .c2p(res_d0_selected[15]));
    sg13g2_IOPadOut16mA pad_res_d0_16 (.pad(res_d0[16]), .c2p(res_d0_selected[16]));
    sg13g2_IOPadOut16mA pad_res_d0_17 (.pad(res_d0[17]), .c2p(res_d0_selected[17]));
    sg13g2_IOPadOut16mA pad_res_d1_0 (.pad(res_d1[0]), .c2p(res_d1_selected[0]));
    sg13g2_IOPadOut16mA pad_res_d1_1 (.pad(res_d1[1]), .c2p(res_d1_selected[1]));
    sg13g2_IOPadOut16mA pad_res_d1_2 (.pad(res_d1[2]), .c2p(res_d1_selected[2]));
    sg13g2_IOPadOut16mA pad_res_d1_3 (.pad(res_d1[3]), .c2p(res_d1_selected[3]));
    sg13g2_IOPadOut16mA pad_res_d1_4 (.pad(res_d1[4]), .c2p(res_d1_selected[4]));
    sg13g2_IOPadOut16mA pad_res_d1_5 (.pad(res_d1[5]), .c2p(res_d1_selected[5]));
    sg13g2_IOPadOut16mA pad_res_d1_6 (.pad(res_d1[6]), .c2p(res_d1_selected[6]));
    sg13g2_IOPadOut16mA pad_res_d1_7 (.pad(res_d1[7]), .c2p(res_d1_selected[7]));
    sg13g2_IOPadOut16mA pad_res_d1_8 (.pad(res_d1[8]), .c2p(res_d1_selected[8]));
    sg13g2_IOPadOut16mA pad_res_d1_9 (.pad(res_d1[9]), .c2p(res_d1_selected[9]));
    sg13g2_IOPadOut16mA pad_res_d1_10 (.pad(res_d1[10]), .c2p(res_d1_selected[10]));
    sg13g2_IOPadOut16mA pad_res_d1_11 (.pad(res_d1[11]), .c2p(res_d1_selected[11]));
    sg13g2_IOPadOut16mA pad_res_d1_12 (.pad(res_d1[12]), .c2p(res_d1_selected[12]));
    sg13g2_IOPadOut16mA pad_res_d1_13 (.pad(res_d1[13]), .c2p(res_d1_selected[13]));
    sg13g2_IOPadOut16mA pad_res_d1_14 (.pad(res_d1[14]), .c2p(res_d1_selected[14]));
    sg13g2_IOPadOut16mA pad_res_d1_15 (.pad(res_d1[15]), .c2p(res_d1_selected[15]));
    sg13g2_IOPadOut16mA pad_res_d1_16 (.pad(res_d1[16]), .c2p(res_d1_selected[16]));
    sg13g2_IOPadOut16mA pad_res_d1_17 (.pad(res_d1[17]), .c2p(res_d1_selected[17]));
    sg13g2_IOPadOut16mA pad_res_valid (.pad(res_valid), .c2p(res_valid_selected));
    sg13g2_IOPadOut30mA pad_ring_out (.pad(ring_out), .c2p(ring_out_core));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd pad_vdd_west ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_east ();
    (* keep *) sg13g2_IOPadVdd pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss pad_vss_west ();
    (* keep *) sg13g2_IOPadVss pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadVss pad_vss_east ();
    (* keep *) sg13g2_IOPadVss pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();

    // Scan outputs on res_d0[15:0], zeros on the other result outputs
    assign res_d0_test = {2'b00, scan_out};

    for (genvar i = 0; i < 18; i++) begin : result_select
        test_mux u_res_d0 (
            .functional_data (res_d0_core[i]),
            .test_data       (res_d0_test[i]),
            .select          (test_mode_core),
            .data            (res_d0_selected[i])
        );

        test_mux u_res_d1 (
            .functional_data (res_d1_core[i]),
            .test_data       (1'b0),
            .select          (test_mode_core),
            .data            (res_d1_selected[i])
        );
    end

    test_mux u_res_valid_select (
        .functional_data (res_valid_core),
        .test_data       (1'b0),
        .select          (test_mode_core),
        .data            (res_valid_selected)
    );

    // scan_en is read only in test mode. This gate drives the clock gates'
    // test enable and, once the flow has inserted scan, every scan select.
    (* keep *)
    sg13g2_and2_1 u_scan_enable (
        .A (scan_en_core),
        .B (test_mode_core),
        .X (scan_enable)
    );

    // Core
    laager_core u_core (
        .core_clk   (core_clk_core),
        .pix_clk    (pix_clk_core),
        .ring_clk   (ring_clk_core),
        .rst_n      (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_enable),
        .pix_d0     (pix_d0_core),
        .pix_d1     (pix_d1_core),
        .pix_fval   (pix_fval_core),
        .pix_lval   (pix_lval_core),
        .pix_sstart (pix_sstart_core),
        .res_ready  (res_ready_core),
        .ring_in    (ring_in_core),
        .res_d0     (res_d0_core),
        .res_d1     (res_d1_core),
        .res_valid  (res_valid_core),
        .ring_out   (ring_out_core),
        .scan_in    ({pix_d1_core[7:0], pix_d0_core[7:0]}),
        .scan_out   (scan_out)
    );

endmodule
