// Unit bench of laager_core: sequences in at the pixel port, windows out at
// the result port, with dropped and bad sequences, a restart in mid-pass,
// memory BIST and pairs lost while core_clk is stopped. Commands are forced on the register file's outputs, so the ring
// is not used; the scenes used here run with the registers' reset values.
`timescale 1ns / 1ps

module core_tb #(
    parameter int LANES = 2
);

    localparam int PAIRS = 1024;
    localparam int FRAMES = 30;
    localparam int SCENES = 2;
    localparam string SCENE_NAMES [SCENES] = '{"scene0", "scene2"};
    localparam int ZERO = -1;
    localparam int BUFFER_ENTRIES = (LANES == 2) ? 160 : 16;

    logic        core_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [9:0]  pix_d0 = '0;
    logic [9:0]  pix_d1 = '0;
    logic        pix_fval = 1'b0;
    logic        pix_lval = 1'b0;
    logic        pix_sstart = 1'b0;
    logic [17:0] res_d0;
    logic [17:0] res_d1;
    logic        res_valid;
    logic        res_ready = 1'b1;
    logic        ring_out;
    logic [15:0] scan_out;

    // core_stop holds core_clk low
    logic        core_stop = 1'b0;

    always #4.3478 core_clk = core_stop ? 1'b0 : ~core_clk;
    always #5 pix_clk = ~pix_clk;
    always #25 ring_clk = ~ring_clk;

    laager_core #(.DECODE_LANES(LANES)) dut (
        .core_clk   (core_clk),
        .pix_clk    (pix_clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .pix_d0     (pix_d0),
        .pix_d1     (pix_d1),
        .pix_fval   (pix_fval),
        .pix_lval   (pix_lval),
        .pix_sstart (pix_sstart),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .ring_in    (1'b0),
        .ring_out   (ring_out),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    logic [19:0] pixels [SCENES * FRAMES * PAIRS];
    logic [35:0] results [SCENES * PAIRS];

    // Windows that the port owes, in order: a scene's decode or zeros. A
    // window cut by a restart may end in zeros anywhere.
    int          expected_kind [$];
    logic        expected_cut [$];
    int          window_pair;
    int          windows_seen;
    logic        window_zeroed;
    int          errors;
    string       vectors;
    logic        ready_random = 1'b0;
    int          refusals = 0;

    always @(posedge core_clk)
        if (dut.event_bist_refused)
            refusals++;

    // Core events, sampled mid-cycle
    int          windows_given = 0;
    int          overflows = 0;
    int          pixel_losses = 0;
    int          frame_errors = 0;
    int          windows_written = 0;
    logic        owed_watch = 1'b0;
    int          owed_gaps = 0;

    always @(negedge core_clk) begin
        if (dut.start_accepted || dut.start_dropped)
            windows_given++;
        if (dut.event_window_overflow)
            overflows++;
        if (dut.event_pixel_overflow)
            pixel_losses++;
        if (dut.event_frame_error)
            frame_errors++;
        if (dut.event_window_done)
            windows_written++;
        if (owed_watch && !dut.status_windows_owed)
            owed_gaps++;
    end

    // Receiver
    always @(posedge pix_clk) begin
        if (ready_random)
            res_ready <= ($urandom_range(0, 7) != 0) ? ~res_ready : res_ready;
        else
            res_ready <= 1'b1;
        if (res_valid && rst_n) begin
            automatic logic [35:0] got = {res_d1, res_d0};
            automatic logic [35:0] want;
            if (expected_kind.size() == 0) begin
                errors++;
                if (errors < 20)
                    $display("%t: pair %h with no window owed", $time, got);
            end else begin
                want = (expected_kind[0] == ZERO) ? 36'd0 : results[expected_kind[0] * PAIRS + window_pair];
                if (expected_cut[0] && !window_zeroed && got == 36'd0 && want != 36'd0)
                    window_zeroed = 1'b1;
                if (window_zeroed)
                    want = 36'd0;
                if (got !== want) begin
                    errors++;
                    if (errors < 20)
                        $display("%t: window %0d pair %0d: %h, want %h", $time, windows_seen, window_pair, got, want);
                end
                window_pair++;
                if (window_pair == PAIRS) begin
                    $display("%t: window %0d done (%s%s)", $time, windows_seen,
                             (expected_kind[0] == ZERO) ? "zeros" : SCENE_NAMES[expected_kind[0]],
                             window_zeroed ? ", zeros after a restart" : "");
                    if (expected_cut[0] && !window_zeroed) begin
                        errors++;
                        $display("window %0d was not cut by the restart", windows_seen);
                    end
                    window_pair = 0;
                    window_zeroed = 1'b0;
                    windows_seen++;
                    void'(expected_kind.pop_front());
                    void'(expected_cut.pop_front());
                end
            end
        end
    end

    // Pixel port, changed 1 ns after the edge
    task automatic pix_idle(input int cycles);
        repeat (cycles) begin
            @(posedge pix_clk);
            #1;
            pix_fval = 1'b0;
            pix_lval = 1'b0;
            pix_sstart = 1'b0;
        end
    endtask

    task automatic send_start();
        @(posedge pix_clk);
        #1;
        pix_sstart = 1'b1;
        pix_idle(2);
    endtask

    // Pairs sent so far in the frame in progress
    int          frame_pair = 0;

    task automatic send_frame(input int scene, input int frame, input int pairs);
        int pair;
        pair = 0;
        frame_pair = 0;
        @(posedge pix_clk);
        #1;
        pix_fval = 1'b1;
        pix_lval = 1'b0;
        while (pair < pairs) begin
            @(posedge pix_clk);
            #1;
            // Lines of random length
            pix_lval = ($urandom_range(0, 99) != 0);
            if (pix_lval) begin
                automatic logic [19:0] both = (pair < PAIRS) ? pixels[(scene * FRAMES + frame) * PAIRS + pair] : 20'($urandom);
                pix_d0 = both[9:0];
                pix_d1 = both[19:10];
                pair++;
                frame_pair = pair;
            end
        end
        pix_idle(16);
    endtask

    task automatic send_sequence(input int scene, input int bad_frame, input int bad_pairs);
        send_start();
        for (int frame = 0; frame < FRAMES; frame++)
            send_frame(scene, frame, (frame == bad_frame) ? bad_pairs : PAIRS);
    endtask

    task automatic core_pulse(input int which);
        @(posedge core_clk);
        #1;
        case (which)
            0: force dut.u_regs.cmd_restart = 1'b1;
            1: force dut.u_regs.cmd_bist_start = 1'b1;
            default: force dut.u_regs.cmd_bist_abort = 1'b1;
        endcase
        @(posedge core_clk);
        #1;
        release dut.u_regs.cmd_restart;
        release dut.u_regs.cmd_bist_start;
        release dut.u_regs.cmd_bist_abort;
    endtask

    task automatic wait_windows();
        int limit;
        limit = 0;
        while (expected_kind.size() != 0 && limit < 400000) begin
            @(posedge pix_clk);
            limit++;
        end
        if (expected_kind.size() != 0) begin
            errors++;
            $display("%t: %0d windows still owed", $time, expected_kind.size());
        end
    endtask

    task automatic owe(input int kind, input logic cut);
        expected_kind.push_back(kind);
        expected_cut.push_back(cut);
    endtask

    // BIST_START in this core cycle only. A released register keeps the forced
    // value until its next edge, so the force ends mid-cycle.
    task automatic bist_start_now();
        force dut.u_regs.cmd_bist_start = 1'b1;
        @(negedge core_clk);
        release dut.u_regs.cmd_bist_start;
    endtask

    // Sequence start and BIST_START in one core cycle, then BIST_START one
    // cycle ahead of the start
    task automatic check_start_meets_bist();
        int   refused;
        int   given;
        int   cycles;
        logic met;
        logic ran;

        refused = refusals;
        given = windows_given;
        fork
            send_start();
        join_none
        cycles = 0;
        do begin
            @(posedge core_clk);
            #1;
            cycles++;
        end while (!dut.start_accepted && cycles < 100);
        met = dut.start_accepted;
        bist_start_now();
        ran = 1'b0;
        repeat (16) begin
            @(negedge core_clk);
            ran |= dut.status_bist_running;
        end
        $display("%t: start and BIST_START in one cycle %b: %0d refused, %0d windows, BIST ran %b, sequence active %b",
                 $time, met, refusals - refused, windows_given - given, ran, dut.status_sequence_active);
        if (!met || refusals != refused + 1 || windows_given != given + 1 || ran || !dut.status_sequence_active) begin
            errors++;
            $display("BIST_START not refused against a start in its cycle");
        end
        owe(ZERO, 1'b0);
        core_pulse(0);
        while (dut.status_bist_running)
            @(posedge core_clk);
        wait_windows();

        refused = refusals;
        given = windows_given;
        fork
            send_start();
        join_none
        cycles = 0;
        do begin
            @(posedge core_clk);
            #1;
            cycles++;
        end while (!dut.u_pix_rx.read_load && cycles < 100);
        bist_start_now();
        @(posedge core_clk);
        #1;
        met = dut.entry_valid && (dut.entry_kind == 2'd2);
        repeat (16) @(posedge core_clk);
        $display("%t: BIST_START a cycle ahead of a start %b: %0d refused, %0d windows, BIST running %b, sequence active %b",
                 $time, met, refusals - refused, windows_given - given, dut.status_bist_running, dut.status_sequence_active);
        if (!met || refusals != refused || windows_given != given || !dut.status_bist_running || dut.status_sequence_active) begin
            errors++;
            $display("start not ignored after BIST_START");
        end
        core_pulse(2);
        while (!dut.status_bist_done)
            @(posedge core_clk);
    endtask

    // WINDOWS_OWED with the window's last pairs held in the result buffer.
    // The port is stopped when the rest of the window fits in the buffer with
    // eight entries to spare, and at most four more pairs leave after that.
    task automatic check_owed_until_sent();
        int written;
        int seen;
        int held;
        int cycles;

        written = windows_written;
        seen = windows_seen;
        owe(ZERO, 1'b0);
        send_start();
        send_frame(0, 0, 1);
        owed_watch = 1'b1;
        wait (window_pair >= PAIRS - BUFFER_ENTRIES + 8);
        force res_ready = 1'b0;
        pix_idle(200);
        held = PAIRS - window_pair;
        written = windows_written - written;
        release res_ready;

        wait (windows_seen == seen + 1);
        owed_watch = 1'b0;
        cycles = 0;
        while (dut.status_windows_owed && cycles < 8) begin
            @(negedge core_clk);
            cycles++;
        end
        $display("%t: window written %0d with %0d pairs held: WINDOWS_OWED low in %0d cycles before the last pair, 0 %0d cycles after",
                 $time, written, held, owed_gaps, cycles);
        if (written != 1 || owed_gaps != 0 || cycles > 4) begin
            errors++;
            $display("WINDOWS_OWED not 1 until the last pair was sent");
        end
    endtask

    // A start with 255 windows owed, the first of them written but not sent.
    // The windows are left owed at the end, because sending them would take
    // 2.6 ms.
    task automatic check_owed_limit();
        int given;
        int overflowed;
        int written;
        int held;

        given = windows_given;
        written = windows_written;
        force res_ready = 1'b0;
        repeat (255) begin
            owe(ZERO, 1'b0);
            send_start();
        end
        release res_ready;
        wait (window_pair >= PAIRS - BUFFER_ENTRIES + 8);
        force res_ready = 1'b0;
        pix_idle(200);
        held = PAIRS - window_pair;
        $display("%t: %0d windows owed, the first written %0d with %0d pairs held",
                 $time, windows_given - given, windows_written - written, held);
        if (windows_given != given + 255 || windows_written != written + 1) begin
            errors++;
            $display("windows owed not set up for the limit");
        end

        given = windows_given;
        overflowed = overflows;
        send_start();
        pix_idle(20);
        $display("%t: start with 255 windows owed: %0d window overflows, %0d windows",
                 $time, overflows - overflowed, windows_given - given);
        if (overflows != overflowed + 1 || windows_given != given) begin
            errors++;
            $display("no window overflow at 255 windows owed");
        end
    endtask

    // Sequences of one frame, with core_clk stopped from the edge that brings
    // pair stop_pair until 1 us after the frame has ended. At least 20 pairs
    // arrive while it is stopped, more than the 16 entries of the pixel FIFO
    // take, so the frame must be a frame error and the loss reported, for
    // every count of lost pairs modulo 16, on 1,024-pair and 1,040-pair frames.
    // The last sequence is left open for the next start to close.
    task automatic check_lost_pairs();
        int pairs;
        int stop_pair;
        int losses_before;
        int errors_before;
        for (int trial = 0; trial < 36; trial++) begin
            pairs = (trial < 18) ? PAIRS : PAIRS + 16;
            stop_pair = (trial < 18) ? 940 + trial : PAIRS + 16 - 38 + (trial - 18);
            losses_before = pixel_losses;
            errors_before = frame_errors;
            owe(ZERO, 1'b0);
            send_start();
            frame_pair = 0;
            fork
                send_frame(0, 0, pairs);
                begin
                    wait (frame_pair >= stop_pair);
                    core_stop = 1'b1;
                end
            join
            #1000;
            core_stop = 1'b0;
            repeat (100) @(posedge core_clk);
            if (pixel_losses == losses_before || frame_errors != errors_before + 1) begin
                errors++;
                $display("%t: core_clk stopped from pair %0d of %0d: %0d loss reports, %0d frame errors",
                         $time, stop_pair, pairs, pixel_losses - losses_before, frame_errors - errors_before);
            end
        end
        $display("%t: lost pairs: 36 trials, %0d loss reports, %0d frame errors", $time,
                 pixel_losses, frame_errors);
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "tests/cases";
        for (int scene = 0; scene < SCENES; scene++) begin
            $readmemh({vectors, "/", SCENE_NAMES[scene], ".pix.hex"}, pixels,
                      scene * FRAMES * PAIRS, (scene + 1) * FRAMES * PAIRS - 1);
            $readmemh({vectors, "/", SCENE_NAMES[scene], ".res.hex"}, results, scene * PAIRS, (scene + 1) * PAIRS - 1);
        end
        errors = 0;
        window_pair = 0;
        windows_seen = 0;
        window_zeroed = 1'b0;
        pix_idle(5);
        rst_n = 1'b1;
        pix_idle(10);

        // A good sequence with the port always ready: no stall in the pass
        owe(0, 1'b0);
        send_sequence(0, -1, 0);
        wait_windows();
        $display("pass_cycles %0d result_peak %0d", dut.pass_cycles, dut.result_peak);
        if (dut.pass_cycles != ((LANES == 2) ? 1027 : 2051)) begin
            errors++;
            $display("pass_cycles %0d with the port always ready", dut.pass_cycles);
        end

        // Back to back with the least gap, a start in the pass (dropped, its
        // frames stray), and the receiver pausing at random
        ready_random = 1'b1;
        owe(1, 1'b0);
        send_sequence(1, -1, 0);
        pix_idle(20);
        owe(ZERO, 1'b0);
        send_sequence(0, -1, 0);
        pix_idle(1100);
        owe(1, 1'b0);
        send_sequence(1, -1, 0);
        pix_idle(1098);

        // Short and long frames make their sequence bad
        owe(ZERO, 1'b0);
        send_sequence(0, 7, 1023);
        pix_idle(1098);
        owe(ZERO, 1'b0);
        send_sequence(0, 29, 1025);
        pix_idle(100);

        // A start before the 30th frame ends makes the old sequence bad
        owe(ZERO, 1'b0);
        send_start();
        for (int frame = 0; frame < 12; frame++)
            send_frame(0, frame, PAIRS);
        owe(0, 1'b0);
        send_sequence(0, -1, 0);
        wait_windows();

        // Restart in mid-pass while the receiver holds ready low
        ready_random = 1'b0;
        owe(1, 1'b1);
        send_sequence(1, -1, 0);
        force res_ready = 1'b0;
        pix_idle(300);
        core_pulse(0);
        pix_idle(200);
        release res_ready;
        wait_windows();
        owe(0, 1'b0);
        send_sequence(0, -1, 0);
        wait_windows();

        // Pairs lost while core_clk is stopped; the next start closes the
        // last of these sequences
        check_lost_pairs();

        // BIST: refused during a sequence, passes when idle, fails on a bad bit
        owe(ZERO, 1'b0);
        send_start();
        send_frame(0, 0, PAIRS);
        core_pulse(1);
        if (dut.status_bist_running || refusals != 1) begin
            errors++;
            $display("BIST not refused during a sequence");
        end
        core_pulse(0);
        pix_idle(20);
        core_pulse(1);
        while (!dut.status_bist_done)
            @(posedge core_clk);
        $display("%t: BIST done, pass %0d, fail %b", $time, dut.status_bist_pass, dut.bank_fail);
        if (!dut.status_bist_pass || dut.bank_fail != 8'd0) begin
            errors++;
            $display("BIST failed on good banks");
        end
        core_pulse(1);
        force dut.u_bank_b2.sram_read_data[5] = 1'b1;
        while (!dut.status_bist_done)
            @(posedge core_clk);
        release dut.u_bank_b2.sram_read_data[5];
        $display("%t: BIST with a stuck bit done, pass %0d, fail %b", $time, dut.status_bist_pass, dut.bank_fail);
        if (dut.status_bist_pass || dut.bank_fail != 8'b0100_0000) begin
            errors++;
            $display("BIST missed the stuck bit in B2");
        end
        core_pulse(1);
        repeat (1000) @(posedge core_clk);
        core_pulse(2);
        while (!dut.status_bist_done)
            @(posedge core_clk);
        if (!dut.status_bist_aborted || dut.status_bist_pass) begin
            errors++;
            $display("BIST abort not reported");
        end
        wait_windows();

        // Requests that meet, and windows owed until sent
        check_start_meets_bist();
        check_owed_until_sent();
        check_owed_limit();

        if (errors == 0)
            $display("CORE PASS: %0d windows", windows_seen);
        else
            $display("CORE FAIL: %0d errors, %0d windows", errors, windows_seen);
        $finish;
    end

    initial begin
        #20ms;
        $display("CORE FAIL: watchdog");
        $finish;
    end

endmodule
