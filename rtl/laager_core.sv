// Laager-SLD core: the pixel receiver, sequencer, eight state banks with their
// accumulation and decode lanes, the result buffer and transmitter, memory
// BIST and the register ring, with the clock muxes and reset synchronizers of
// the three clock domains. DECODE_LANES sets one or two decode lanes.
module laager_core #(
    parameter int DECODE_LANES = 2
) (
    input  logic        core_clk,
    input  logic        pix_clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [9:0]  pix_d0,
    input  logic [9:0]  pix_d1,
    input  logic        pix_fval,
    input  logic        pix_lval,
    input  logic        pix_sstart,

    output logic [17:0] res_d0,
    output logic [17:0] res_d1,
    output logic        res_valid,
    input  logic        res_ready,

    input  logic        ring_in,
    output logic        ring_out,

    // Scan chains are stitched into the netlist
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out
);

    localparam int RESULT_DEPTH = (DECODE_LANES == 2) ? 160 : 16;

    // Edges from the sequencer's issue register to the result buffer's
    // write: bank pin register, SRAM read and read register, the one-lane
    // build's channel register, 13 lane stages, and the write itself.
    localparam int WRITE_DELAY = 3 + ((DECODE_LANES == 2) ? 0 : 1) + 13 + 1;

    // Pairs issued in the cycle of a decision and the WRITE_DELAY cycles
    // before it can all still be written, so the pass goes on only while
    // the buffer has room for them all. One lane makes a pair of two issues.
    localparam int RESULT_THRESHOLD = (DECODE_LANES == 2) ? WRITE_DELAY + 1 : (WRITE_DELAY + 2) / 2;

    // Clocks and resets
    logic        pix_clock;
    logic        ring_clock;
    logic        core_rst_n;
    logic        pix_rst_n;
    logic        ring_rst_n;
    logic        test_enable;

    // Pixel receiver to sequencer
    logic        entry_valid;
    logic [1:0]  entry_kind;
    logic [9:0]  entry_d0;
    logic [9:0]  entry_d1;
    logic        entry_ready;
    logic        entry_lost_before;
    logic        entry_lost_after;
    logic        restart_hold;
    logic        flush;

    // Sequencer issue
    logic [7:0]  bank_access;
    logic        bank_read;
    logic [8:0]  bank_address;
    logic [1:0]  lane_valid;
    logic        lane_clear;
    logic        lane_projector;
    logic        lane_odd;
    logic [3:0]  lane_frame_type;
    logic [9:0]  lane_pixel0;
    logic [9:0]  lane_pixel1;
    logic [9:0]  sat_level;
    logic        decode_valid;
    logic        decode_odd;
    // Only the one-lane build reads the slice of a pass issue
    // verilator lint_off UNUSEDSIGNAL
    logic        decode_pixel_odd;
    // verilator lint_on UNUSEDSIGNAL
    logic [9:0]  min_modulation;
    logic [15:0] agree_tolerance;
    logic        fusion_reject;

    // Banks, indexed A0 to A3 then B0 to B3
    logic [63:0] read_word [8];
    logic [63:0] write_word [2];
    logic [7:0]  bank_fail;

    // Memory BIST
    logic        bist_select;
    logic        bist_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic        bist_data;
    logic        bist_clear;
    logic        sequencer_idle;

    // Results
    logic        result_valid0;
    logic [17:0] result0;
    logic [17:0] result1;
    logic        results_valid;
    logic        start_accepted;
    logic        start_dropped;
    logic        sequence_bad;
    logic        pass_start;
    logic        windows_full;
    logic        pass_ready;
    logic [7:0]  free_entries;
    logic        window_sent;
    logic        write_valid;
    logic [35:0] write_data;
    logic        fifo_valid;
    logic [35:0] fifo_data;
    logic        fifo_ready;

    // Registers
    logic [6:0]  register_address;
    logic        register_write;
    logic [15:0] register_write_data;
    logic [15:0] register_read_data;
    logic [9:0]  cfg_min_modulation;
    logic [15:0] cfg_agree_tolerance;
    logic        cfg_fusion_reject;
    logic [9:0]  cfg_sat_level;
    logic        cmd_restart;
    logic        cmd_bist_start;
    logic        cmd_bist_abort;
    logic        status_sequence_active;
    logic        status_pass_active;
    logic        status_bist_running;
    logic        status_bist_done;
    logic        status_bist_pass;
    logic        status_bist_aborted;
    logic        status_windows_owed;
    logic [15:0] pass_cycles;
    logic [7:0]  result_peak;
    logic        event_frame_error;
    logic        event_sequence_dropped;
    logic        event_stray_frame;
    logic        event_bist_refused;
    logic        event_window_overflow;
    logic        event_pixel_overflow;
    logic        event_window_done;

    assign scan_out = 16'd0;
    assign test_enable = test_mode | scan_en;

    // Clock muxes and reset synchronizers
    clock_mux u_pix_clock_mux (
        .functional_clock (pix_clk),
        .test_clock       (core_clk),
        .select           (test_mode),
        .clock            (pix_clock)
    );

    clock_mux u_ring_clock_mux (
        .functional_clock (ring_clk),
        .test_clock       (core_clk),
        .select           (test_mode),
        .clock            (ring_clock)
    );

    reset_sync u_core_reset (
        .clock        (core_clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clock        (pix_clock),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (pix_rst_n)
    );

    reset_sync u_ring_reset (
        .clock        (ring_clock),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (ring_rst_n)
    );

    // Pixel receiver
    pix_rx u_pix_rx (
        .pix_clock         (pix_clock),
        .core_clock        (core_clk),
        .rst_n             (rst_n),
        .restart           (restart_hold),
        .test_mode         (test_mode),
        .pix_d0            (pix_d0),
        .pix_d1            (pix_d1),
        .pix_fval          (pix_fval),
        .pix_lval          (pix_lval),
        .pix_sstart        (pix_sstart),
        .entry_ready       (entry_ready),
        .entry_valid       (entry_valid),
        .entry_kind        (entry_kind),
        .entry_d0          (entry_d0),
        .entry_d1          (entry_d1),
        .entry_lost_before (entry_lost_before),
        .entry_lost_after  (entry_lost_after)
    );

    // Sequencer
    frame_seq #(
        .DECODE_LANES     (DECODE_LANES),
        .RESULT_THRESHOLD (RESULT_THRESHOLD)
    ) u_frame_seq (
        .clock                  (core_clk),
        .reset_n                (core_rst_n),
        .cmd_restart            (cmd_restart),
        .entry_valid            (entry_valid),
        .entry_kind             (entry_kind),
        .entry_d0               (entry_d0),
        .entry_d1               (entry_d1),
        .entry_ready            (entry_ready),
        .entry_lost_before      (entry_lost_before),
        .entry_lost_after       (entry_lost_after),
        .restart_hold           (restart_hold),
        .flush                  (flush),
        .bist_running           (status_bist_running),
        .sequencer_idle         (sequencer_idle),
        .cfg_min_modulation     (cfg_min_modulation),
        .cfg_agree_tolerance    (cfg_agree_tolerance),
        .cfg_fusion_reject      (cfg_fusion_reject),
        .cfg_sat_level          (cfg_sat_level),
        .windows_full           (windows_full),
        .pass_ready             (pass_ready),
        .free_entries           (free_entries),
        .start_accepted         (start_accepted),
        .start_dropped          (start_dropped),
        .sequence_bad           (sequence_bad),
        .pass_start             (pass_start),
        .bank_access            (bank_access),
        .bank_read              (bank_read),
        .bank_address           (bank_address),
        .lane_valid             (lane_valid),
        .lane_clear             (lane_clear),
        .lane_projector         (lane_projector),
        .lane_odd               (lane_odd),
        .lane_frame_type        (lane_frame_type),
        .lane_pixel0            (lane_pixel0),
        .lane_pixel1            (lane_pixel1),
        .sat_level              (sat_level),
        .decode_valid           (decode_valid),
        .decode_odd             (decode_odd),
        .decode_pixel_odd       (decode_pixel_odd),
        .min_modulation         (min_modulation),
        .agree_tolerance        (agree_tolerance),
        .fusion_reject          (fusion_reject),
        .status_sequence_active (status_sequence_active),
        .status_pass_active     (status_pass_active),
        .pass_cycles            (pass_cycles),
        .event_frame_error      (event_frame_error),
        .event_sequence_dropped (event_sequence_dropped),
        .event_stray_frame      (event_stray_frame),
        .event_window_overflow  (event_window_overflow),
        .event_pixel_overflow   (event_pixel_overflow)
    );

    // Banks: 0 and 1 read in one phase, 2 and 3 in the other
    bank_port #(.READ_PHASE(1'b0)) u_bank_a0 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[0]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[0]),
        .read_word      (read_word[0]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[0])
    );

    bank_port #(.READ_PHASE(1'b0)) u_bank_a1 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[1]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[1]),
        .read_word      (read_word[1]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[1])
    );

    bank_port #(.READ_PHASE(1'b1)) u_bank_a2 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[2]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[0]),
        .read_word      (read_word[2]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[2])
    );

    bank_port #(.READ_PHASE(1'b1)) u_bank_a3 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[3]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[1]),
        .read_word      (read_word[3]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[3])
    );

    bank_port #(.READ_PHASE(1'b0)) u_bank_b0 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[4]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[0]),
        .read_word      (read_word[4]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[4])
    );

    bank_port #(.READ_PHASE(1'b0)) u_bank_b1 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[5]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[1]),
        .read_word      (read_word[5]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[5])
    );

    bank_port #(.READ_PHASE(1'b1)) u_bank_b2 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[6]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[0]),
        .read_word      (read_word[6]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[6])
    );

    bank_port #(.READ_PHASE(1'b1)) u_bank_b3 (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .test_enable    (test_enable),
        .flush          (flush),
        .access         (bank_access[7]),
        .access_read    (bank_read),
        .access_address (bank_address),
        .write_word     (write_word[1]),
        .read_word      (read_word[7]),
        .bist_select    (bist_select),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[7])
    );

    // Accumulation lanes, slice 0 on the even banks' pixels and slice 1 on the odd
    acc_lane u_acc_lane0 (
        .clock            (core_clk),
        .reset_n          (core_rst_n),
        .test_enable      (test_enable),
        .flush            (flush),
        .issue_valid      (lane_valid[0]),
        .issue_clear      (lane_clear),
        .issue_projector  (lane_projector),
        .issue_odd        (lane_odd),
        .issue_frame_type (lane_frame_type),
        .issue_pixel      (lane_pixel0),
        .sat_level        (sat_level),
        .read_a_even      (read_word[0][59:0]),
        .read_a_odd       (read_word[2][59:0]),
        .read_b_even      (read_word[4][59:0]),
        .read_b_odd       (read_word[6][59:0]),
        .write_word       (write_word[0])
    );

    acc_lane u_acc_lane1 (
        .clock            (core_clk),
        .reset_n          (core_rst_n),
        .test_enable      (test_enable),
        .flush            (flush),
        .issue_valid      (lane_valid[1]),
        .issue_clear      (lane_clear),
        .issue_projector  (lane_projector),
        .issue_odd        (lane_odd),
        .issue_frame_type (lane_frame_type),
        .issue_pixel      (lane_pixel1),
        .sat_level        (sat_level),
        .read_a_even      (read_word[1][59:0]),
        .read_a_odd       (read_word[3][59:0]),
        .read_b_even      (read_word[5][59:0]),
        .read_b_odd       (read_word[7][59:0]),
        .write_word       (write_word[1])
    );

    // Decode lanes
    if (DECODE_LANES == 2) begin : g_two_lanes
        logic result_valid1;

        dec_lane #(.ISSUE_DELAY(3)) u_dec_lane0 (
            .clock           (core_clk),
            .reset_n         (core_rst_n),
            .test_enable     (test_enable),
            .flush           (flush),
            .issue_valid     (decode_valid),
            .issue_select    (decode_odd),
            .load_parameters (pass_start),
            .min_modulation  (min_modulation),
            .agree_tolerance (agree_tolerance),
            .fusion_reject   (fusion_reject),
            .word_a_even     (read_word[0][59:11]),
            .word_a_odd      (read_word[2][59:11]),
            .word_b_even     (read_word[4][59:11]),
            .word_b_odd      (read_word[6][59:11]),
            .result_valid    (result_valid0),
            .result          (result0)
        );

        dec_lane #(.ISSUE_DELAY(3)) u_dec_lane1 (
            .clock           (core_clk),
            .reset_n         (core_rst_n),
            .test_enable     (test_enable),
            .flush           (flush),
            .issue_valid     (decode_valid),
            .issue_select    (decode_odd),
            .load_parameters (pass_start),
            .min_modulation  (min_modulation),
            .agree_tolerance (agree_tolerance),
            .fusion_reject   (fusion_reject),
            .word_a_even     (read_word[1][59:11]),
            .word_a_odd      (read_word[3][59:11]),
            .word_b_even     (read_word[5][59:11]),
            .word_b_odd      (read_word[7][59:11]),
            .result_valid    (result_valid1),
            .result          (result1)
        );

        // The lanes run in step
        assign results_valid = result_valid0 & result_valid1;
    end else begin : g_one_lane
        logic [59:11] channel_a [2];
        logic [59:11] channel_b [2];

        // Registered read path from each channel to the central lane
        read_channel #(.ISSUE_DELAY(3)) u_read_channel0 (
            .clock        (core_clk),
            .reset_n      (core_rst_n),
            .test_enable  (test_enable),
            .flush        (flush),
            .issue_valid  (decode_valid & ~decode_pixel_odd),
            .issue_select (decode_odd),
            .word_a_even  (read_word[0][59:11]),
            .word_a_odd   (read_word[2][59:11]),
            .word_b_even  (read_word[4][59:11]),
            .word_b_odd   (read_word[6][59:11]),
            .word_a       (channel_a[0]),
            .word_b       (channel_b[0])
        );

        read_channel #(.ISSUE_DELAY(3)) u_read_channel1 (
            .clock        (core_clk),
            .reset_n      (core_rst_n),
            .test_enable  (test_enable),
            .flush        (flush),
            .issue_valid  (decode_valid & decode_pixel_odd),
            .issue_select (decode_odd),
            .word_a_even  (read_word[1][59:11]),
            .word_a_odd   (read_word[3][59:11]),
            .word_b_even  (read_word[5][59:11]),
            .word_b_odd   (read_word[7][59:11]),
            .word_a       (channel_a[1]),
            .word_b       (channel_b[1])
        );

        dec_lane #(.ISSUE_DELAY(4)) u_dec_lane0 (
            .clock           (core_clk),
            .reset_n         (core_rst_n),
            .test_enable     (test_enable),
            .flush           (flush),
            .issue_valid     (decode_valid),
            .issue_select    (decode_pixel_odd),
            .load_parameters (pass_start),
            .min_modulation  (min_modulation),
            .agree_tolerance (agree_tolerance),
            .fusion_reject   (fusion_reject),
            .word_a_even     (channel_a[0]),
            .word_a_odd      (channel_a[1]),
            .word_b_even     (channel_b[0]),
            .word_b_odd      (channel_b[1]),
            .result_valid    (result_valid0),
            .result          (result0)
        );

        assign results_valid = result_valid0;
        assign result1 = 18'd0;
    end

    // Result windows and buffer
    result_window #(
        .DECODE_LANES (DECODE_LANES),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_result_window (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .restart        (cmd_restart),
        .start_accepted (start_accepted),
        .start_dropped  (start_dropped),
        .sequence_bad   (sequence_bad),
        .pass_start     (pass_start),
        .windows_full   (windows_full),
        .pass_ready     (pass_ready),
        .lane_valid     (results_valid),
        .lane_result0   (result0),
        .lane_result1   (result1),
        .free_entries   (free_entries),
        .window_sent    (window_sent),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .windows_owed   (status_windows_owed),
        .window_done    (event_window_done),
        .result_peak    (result_peak)
    );

    res_fifo #(.DEPTH(RESULT_DEPTH)) u_res_fifo (
        .core_clock   (core_clk),
        .core_rst_n   (core_rst_n),
        .test_enable  (test_enable),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .free_entries (free_entries),
        .window_sent  (window_sent),
        .pix_clock    (pix_clock),
        .pix_rst_n    (pix_rst_n),
        .read_ready   (fifo_ready),
        .read_valid   (fifo_valid),
        .read_data    (fifo_data)
    );

    res_tx u_res_tx (
        .pix_clock  (pix_clock),
        .pix_rst_n  (pix_rst_n),
        .test_mode  (test_mode),
        .res_ready  (res_ready),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_ready (fifo_ready),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid)
    );

    // Memory BIST
    mbist u_mbist (
        .clock               (core_clk),
        .reset_n             (core_rst_n),
        .cmd_bist_start      (cmd_bist_start),
        .cmd_bist_abort      (cmd_bist_abort),
        .cmd_restart         (cmd_restart),
        .sequencer_idle      (sequencer_idle),
        .bank_fail           (bank_fail),
        .bist_select         (bist_select),
        .bist_enable         (bist_enable),
        .bist_write          (bist_write),
        .bist_read           (bist_read),
        .bist_address        (bist_address),
        .bist_data           (bist_data),
        .bist_clear          (bist_clear),
        .status_bist_running (status_bist_running),
        .status_bist_done    (status_bist_done),
        .status_bist_pass    (status_bist_pass),
        .status_bist_aborted (status_bist_aborted),
        .event_bist_refused  (event_bist_refused)
    );

    // Register ring
    ring_if u_ring_if (
        .ring_clock          (ring_clock),
        .ring_rst_n          (ring_rst_n),
        .ring_in             (ring_in),
        .ring_out            (ring_out),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    regs #(
        .DECODE_LANES (DECODE_LANES),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_regs (
        .core_clock             (core_clk),
        .core_rst_n             (core_rst_n),
        .ring_clock             (ring_clock),
        .ring_rst_n             (ring_rst_n),
        .register_address       (register_address),
        .register_write         (register_write),
        .register_write_data    (register_write_data),
        .register_read_data     (register_read_data),
        .cfg_min_modulation     (cfg_min_modulation),
        .cfg_agree_tolerance    (cfg_agree_tolerance),
        .cfg_fusion_reject      (cfg_fusion_reject),
        .cfg_sat_level          (cfg_sat_level),
        .cmd_restart            (cmd_restart),
        .cmd_bist_start         (cmd_bist_start),
        .cmd_bist_abort         (cmd_bist_abort),
        .status_sequence_active (status_sequence_active),
        .status_pass_active     (status_pass_active),
        .status_bist_running    (status_bist_running),
        .status_bist_done       (status_bist_done),
        .status_bist_pass       (status_bist_pass),
        .status_bist_aborted    (status_bist_aborted),
        .status_windows_owed    (status_windows_owed),
        .bist_fail              (bank_fail),
        .pass_cycles            (pass_cycles),
        .result_peak            (result_peak),
        .event_frame_error      (event_frame_error),
        .event_sequence_dropped (event_sequence_dropped),
        .event_stray_frame      (event_stray_frame),
        .event_bist_refused     (event_bist_refused),
        .event_window_overflow  (event_window_overflow),
        .event_pixel_overflow   (event_pixel_overflow),
        .event_window_done      (event_window_done)
    );

endmodule
