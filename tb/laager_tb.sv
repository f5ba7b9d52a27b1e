// Top-level testbench of laager_chip, checked against the vectors in tests/cases
`timescale 1ns/1ps

`include "laager_tb_pkg.sv"
`include "ring_master.sv"
`include "pixel_source.sv"
`include "result_receiver.sv"

module laager_tb;

    import laager_tb_pkg::*;

    localparam int CASES = 5;
    localparam int SCENES = 3;
    localparam int FRAMES = 30;
    localparam int PAIRS = 1024;
    // scene0_alt and scene0_reject have no frames of their own: scene0's
    // frames with other parameters
    localparam string CASE_NAMES [CASES] = '{"scene0", "scene1", "scene2", "scene0_alt", "scene0_reject"};

    // MIN_MODULATION, AGREE_TOLERANCE, SAT_LEVEL and FUSION of each case
    localparam int CASE_PARAMETERS = 4;

    // Gaps in pix_clk edges after the last fall of pix_fval
    localparam int START_GAP = 2;

    // Registers
    localparam logic [6:0] CHIP_ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] MIN_MODULATION = 7'h02;
    localparam logic [6:0] AGREE_TOLERANCE = 7'h03;
    localparam logic [6:0] SAT_LEVEL = 7'h04;
    localparam logic [6:0] CONFIG = 7'h05;
    localparam logic [6:0] FUSION = 7'h06;
    localparam logic [6:0] STATUS = 7'h08;
    localparam logic [6:0] ERRORS = 7'h09;
    localparam logic [6:0] FRAME_ERROR_COUNT = 7'h0A;
    localparam logic [6:0] DROP_COUNT = 7'h0B;
    localparam logic [6:0] WINDOW_COUNT = 7'h0C;
    localparam logic [6:0] BIST_FAIL = 7'h0D;
    localparam logic [6:0] PASS_CYCLES = 7'h0E;
    localparam logic [6:0] RESULT_PEAK = 7'h0F;

    // CONTROL commands
    localparam logic [15:0] RESTART = 16'h0001;
    localparam logic [15:0] BIST_START = 16'h0002;
    localparam logic [15:0] BIST_ABORT = 16'h0004;
    localparam logic [15:0] CLEAR_ERRORS = 16'h0008;

    // STATUS bits
    localparam logic [15:0] SEQUENCE_ACTIVE = 16'h0001;
    localparam logic [15:0] PASS_ACTIVE = 16'h0002;
    localparam logic [15:0] BIST_RUNNING = 16'h0004;
    localparam logic [15:0] BIST_DONE = 16'h0008;
    localparam logic [15:0] BIST_PASS = 16'h0010;
    localparam logic [15:0] BIST_ABORTED = 16'h0020;
    localparam logic [15:0] WINDOWS_OWED = 16'h0040;

    // ERRORS bits
    localparam logic [15:0] FRAME_ERROR = 16'h0001;
    localparam logic [15:0] SEQUENCE_DROPPED = 16'h0002;
    localparam logic [15:0] STRAY_FRAME = 16'h0004;
    localparam logic [15:0] BIST_REFUSED = 16'h0008;
    localparam logic [15:0] WINDOW_OVERFLOW = 16'h0010;
    localparam logic [15:0] RING_OVERRUN = 16'h0020;
    localparam logic [15:0] PIXEL_OVERFLOW = 16'h0040;

    localparam logic [15:0] ALL = 16'hFFFF;

    localparam logic [15:0] CHIP_ID_VALUE = 16'h51D2;

    // Pins
    logic core_clk = 1'b0;
    logic pix_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic [9:0] pix_d0;
    logic [9:0] pix_d1;
    logic pix_fval;
    logic pix_lval;
    logic pix_sstart;
    logic res_clk;
    logic [17:0] res_d0;
    logic [17:0] res_d1;
    logic res_valid;
    logic res_ready;
    logic ring_in;
    logic ring_out;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    // The ring master drives ring_in, except in test mode, where the bench
    // sends its frames at the core_clk rate
    logic ring_in_master;
    logic ring_in_test = 1'b0;
    logic test_ring = 1'b0;

    assign ring_in = test_ring ? ring_in_test : ring_in_master;

    laager_chip dut (
        .core_clk   (core_clk),
        .pix_clk    (pix_clk),
        .pix_d0     (pix_d0),
        .pix_d1     (pix_d1),
        .pix_fval   (pix_fval),
        .pix_lval   (pix_lval),
        .pix_sstart (pix_sstart),
        .res_clk    (res_clk),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .ring_clk   (ring_clk),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en)
    );

    ring_master u_ring (
        .ring_clk (ring_clk),
        .rst_n    (rst_n),
        .ring_out (ring_out),
        .ring_in  (ring_in_master)
    );

    pixel_source u_pixel (
        .pix_clk    (pix_clk),
        .pix_d0     (pix_d0),
        .pix_d1     (pix_d1),
        .pix_fval   (pix_fval),
        .pix_lval   (pix_lval),
        .pix_sstart (pix_sstart)
    );

    result_receiver u_receiver (
        .res_clk   (res_clk),
        .rst_n     (rst_n),
        .res_d0    (res_d0),
        .res_d1    (res_d1),
        .res_valid (res_valid),
        .res_ready (res_ready)
    );

    // Run settings
    string test_name = "";
    int unsigned seed = 1;
    int unsigned random_state = 1;
    real core_period = 8.695;
    real core_high = 4.347;
    real core_low = 4.348;
    real core_phase = 0.0;
    real pix_phase = 0.0;
    real ring_phase = 0.0;
    real watchdog_ns = 3.0e6;
    logic clocks_configured = 1'b0;
    int unsigned error_count = 0;

    logic [16:0] parameters [CASES * CASE_PARAMETERS];
    int unsigned release_edge = 0;
    logic traffic_stop = 1'b0;
    logic [15:0] frame_errors = 16'd0;

    // The next sequence may start two edges before its first frame, which
    // the decode pass delays to 1,100 edges after the last frame with two
    // decode lanes and to 2,000 with one
    int unsigned pass_gap = 1098;
    int decode_lanes = 2;

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $realtime);
        $error("%s", message);
    endtask

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic real random_real(input real low, input real high);
        return low + (high - low) * real'(random_next() % 1000000) / 1.0e6;
    endfunction

    // Clocks
    // Stopping a clock keeps its edge grid, so the edge distances hold
    logic core_clock_stopped = 1'b0;
    logic ring_clock_stopped = 1'b0;

    initial begin
        wait (clocks_configured);
        #(core_phase);
        forever begin
            core_clk = !core_clock_stopped;
            #(core_high);
            core_clk = 1'b0;
            #(core_low);
        end
    end

    initial begin
        wait (clocks_configured);
        #(pix_phase);
        forever begin
            pix_clk = 1'b1;
            #(5.0);
            pix_clk = 1'b0;
            #(5.0);
        end
    end

    initial begin
        wait (clocks_configured);
        #(ring_phase);
        forever begin
            ring_clk = !ring_clock_stopped;
            #(25.0);
            ring_clk = 1'b0;
            #(25.0);
        end
    end

    // scan_en toggled at random, 2 ns after core_clk edges, with its own
    // random sequence so that the run's other choices stay as they are
    logic scan_toggling = 1'b0;
    int unsigned scan_state = 32'h2545_F491;

    always @(posedge core_clk)
        if (scan_toggling) begin
            #(2.0);
            scan_state = scan_state ^ (scan_state << 13);
            scan_state = scan_state ^ (scan_state >> 17);
            scan_state = scan_state ^ (scan_state << 5);
            scan_en = scan_state[7];
        end

    function automatic real edge_distance(input real time_ns, input real phase, input real period);
        real offset;
        offset = time_ns - phase - period * $floor((time_ns - phase) / period);
        return offset < period - offset ? offset : period - offset;
    endfunction

    // A time clear of the rising edges, so that each domain's release edge is certain
    function automatic real quiet_time(input real from);
        real candidate;
        candidate = from;
        while (edge_distance(candidate, pix_phase, 10.0) < 1.5 ||
               edge_distance(candidate, ring_phase, 50.0) < 1.5 ||
               edge_distance(candidate, core_phase, core_period) < 0.6)
            candidate = candidate + 0.25;
        return candidate;
    endfunction

    // Resets
    task automatic assert_reset();
        rst_n = 1'b0;
        u_receiver.clear();
    endtask

    task automatic release_reset(input logic quiet);
        if (quiet)
            #(quiet_time($realtime) - $realtime);
        rst_n = 1'b1;
        release_edge = u_pixel.edge_count;
    endtask

    task automatic pulse_reset(input real length, input logic quiet);
        assert_reset();
        #(length);
        release_reset(quiet);
    endtask

    // First pix_clk edge at which the pixel domain is out of reset, for a
    // release at a quiet time: two synchronizer edges, then this one
    function automatic int unsigned first_edge_after_reset();
        return release_edge + 3;
    endfunction

    task automatic power_up(input real length);
        #(0.2);
        rst_n = 1'b0;
        #(0.8);
        u_receiver.armed = 1'b1;
        u_ring.armed = 1'b1;
        #(length - 1.0);
        release_reset(1'b1);
    endtask

    task automatic read_lanes();
        logic [15:0] value;
        u_ring.read_register(CONFIG, value);
        decode_lanes = int'(value[3:0]);
        case (value[3:0])
            4'd1: pass_gap = 1998;
            4'd2: pass_gap = 1098;
            default: fail($sformatf("CONFIG 0x%04h gives %0d decode lanes", value, value[3:0]));
        endcase
    endtask

    // Vectors
    task automatic load_cases();
        logic loaded;
        int file;
        string path;
        for (int c = 0; c < CASES; c++) begin
            if (c < SCENES) begin
                path = {"tests/cases/", CASE_NAMES[c], ".pix.hex"};
                u_pixel.load(c, path, loaded);
                if (!loaded)
                    fail({"missing or short vector file ", path});
            end

            path = {"tests/cases/", CASE_NAMES[c], ".res.hex"};
            u_receiver.load(c, path, loaded);
            if (!loaded)
                fail({"missing or short vector file ", path});

            path = {"tests/cases/", CASE_NAMES[c], ".par.hex"};
            for (int i = 0; i < CASE_PARAMETERS; i++)
                parameters[c * CASE_PARAMETERS + i] = 17'h10000;
            file = $fopen(path, "r");
            if (file == 0) begin
                fail({"missing vector file ", path});
            end else begin
                $fclose(file);
                $readmemh(path, parameters, c * CASE_PARAMETERS, c * CASE_PARAMETERS + CASE_PARAMETERS - 1);
                for (int i = 0; i < CASE_PARAMETERS; i++)
                    if (parameters[c * CASE_PARAMETERS + i][16])
                        fail({"short vector file ", path});
            end
        end

        // Runs that follow a reset decode scene0 with the reset values
        if (parameters[0] != 17'd16 || parameters[1] != 17'd64 || parameters[2] != 17'd1020 || parameters[3] != 17'd0)
            fail("scene0 is not at the reset values of the parameters");
    endtask

    // Register access
    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        u_ring.write_register(address, data);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] data);
        u_ring.read_register(address, data);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] expected,
                                   input logic [15:0] mask, input string what);
        logic [15:0] value;
        u_ring.read_register(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                           what, address, value, expected, mask));
    endtask

    // Commands act within 1 us, and status is at most 1 us old when read
    task automatic command(input logic [15:0] bits);
        u_ring.write_register(CONTROL, bits);
        #(2000.0);
    endtask

    function automatic logic [15:0] case_parameter(input int case_index, input int index);
        return parameters[case_index * CASE_PARAMETERS + index][15:0];
    endfunction

    // FUSION goes first, so that it is the earliest write to reach the core.
    // fusion_unused sets bits 15:1 of FUSION, which must be ignored.
    task automatic write_parameters(input int case_index, input logic [15:0] fusion_unused = 16'h0000);
        write_register(FUSION, case_parameter(case_index, 3) | fusion_unused);
        write_register(MIN_MODULATION, case_parameter(case_index, 0));
        write_register(AGREE_TOLERANCE, case_parameter(case_index, 1));
        write_register(SAT_LEVEL, case_parameter(case_index, 2));
    endtask

    task automatic expect_parameters(input int case_index, input string what);
        expect_register(MIN_MODULATION, case_parameter(case_index, 0), ALL, what);
        expect_register(AGREE_TOLERANCE, case_parameter(case_index, 1), ALL, what);
        expect_register(SAT_LEVEL, case_parameter(case_index, 2), ALL, what);
        expect_register(FUSION, case_parameter(case_index, 3), ALL, what);
    endtask

    // Sequences
    task automatic expect_window(input window_kind_t kind, input int case_index);
        u_receiver.expect_window(kind, case_index);
    endtask

    task automatic start_at(input int unsigned edge_index);
        u_pixel.sequence_start(edge_index, 1);
    endtask

    task automatic start_after_frame(input int unsigned gap);
        u_pixel.sequence_start(u_pixel.fall_edge + gap, 1);
    endtask

    task automatic wait_windows(input real timeout_us, input string what);
        real waited;
        waited = 0.0;
        while ((u_receiver.pending() != 0 || u_receiver.pair_index != 0) && waited < timeout_us) begin
            #(1000.0);
            waited = waited + 1.0;
        end
        if (u_receiver.pending() != 0 || u_receiver.pair_index != 0)
            fail($sformatf("%s: %0d windows still owed, %0d pairs into the current one after %0.0f us",
                           what, u_receiver.pending(), u_receiver.pair_index, timeout_us));
    endtask

    task automatic wait_until(input real time_ns);
        if (time_ns < $realtime)
            fail("bench timing: a point in time lies in the past");
        else
            #(time_ns - $realtime);
    endtask

    // res_ready high until only the given number of pairs of the window in
    // progress is left, then low. The ready latency lets up to four more
    // pairs through.
    task automatic hold_back_pairs(input int left);
        u_receiver.ready_mode = READY_HIGH;
        while (u_receiver.pair_index < PAIRS - left)
            @(posedge res_clk);
        u_receiver.ready_mode = READY_LOW;
    endtask

    task automatic expect_held_back(input int left, input string what);
        if (u_receiver.pair_index == 0 || int'(u_receiver.pair_index) > PAIRS - left + 5)
            fail($sformatf("bench timing: %s: %0d pairs of the window taken, expected %0d to %0d", what,
                           u_receiver.pair_index, PAIRS - left, PAIRS - left + 5));
    endtask

    task automatic expect_no_pairs_since(input longint unsigned count, input string what);
        if (u_receiver.total_pairs != count)
            fail($sformatf("%s: %0d pairs arrived where none was owed", what, u_receiver.total_pairs - count));
    endtask

    // Random traffic for the reset runs: sequence starts with a few frames of
    // random length (every window is source 0), and parameter writes
    task automatic random_pixels();
        int frames;
        int pairs;
        while (!traffic_stop) begin
            expect_window(ZERO, 0);
            start_after_frame(START_GAP + random_next() % 40);
            if (traffic_stop)
                break;
            frames = random_next() % 4;
            for (int j = 0; j < frames && !traffic_stop; j++) begin
                case (random_next() % 4)
                    0: pairs = 1000 + random_next() % 60;
                    default: pairs = PAIRS;
                endcase
                u_pixel.send_frame(random_next() % CASES, random_next() % FRAMES, pairs, -1, 0, -1);
            end
        end
    endtask

    task automatic random_ring();
        while (!traffic_stop) begin
            #(random_real(100.0, 3000.0));
            if (!traffic_stop)
                u_ring.send(u_ring.frame(4'd0, 1'b0, 7'(MIN_MODULATION + random_next() % 3), 16'(random_next())),
                            1'b1);
        end
    endtask

    task automatic stop_traffic();
        traffic_stop = 1'b1;
        u_pixel.stop();
    endtask

    task automatic resume_traffic();
        traffic_stop = 1'b0;
        u_pixel.abort = 1'b0;
    endtask

    // Run: sustained
    task automatic run_sustained();
        logic [15:0] config_value;
        logic [15:0] pass_cycles;
        logic [15:0] peak;
        int lanes;
        int entries;
        real last_fall;

        write_parameters(0);
        #(1000.0);
        for (int k = 0; k < 3; k++) begin
            expect_window(EXACT, k);
            start_after_frame(k == 0 ? START_GAP : pass_gap);
            fork
                u_pixel.send_frames(k, 0, FRAMES);
                begin
                    #(20000.0);
                    expect_register(STATUS, SEQUENCE_ACTIVE, 16'h003F, "STATUS while frames arrive");
                    if (k < 2)
                        write_parameters(k + 1);
                end
            join
            if (k == 0) begin
                #(2000.0);
                expect_register(STATUS, PASS_ACTIVE, 16'h003F, "STATUS after the last frame");
            end
        end
        last_fall = u_pixel.fall_time;
        wait_windows(200.0, "sustained windows");

        read_register(CONFIG, config_value);
        read_register(PASS_CYCLES, pass_cycles);
        read_register(RESULT_PEAK, peak);
        lanes = int'(config_value[3:0]);
        entries = int'(config_value[15:4]);
        if (lanes != 1 && lanes != 2)
            fail($sformatf("CONFIG gives %0d decode lanes", lanes));
        // With res_ready high the pass never stalls: it reads for 2,048 /
        // lanes cycles, and its last clear write follows the last read by
        // three cycles (implementation plan, Decode pass and result buffer)
        if (lanes != 0 && int'(pass_cycles) != 2048 / lanes + 3)
            fail($sformatf("PASS_CYCLES %0d of a pass that never stalls, expected 2048 / %0d lanes + 3",
                           pass_cycles, lanes));
        if (peak == 16'd0 || int'(peak) > entries)
            fail($sformatf("RESULT_PEAK %0d outside 1 to the %0d buffer entries", peak, entries));
        expect_register(WINDOW_COUNT, 16'd3, ALL, "windows of three sequences");
        expect_register(ERRORS, 16'h0000, ALL, "no error in sustained traffic");
        expect_register(FRAME_ERROR_COUNT, 16'h0000, ALL, "no frame error");
        expect_register(DROP_COUNT, 16'h0000, ALL, "no dropped start");
        expect_register(STATUS, 16'h0000, ALL, "idle after the last window");

        $display("FIGURE decode_cycles %0d", pass_cycles);
        $display("FIGURE decode_lanes %0d", lanes);
        $display("FIGURE result_fifo_peak %0d", peak);
        // Inside the last decode pass: from its first pair at the port to the
        // last fall of pix_fval plus the pass length
        $display("FIGURE pass_start_ns %0d", int'(u_receiver.last_window_first_time));
        $display("FIGURE pass_end_ns %0d", int'(last_fall + real'(pass_cycles) * core_period));
    endtask

    // Run: ready_random
    task automatic run_ready_random();
        logic [15:0] pass_cycles;
        logic [15:0] config_value;
        real last_fall;
        real ready_time;
        real latest_start;
        real least;
        real most;
        int held_back;

        write_parameters(1);
        #(1000.0);

        // res_ready low until 20 us after the last frame, then random. The
        // pass stalls, since the result buffer holds fewer than 1,024 pairs,
        // and ends only when the receiver has taken enough of them.
        u_receiver.ready_mode = READY_LOW;
        expect_window(EXACT, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES);
        last_fall = u_pixel.fall_time;
        ready_time = last_fall + 20000.0;
        wait_until(ready_time);
        u_receiver.ready_mode = READY_RANDOM;
        wait_windows(500.0, "window under random ready");

        // PASS_CYCLES of the stalled pass. It starts no later than an
        // unstalled pass of 2,048 / lanes + 3 cycles that ends within the gap
        // after the last frame, and its last clear write lies after the rise
        // of res_ready and before the last pair of the window.
        read_register(PASS_CYCLES, pass_cycles);
        latest_start = real'(pass_gap + 2) * 10.0 - (2048.0 / real'(decode_lanes) + 3.0) * core_period;
        least = (ready_time - last_fall - latest_start) / core_period;
        most = (u_receiver.last_window_end_time - last_fall) / core_period;
        if (real'(pass_cycles) < least || real'(pass_cycles) > most)
            fail($sformatf("PASS_CYCLES %0d of a pass stalled by res_ready, expected %0.0f to %0.0f",
                           pass_cycles, least, most));
        else
            $display("PASS_CYCLES %0d of a pass stalled by res_ready, within %0.0f to %0.0f", pass_cycles, least, most);
        for (int i = 0; i < 5; i++)
            expect_window(ZERO, 0);
        u_pixel.quick_starts(u_pixel.fall_edge + START_GAP, 6);
        wait_windows(500.0, "source-0 windows under random ready");

        // A window is owed until its last pair has been transferred. RESTART
        // closes the sequence that the last start left open, and res_ready
        // holds the last pairs of its window in the result buffer, which
        // then holds the whole rest of the window.
        read_register(CONFIG, config_value);
        held_back = int'(config_value[15:4]) - 10;
        u_receiver.ready_mode = READY_LOW;
        expect_window(ZERO, 0);
        command(RESTART);
        hold_back_pairs(held_back);
        #(2000.0);
        expect_held_back(held_back, "last pairs of a window held back");
        expect_register(STATUS, WINDOWS_OWED, 16'h007F, "last pairs of a window in the result buffer");
        u_receiver.ready_mode = READY_HIGH;
        while (u_receiver.pending() != 0)
            @(posedge res_clk);
        wait_until(u_receiver.last_window_end_time + 1000.0);
        expect_register(STATUS, 16'h0000, 16'h007F, "1 us after the last pair of the window");

        // More than 255 windows owed
        u_receiver.ready_mode = READY_LOW;
        #(100.0);
        for (int i = 0; i < 256; i++)
            expect_window(ZERO, 0);
        u_pixel.quick_starts(u_pixel.fall_edge + START_GAP, 260);
        #(2000.0);
        expect_register(ERRORS, WINDOW_OVERFLOW, ALL, "more than 255 windows owed");
        expect_register(STATUS, WINDOWS_OWED, 16'h007E, "windows owed");

        // The first window's last pairs in the result buffer still count, so
        // 255 windows are owed, and one more start overflows as well and
        // leaves no sequence active
        command(CLEAR_ERRORS);
        hold_back_pairs(held_back);
        #(2000.0);
        expect_held_back(held_back, "last pairs of the first of 255 windows held back");
        start_at(0);
        #(2000.0);
        expect_register(ERRORS, WINDOW_OVERFLOW, ALL, "start with the last pairs of the first of 255 windows unsent");
        expect_register(STATUS, WINDOWS_OWED, 16'h007F, "start with the last pairs of the first of 255 windows unsent");

        // After reset a sequence with no frames, closed by a good one, while
        // res_ready stays low: the good sequence's decode pass waits until
        // the source-0 window ahead of it has left
        pulse_reset(100.0, 1'b1);
        write_parameters(2);
        #(1000.0);
        expect_window(ZERO, 2);
        expect_window(EXACT, 2);
        start_at(first_edge_after_reset());
        start_at(u_pixel.start_edge + 4);
        u_pixel.send_frames(2, 0, FRAMES);
        #(20000.0);
        expect_register(STATUS, PASS_ACTIVE | WINDOWS_OWED, 16'h007F, "decode pass waiting behind a window");
        expect_register(WINDOW_COUNT, 16'd0, ALL, "decode pass waiting behind a window");
        u_receiver.ready_mode = READY_RANDOM;
        wait_windows(500.0, "windows after the overflow");
        expect_register(ERRORS, 16'h0000, ALL, "no error after reset");
        expect_register(WINDOW_COUNT, 16'd2, ALL, "windows after reset");

        // A pass that res_ready stalls for 600 us, longer than 65,535 core
        // cycles even if it starts as late as the gap allows: PASS_CYCLES
        // saturates, and the result buffer has filled
        u_receiver.ready_mode = READY_LOW;
        expect_window(EXACT, 2);
        start_after_frame(START_GAP);
        u_pixel.send_frames(2, 0, FRAMES);
        last_fall = u_pixel.fall_time;
        ready_time = last_fall + 600000.0;
        least = (ready_time - last_fall - latest_start) / core_period;
        if (least < 65536.0)
            fail($sformatf("bench timing: the stall of %0.0f cycles is too short to saturate PASS_CYCLES", least));
        wait_until(ready_time);
        u_receiver.ready_mode = READY_HIGH;
        wait_windows(100.0, "window of a pass stalled for 600 us");
        expect_register(PASS_CYCLES, 16'hFFFF, ALL, "pass stalled for 600 us");
        read_register(CONFIG, config_value);
        expect_register(RESULT_PEAK, {4'd0, config_value[15:4]}, ALL, "pass stalled for 600 us");
        expect_register(ERRORS, 16'h0000, ALL, "pass stalled for 600 us");
    endtask

    // Run: frames
    task automatic run_frames();
        write_parameters(0);
        #(1000.0);

        // Short frame
        expect_window(ZERO, 0);
        start_after_frame(START_GAP);
        for (int j = 0; j < FRAMES; j++)
            u_pixel.send_frame(0, j, j == 7 ? PAIRS - 1 : PAIRS, -1, 0, -1);
        #(2000.0);
        expect_register(ERRORS, FRAME_ERROR, ALL, "short frame");
        expect_register(FRAME_ERROR_COUNT, 16'd1, ALL, "short frame");

        // Long frame
        expect_window(ZERO, 0);
        start_after_frame(pass_gap);
        for (int j = 0; j < FRAMES; j++)
            u_pixel.send_frame(0, j, j == 20 ? PAIRS + 2 : PAIRS, -1, 0, -1);
        #(2000.0);
        expect_register(ERRORS, FRAME_ERROR, ALL, "long frame");
        expect_register(FRAME_ERROR_COUNT, 16'd2, ALL, "long frame");
        wait_windows(100.0, "windows of bad sequences");

        command(CLEAR_ERRORS);
        expect_register(ERRORS, 16'h0000, ALL, "after CLEAR_ERRORS");
        expect_register(FRAME_ERROR_COUNT, 16'd0, ALL, "after CLEAR_ERRORS");

        // Legal frames: pix_lval glitches, lines, a start held for three
        // cycles and a start inside a frame
        expect_window(EXACT, 0);
        u_pixel.sequence_start(u_pixel.fall_edge + pass_gap, 3);
        for (int j = 0; j < FRAMES; j++)
            u_pixel.send_frame(0, j, PAIRS, 1 + random_next() % (PAIRS - 2), j == 3 ? 128 : 0, j == 5 ? 500 : -1);
        wait_windows(100.0, "window of glitched frames");
        expect_register(ERRORS, 16'h0000, ALL, "legal frames");
        expect_register(FRAME_ERROR_COUNT, 16'd0, ALL, "legal frames");

        // core_clk stopped in mid-frame: the pixel FIFO overflows
        expect_window(ZERO, 0);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(0, 0, FRAMES);
            begin
                #(10.5 * 10420.0);
                core_clock_stopped = 1'b1;
                #(600.0);
                core_clock_stopped = 1'b0;
            end
        join
        #(2000.0);
        expect_register(ERRORS, FRAME_ERROR | PIXEL_OVERFLOW, ALL, "pixel FIFO overflow");
        expect_register(FRAME_ERROR_COUNT, 16'd1, ALL, "pixel FIFO overflow");
        wait_windows(100.0, "window of a sequence with an overflow");

        // core_clk stopped to the end of a frame, the stop moved one pair at
        // a time over 32 pairs of a 1,024-pair frame and of a 1,040-pair one,
        // so that the count of lost pairs runs twice through every value
        // modulo 16. The FIFO's fill at the stop varies by a pair or two with
        // the clocks' phases, so one pass could step over a value.
        command(CLEAR_ERRORS);
        for (int k = 0; k < 32; k++)
            loss_trial(PAIRS, 936 + k);
        for (int k = 0; k < 32; k++)
            loss_trial(PAIRS + 16, PAIRS + 16 - 51 + k);
        wait_windows(100.0, "windows of the sequences with lost pairs");
    endtask

    // A sequence of one frame of the given length, with core_clk stopped from
    // the pix_clk edge that brings pair stop_pair until 0.5 to 2 us after
    // pix_fval falls, and no other input until it runs again. At least 20
    // pairs arrive while it is stopped, more than the 16 entries of the pixel
    // FIFO can take, so pairs are lost: the frame is a frame error and
    // PIXEL_OVERFLOW is set (Pixel port). The next start makes the sequence
    // bad, so its window has source 0.
    task automatic loss_trial(input int pairs, input int stop_pair);
        string what;
        int unsigned stop_edge;
        what = $sformatf("core_clk stopped from pair %0d of a %0d-pair frame to after its end", stop_pair, pairs);
        expect_window(ZERO, 0);
        start_after_frame(START_GAP);
        // The frame's blank first cycle is taken at next_frame_edge, pair p
        // one edge later than p
        stop_edge = u_pixel.next_frame_edge + 1 + stop_pair;
        fork
            u_pixel.send_frame(0, 0, pairs, -1, 0, -1);
            begin
                wait (u_pixel.edge_count >= stop_edge);
                core_clock_stopped = 1'b1;
            end
        join
        #(random_real(500.0, 2000.0));
        core_clock_stopped = 1'b0;
        #(1000.0);
        expect_register(ERRORS, FRAME_ERROR | PIXEL_OVERFLOW, ALL, what);
        expect_register(FRAME_ERROR_COUNT, 16'd1, ALL, what);
        write_register(CONTROL, CLEAR_ERRORS);
    endtask

    // Run: lost_frame
    task automatic run_lost_frame();
        int unsigned good_fall;

        write_parameters(0);
        #(1000.0);

        // 29 frames, then a new start
        expect_window(ZERO, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES - 1);
        expect_window(EXACT, 0);
        start_after_frame(START_GAP);
        u_pixel.send_frames(0, 0, FRAMES);
        good_fall = u_pixel.fall_edge;

        // A start during the decode pass is dropped with its frames
        expect_window(ZERO, 2);
        start_after_frame(START_GAP);
        fork
            u_pixel.send_frame(2, 0, PAIRS, -1, 0, -1);
            write_parameters(2);
        join

        expect_window(EXACT, 2);
        if (u_pixel.fall_edge + START_GAP > good_fall + pass_gap)
            start_after_frame(START_GAP);
        else
            start_at(good_fall + pass_gap);
        u_pixel.send_frames(2, 0, FRAMES);
        wait_windows(100.0, "windows around a lost frame and a dropped start");

        expect_register(ERRORS, SEQUENCE_DROPPED | STRAY_FRAME, ALL, "dropped start");
        expect_register(DROP_COUNT, 16'd1, ALL, "dropped start");
        expect_register(FRAME_ERROR_COUNT, 16'd0, ALL, "no frame error");
    endtask

    // Run: stale_words
    task automatic run_stale_words();
        write_parameters(2);
        #(1000.0);

        // First sequence after power-up, whatever the SRAMs hold
        expect_window(EXACT, 2);
        start_after_frame(START_GAP);
        u_pixel.send_frames(2, 0, FRAMES);

        // Aborted sequence
        expect_window(ZERO, 1);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(1, 0, 10);
            write_parameters(0);
        join

        // Bright frame that ends early
        expect_window(ZERO, 0);
        start_after_frame(START_GAP);
        u_pixel.send_frame(0, 0, 700, -1, 0, -1);
        u_pixel.send_frames(0, 1, FRAMES - 1);

        expect_window(EXACT, 0);
        start_after_frame(pass_gap);
        u_pixel.send_frames(0, 0, FRAMES);
        wait_windows(100.0, "windows over stale words");

        expect_register(ERRORS, FRAME_ERROR, ALL, "early end of a bright frame");
        expect_register(FRAME_ERROR_COUNT, 16'd1, ALL, "early end of a bright frame");
    endtask

    // Run: restart
    task automatic run_restart();
        write_parameters(0);
        #(1000.0);

        // In mid-window with res_ready high
        expect_window(PREFIX, 0);
        start_after_frame(START_GAP);
        u_pixel.send_frames(0, 0, FRAMES);
        #(3500.0);
        command(RESTART);
        wait_windows(100.0, "window cut by a restart");
        if (u_receiver.last_exact_prefix >= PAIRS)
            fail("the restart did not reach the window in progress");
        expect_register(STATUS, 16'h0000, 16'h007F, "after a restart in mid-window");

        // In a stalled pass
        write_parameters(1);
        #(1000.0);
        u_receiver.ready_mode = READY_LOW;
        expect_window(PREFIX, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES);
        #(20000.0);
        expect_register(STATUS, PASS_ACTIVE | WINDOWS_OWED, 16'h007F, "stalled pass");
        command(RESTART);
        expect_register(STATUS, WINDOWS_OWED, 16'h007F, "after a restart in a stalled pass");
        u_receiver.ready_mode = READY_HIGH;
        wait_windows(100.0, "window of a stalled pass");
        if (u_receiver.last_exact_prefix >= PAIRS)
            fail("the restart did not end the stalled pass");

        // During BIST
        command(BIST_START);
        expect_register(STATUS, BIST_RUNNING, BIST_RUNNING | BIST_ABORTED, "BIST running");
        command(RESTART);
        expect_register(STATUS, BIST_ABORTED, BIST_RUNNING | BIST_PASS | BIST_ABORTED, "restart during BIST");

        // A sequence after all three
        write_parameters(2);
        #(1000.0);
        expect_window(EXACT, 2);
        start_after_frame(START_GAP);
        u_pixel.send_frames(2, 0, FRAMES);
        wait_windows(100.0, "window after restarts");
        expect_register(ERRORS, 16'h0000, ALL, "restarts set no error");
    endtask

    // Run: bist
    task automatic wait_bist(input real started, input string what);
        logic [15:0] value;
        value = 16'h0000;
        while ((value & BIST_DONE) == 16'h0000 && $realtime - started < 200000.0) begin
            #(5000.0);
            read_register(STATUS, value);
        end
        if ((value & BIST_DONE) == 16'h0000)
            fail($sformatf("%s: no BIST_DONE 200 us after BIST_START", what));
        else
            $display("%s: BIST_DONE read %0.1f us after BIST_START was sent", what, ($realtime - started) / 1000.0);
    endtask

    task automatic abort_after_edges(input int edges, output logic overran);
        logic [15:0] errors;
        string what;

        what = $sformatf("BIST_ABORT %0d core edges after BIST_START", edges);
        core_clock_stopped = 1'b1;
        u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, BIST_START), 1'b1);
        #(3 * 50.0);
        core_clock_stopped = 1'b0;
        repeat (edges)
            @(posedge core_clk);
        core_clock_stopped = 1'b1;
        #(4 * 50.0);
        u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, BIST_ABORT), 1'b1);
        #(3 * 50.0);
        core_clock_stopped = 1'b0;
        #(2000.0);

        read_register(ERRORS, errors);
        overran = (errors & RING_OVERRUN) != 16'h0000;
        if (overran) begin
            expect_register(STATUS, BIST_RUNNING, BIST_RUNNING | BIST_DONE | BIST_ABORTED, {what, ", lost"});
            command(BIST_ABORT);
            command(CLEAR_ERRORS);
        end else begin
            expect_register(STATUS, BIST_DONE | BIST_ABORTED, BIST_RUNNING | BIST_DONE | BIST_PASS | BIST_ABORTED, what);
            if (errors != 16'h0000)
                fail($sformatf("%s: ERRORS 0x%04h", what, errors));
        end
        expect_register(STATUS, BIST_DONE | BIST_ABORTED, BIST_RUNNING | BIST_DONE | BIST_PASS | BIST_ABORTED,
                        {what, ", in the end"});
    endtask

    task automatic run_bist();
        real started;
        real command_time;
        real shortest;
        real longest;
        logic overran;
        int landed;

        // With no pixel traffic. March C- makes 10 x 512 accesses at one a
        // core cycle, about 5,200 cycles in all, and BIST ignores sequence
        // starts while it runs. Counted from the stop bit of the BIST_START
        // frame, a start 0.5 us before 5,120 cycles is ignored, and one after
        // the 1 us that the command may take to act and 5,300 cycles is
        // accepted.
        started = $realtime;
        write_register(CONTROL, BIST_START);
        command_time = u_ring.stop_time;
        shortest = command_time + 5120.0 * core_period - 500.0;
        longest = command_time + 1000.0 + 5300.0 * core_period;
        fork
            expect_register(STATUS, BIST_RUNNING, BIST_RUNNING, "BIST running");
            begin
                wait_until(shortest);
                start_at(0);
                wait_until(longest);
                expect_window(ZERO, 0);
                start_at(0);
            end
        join
        wait_bist(started, "BIST alone");
        expect_register(STATUS, SEQUENCE_ACTIVE | BIST_DONE | BIST_PASS, 16'h003F, "start after the end of BIST");
        expect_register(BIST_FAIL, 16'h0000, ALL, "BIST alone");
        expect_register(ERRORS, 16'h0000, ALL, "BIST alone");
        command(RESTART);
        wait_windows(100.0, "window of the start after BIST");

        // Pixel starts during BIST give no window, a second BIST_START is ignored
        started = $realtime;
        command(BIST_START);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, 2);
        command(BIST_START);
        expect_register(STATUS, BIST_RUNNING, BIST_RUNNING | BIST_ABORTED, "BIST with pixel traffic");
        wait_bist(started, "BIST with pixel traffic");
        expect_register(STATUS, BIST_DONE | BIST_PASS, BIST_RUNNING | BIST_DONE | BIST_PASS | BIST_ABORTED,
                        "BIST with pixel traffic");
        expect_register(ERRORS, 16'h0000, ALL & ~STRAY_FRAME, "BIST_START while BIST runs");

        // BIST_ABORT early and late in the run
        command(BIST_START);
        command(BIST_ABORT);
        expect_register(STATUS, BIST_ABORTED, BIST_RUNNING | BIST_PASS | BIST_ABORTED, "BIST_ABORT");
        command(BIST_START);
        #(30000.0);
        command(BIST_ABORT);
        expect_register(STATUS, BIST_ABORTED, BIST_RUNNING | BIST_PASS | BIST_ABORTED, "late BIST_ABORT");

        // BIST_START during a sequence and during its decode pass
        expect_window(EXACT, 0);
        start_after_frame(START_GAP);
        fork
            u_pixel.send_frames(0, 0, FRAMES);
            begin
                #(50000.0);
                command(BIST_START);
                expect_register(ERRORS, BIST_REFUSED, BIST_REFUSED, "BIST_START during a sequence");
                expect_register(STATUS, SEQUENCE_ACTIVE | BIST_ABORTED, 16'h0037, "BIST_START during a sequence");
                command(CLEAR_ERRORS);
                expect_register(ERRORS, 16'h0000, ALL, "CLEAR_ERRORS during a sequence");
            end
        join
        #(500.0);
        command(BIST_START);
        expect_register(ERRORS, BIST_REFUSED, ALL, "BIST_START during a decode pass");
        expect_register(STATUS, BIST_ABORTED, BIST_RUNNING | BIST_ABORTED, "BIST_START during a decode pass");
        wait_windows(100.0, "window after BIST");
        command(CLEAR_ERRORS);

        // RESTART and BIST_START in one write during a sequence: the restart
        // acts first, so BIST runs, and the frames after it are ignored
        expect_window(ZERO, 0);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(0, 0, 3);
            begin
                #(15000.0);
                started = $realtime;
                command(RESTART | BIST_START);
                expect_register(STATUS, BIST_RUNNING, SEQUENCE_ACTIVE | BIST_RUNNING | BIST_ABORTED,
                                "RESTART with BIST_START");
            end
        join
        wait_bist(started, "BIST after a restart in the same write");
        expect_register(STATUS, BIST_DONE | BIST_PASS, BIST_RUNNING | BIST_DONE | BIST_PASS | BIST_ABORTED,
                        "BIST after a restart in the same write");
        expect_register(ERRORS, 16'h0000, ALL & ~STRAY_FRAME, "RESTART with BIST_START");
        wait_windows(100.0, "window of the sequence cut by RESTART with BIST_START");

        // BIST_ABORT from the first core cycles of BIST on. core_clk stops
        // before the BIST_START frame and runs a counted burst of edges after
        // it, and the abort frame is sent while it is stopped again, so each
        // point moves the abort one core cycle later in BIST. An abort that
        // comes while BIST_START is still crossing overruns and is lost, so
        // the lost ones must come first in the sweep.
        command(CLEAR_ERRORS);
        landed = 0;
        for (int edges = 1; edges <= 16; edges++) begin
            abort_after_edges(edges, overran);
            if (overran && landed > 0)
                fail($sformatf("BIST_ABORT %0d core edges after BIST_START overran, after one at fewer edges had landed",
                               edges));
            if (!overran)
                landed++;
        end
        $display("BIST_ABORT sweep: %0d of 16 aborts landed", landed);
        if (landed == 0)
            fail("no abort of the sweep landed, although BIST_START had 16 core edges to cross");

        // RESTART and BIST_START while BIST runs
        run_bist_restart();

        bist_start_sweep();
    endtask

    // A sequence start and a BIST_START meet. The start's sampling pix_clk
    // edge is swept from 50 to 140 ns after the ring_clk edge that samples
    // the BIST_START frame's stop bit, and a random number of idle ring bits
    // before each frame moves core_clk against both. Either the start is
    // accepted and BIST refused, or BIST runs and the start gives no window.
    // RESTART with CLEAR_ERRORS then ends whichever won, and a window that
    // the start owes leaves with source 0.
    localparam int MEET_ROUNDS = 8;

    task automatic bist_meets_start(input real offset, inout int accepted, inout int ignored,
                                    inout real earliest, inout real latest);
        int unsigned frame_start;
        real stop_time;
        real start_offset;
        logic [15:0] status;
        logic [15:0] errors;
        string what;

        repeat (random_next() % 20)
            @(posedge ring_clk);
        frame_start = u_ring.last_start;
        fork
            u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, BIST_START), 1'b1);
            begin
                wait (u_ring.last_start != frame_start);
                stop_time = $realtime - 5.0 + 31.0 * 50.0;
                wait_until(stop_time + offset - 10.0);
                start_at(0);
                start_offset = $realtime - 2.0 - stop_time;
            end
        join
        if (start_offset < earliest)
            earliest = start_offset;
        if (start_offset > latest)
            latest = start_offset;

        what = $sformatf("sequence start %0.3f ns after the stop bit of BIST_START", start_offset);
        wait_until(stop_time + 2000.0);
        read_register(STATUS, status);
        read_register(ERRORS, errors);
        if (status[0]) begin
            accepted++;
            expect_window(ZERO, 0);
            if ((status & 16'h0007) != SEQUENCE_ACTIVE || errors != BIST_REFUSED)
                fail($sformatf("%s: the start was accepted, and STATUS 0x%04h, ERRORS 0x%04h, expected BIST refused",
                               what, status, errors));
        end else begin
            ignored++;
            if ((status & 16'h003F) != BIST_RUNNING || errors != 16'h0000)
                fail($sformatf("%s: the start was not accepted, and STATUS 0x%04h, ERRORS 0x%04h, expected BIST running",
                               what, status, errors));
        end
        write_register(CONTROL, RESTART | CLEAR_ERRORS);
    endtask

    task automatic bist_start_sweep();
        int accepted;
        int ignored;
        real earliest;
        real latest;

        accepted = 0;
        ignored = 0;
        earliest = 1.0e9;
        latest = -1.0e9;
        for (int round = 0; round < MEET_ROUNDS; round++)
            for (int offset = 50; offset <= 130; offset += 10)
                bist_meets_start(real'(offset), accepted, ignored, earliest, latest);
        $display("BIST_START sweep: %0d starts accepted with BIST refused, %0d ignored with BIST running, %0.3f to %0.3f ns after the stop bit",
                 accepted, ignored, earliest, latest);
        if (earliest > 60.0 || latest < 120.0)
            fail($sformatf("bench timing: the starts lie %0.3f to %0.3f ns after the stop bit, not across 60 to 120 ns",
                           earliest, latest));

        #(2000.0);
        wait_windows(100.0, "windows of the starts that met BIST_START");
        expect_register(STATUS, 16'h0000, SEQUENCE_ACTIVE | PASS_ACTIVE | BIST_RUNNING | WINDOWS_OWED,
                        "after the BIST_START sweep");
        expect_register(ERRORS, 16'h0000, ALL, "after the BIST_START sweep");
    endtask

    // Run: bist_restart
    // March C- makes 10 x 512 accesses to a single-port bank, so no run ends
    // before 5,120 core cycles after its command, and the bist run's 5,300
    // cycles bound the end. A command takes up to 1 us to act and STATUS may
    // be 1 us old, so each read below keeps at least 1 us clear of both.
    task automatic expect_status_at(input real time_ns, input logic [15:0] expected, input string what);
        wait_until(time_ns);
        expect_register(STATUS, expected, 16'h007F, what);
    endtask

    task automatic bist_command(input logic [15:0] bits, output real stop_time);
        write_register(CONTROL, bits);
        stop_time = u_ring.stop_time;
    endtask

    task automatic expect_full_bist(input real started, input string what);
        real earliest_end;
        real latest_end;
        earliest_end = started + 5120.0 * core_period;
        latest_end = started + 1000.0 + 5300.0 * core_period;
        expect_status_at(started + 2000.0, BIST_RUNNING, {what, ", after its start"});
        expect_status_at(earliest_end - 2500.0, BIST_RUNNING, {what, ", before the shortest run has ended"});
        expect_status_at(latest_end + 1500.0, BIST_DONE | BIST_PASS, {what, ", after the longest run has ended"});
        expect_register(BIST_FAIL, 16'h0000, ALL, what);
        expect_register(ERRORS, 16'h0000, ALL, what);
    endtask

    task automatic run_bist_restart();
        real started;
        real second;
        real restarted;
        longint unsigned pairs_before;
        logic [15:0] windows_before;

        pairs_before = u_receiver.total_pairs;
        read_register(WINDOW_COUNT, windows_before);

        // BIST_START while BIST runs: no restart of the run, no BIST_REFUSED
        bist_command(BIST_START, started);
        expect_status_at(started + 2000.0, BIST_RUNNING, "BIST_START");
        wait_until(started + 20000.0);
        bist_command(BIST_START, second);
        expect_status_at(second + 2000.0, BIST_RUNNING, "second BIST_START while BIST runs");
        expect_register(ERRORS, 16'h0000, ALL, "second BIST_START while BIST runs");
        if (second + 5120.0 * core_period < started + 1000.0 + 5300.0 * core_period + 2500.0)
            fail("bench timing: a run restarted by the second BIST_START could end before the check");
        expect_status_at(started + 1000.0 + 5300.0 * core_period + 1500.0, BIST_DONE | BIST_PASS,
                         "run with a second BIST_START, at the end of the first run");
        expect_register(BIST_FAIL, 16'h0000, ALL, "run with a second BIST_START");
        expect_register(ERRORS, 16'h0000, ALL, "run with a second BIST_START");

        // RESTART and BIST_START in one write while BIST runs: the run is
        // aborted and no new one starts
        bist_command(BIST_START, started);
        expect_status_at(started + 2000.0, BIST_RUNNING, "BIST_START before RESTART | BIST_START");
        wait_until(started + 10000.0);
        bist_command(RESTART | BIST_START, restarted);
        expect_status_at(restarted + 2000.0, BIST_DONE | BIST_ABORTED, "RESTART | BIST_START while BIST runs");
        expect_status_at(restarted + 1000.0 + 5300.0 * core_period + 1500.0, BIST_DONE | BIST_ABORTED,
                         "RESTART | BIST_START while BIST runs, after a full run's time");
        expect_register(BIST_FAIL, 16'h0000, ALL, "RESTART | BIST_START while BIST runs");
        expect_register(ERRORS, 16'h0000, ALL, "RESTART | BIST_START while BIST runs");

        // The same write with BIST idle: restart first, then a full run
        bist_command(RESTART | BIST_START, started);
        expect_full_bist(started, "RESTART | BIST_START with BIST idle");

        // RESTART late in a run aborts it, and the next BIST_START runs in full
        bist_command(BIST_START, started);
        expect_status_at(started + 2000.0, BIST_RUNNING, "BIST_START before RESTART");
        wait_until(started + 40000.0);
        bist_command(RESTART, restarted);
        expect_status_at(restarted + 2000.0, BIST_DONE | BIST_ABORTED, "RESTART while BIST runs");
        expect_register(BIST_FAIL, 16'h0000, ALL, "RESTART while BIST runs");
        expect_register(ERRORS, 16'h0000, ALL, "RESTART while BIST runs");
        bist_command(BIST_START, started);
        expect_full_bist(started, "BIST_START after RESTART while BIST ran");

        // No sequence was started, so no restart owed a window
        expect_register(WINDOW_COUNT, windows_before, ALL, "restarts during BIST");
        expect_no_pairs_since(pairs_before, "restarts during BIST");
    endtask

    // Run: params
    function automatic logic [17:0] expected_result(input int case_index, input int pixel);
        logic [35:0] pair;
        pair = u_receiver.expected_pair(case_index, pixel / 2);
        return pixel % 2 == 0 ? pair[17:0] : pair[35:18];
    endfunction

    localparam int TRAIN_STARTS = 20;
    localparam real TRAIN_OFFSET = -430.0;

    task automatic run_params();
        int differ;
        int rejected [2];
        int other;
        logic [17:0] kept;
        logic [15:0] pass_cycles;
        real pass_end;
        logic [15:0] drops_before;
        logic [15:0] drops_after;
        int drops;

        differ = 0;
        for (int i = 0; i < PAIRS; i++)
            if (u_receiver.expected_pair(0, i) != u_receiver.expected_pair(3, i))
                differ++;
        $display("scene0 and scene0_alt differ in %0d of %0d pairs", differ, PAIRS);
        if (differ == 0)
            fail("scene0_alt gives the same window as scene0, so the parameter runs show nothing");

        // scene0_reject is scene0_alt with REJECT 1. It may differ only where
        // scene0_alt keeps one of two projectors, and it must do so in the
        // even and the odd pixels of pairs.
        rejected = '{0, 0};
        other = 0;
        for (int p = 0; p < 2 * PAIRS; p++) begin
            kept = expected_result(3, p);
            if (expected_result(4, p) == kept)
                continue;
            if (expected_result(4, p) == 18'd0 && (kept[17:16] == 2'd1 || kept[17:16] == 2'd2))
                rejected[p % 2]++;
            else
                other++;
        end
        $display("scene0_reject rejects %0d even and %0d odd pixels that scene0_alt keeps", rejected[0], rejected[1]);
        if (case_parameter(4, 3) != 16'h0001 || rejected[0] == 0 || rejected[1] == 0 || other != 0)
            fail($sformatf("scene0_reject (FUSION 0x%04h): %0d even and %0d odd pixels rejected, %0d other changes",
                           case_parameter(4, 3), rejected[0], rejected[1], other));

        write_parameters(0);
        #(1000.0);

        // Writes in mid-pass: the window keeps the settings of its start.
        // FUSION comes first, with bits 15:1 set, which are ignored.
        expect_window(EXACT, 0);
        start_after_frame(START_GAP);
        u_pixel.send_frames(0, 0, FRAMES);
        #(500.0);
        write_register(FUSION, 16'hFFFF);
        expect_register(STATUS, PASS_ACTIVE, PASS_ACTIVE, "FUSION written in mid-pass");
        write_register(MIN_MODULATION, case_parameter(4, 0));
        write_register(AGREE_TOLERANCE, case_parameter(4, 1));
        write_register(SAT_LEVEL, case_parameter(4, 2));

        // Start right at the end of the pass takes the new settings, and
        // writes during the frames do not reach this window
        expect_window(EXACT, 4);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(4, 0, FRAMES);
            begin
                #(30000.0);
                write_parameters(0, 16'hFFFE);
                expect_register(STATUS, SEQUENCE_ACTIVE, 16'h003F, "writes during a sequence");
                expect_parameters(0, "parameters read during a sequence");
            end
        join

        // They reach the next window
        expect_window(EXACT, 0);
        start_after_frame(pass_gap);
        u_pixel.send_frames(0, 0, FRAMES);
        wait_windows(100.0, "windows around parameter writes");
        expect_parameters(0, "parameters read back");

        // A start accepted as soon as a pass has ended, while the lanes still
        // hold its last pixels, must not change their parameters. The last
        // window gives the time from the fall of pix_fval to its first pair
        // at the port, and the pass ends about PASS_CYCLES later, less the
        // lane and buffer latency of some 200 ns. A train of starts two edges
        // apart over the 400 ns before that point meets the end of the next
        // pass: the starts that meet the pass are dropped, and the first one
        // after it is accepted and takes AGREE_TOLERANCE 0 and REJECT 1,
        // which would change scene2's last pairs. Every start of the train
        // owes a source-0 window, and a RESTART ends the last one.
        read_register(PASS_CYCLES, pass_cycles);
        pass_end = u_receiver.last_window_first_time - u_pixel.fall_time + real'(pass_cycles) * core_period;
        write_parameters(2);
        #(1000.0);
        expect_window(EXACT, 2);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(2, 0, FRAMES);
            begin
                #(30000.0);
                write_register(AGREE_TOLERANCE, 16'd0);
                write_register(FUSION, 16'd1);
            end
        join
        read_register(DROP_COUNT, drops_before);
        for (int i = 0; i < TRAIN_STARTS; i++)
            expect_window(ZERO, 0);
        u_pixel.quick_starts(u_pixel.fall_edge + int'($floor((pass_end + TRAIN_OFFSET) / 10.0)), TRAIN_STARTS);
        command(RESTART);
        read_register(DROP_COUNT, drops_after);
        drops = int'(drops_after - drops_before);
        $display("%0d of %0d starts of the train met the pass and were dropped", drops, TRAIN_STARTS);
        if (drops == 0 || drops == TRAIN_STARTS)
            fail($sformatf("bench timing: %0d of %0d starts dropped, so the train missed the end of the pass",
                           drops, TRAIN_STARTS));
        write_parameters(0);
        command(CLEAR_ERRORS);
        wait_windows(300.0, "windows of the train of starts");
        expect_register(ERRORS, 16'h0000, ALL, "after the train of starts");
    endtask

    // Run: ring
    task automatic ring_pass_through(input logic [3:0] hop, input logic read, input logic [6:0] address,
                                     input logic [15:0] data);
        logic [30:0] returned;
        logic [30:0] expected;
        u_ring.access(hop, read, address, data, 1'b0, 1'b1, returned);
        expected = u_ring.frame(hop - 4'd1, read, address, data);
        if (returned !== expected)
            fail($sformatf("frame for another chip returned %s, expected %s",
                           u_ring.describe(returned), u_ring.describe(expected)));
    endtask

    // Test mode: every register runs on core_clk, so the ring takes a bit on
    // each rising edge of core_clk. The bench drives a frame from the edge
    // after the call and returns what the next chip sees from three edges on.
    task automatic test_ring_access(input logic [30:0] bits, output logic [30:0] returned);
        logic seen [40];
        for (int k = 0; k < 38; k++) begin
            @(posedge core_clk);
            #(1.0);
            ring_in_test = k < 31 ? bits[k] : 1'b0;
            @(negedge core_clk);
            seen[k + 1] = ring_out;
        end
        for (int i = 0; i < 31; i++)
            returned[i] = seen[4 + i];
    endtask

    task automatic expect_test_ring(input logic [30:0] bits, input logic [30:0] expected, input string what);
        logic [30:0] returned;
        test_ring_access(bits, returned);
        if (returned !== expected)
            fail($sformatf("%s in test mode returned %s, expected %s", what, u_ring.describe(returned),
                           u_ring.describe(expected)));
    endtask

    // Result outputs other than the scan outputs res_d0[15:0] are held at 0
    int unsigned test_output_faults = 0;

    always @(posedge core_clk)
        if (test_mode === 1'b1 && (res_d0[17:16] !== 2'b00 || res_d1 !== 18'd0 || res_valid !== 1'b0))
            test_output_faults++;

    task automatic test_mode_phase();
        // Into test mode under rst_n, which then reaches every register at once
        assert_reset();
        ring_clock_stopped = 1'b1;
        #(100.0);
        test_mode = 1'b1;
        test_ring = 1'b1;
        #(100.0);
        release_reset(1'b1);

        // 32 idle bits after reset, then a read, a write and its read-back
        repeat (40)
            @(posedge core_clk);
        expect_test_ring(u_ring.frame(4'd0, 1'b1, CHIP_ID, 16'h0000),
                         u_ring.frame(4'd15, 1'b1, CHIP_ID, CHIP_ID_VALUE), "read of CHIP_ID");
        expect_test_ring(u_ring.frame(4'd0, 1'b0, MIN_MODULATION, 16'h0123),
                         u_ring.frame(4'd15, 1'b0, MIN_MODULATION, 16'h0123), "write");
        expect_test_ring(u_ring.frame(4'd0, 1'b1, MIN_MODULATION, 16'h0000),
                         u_ring.frame(4'd15, 1'b1, MIN_MODULATION, 16'h0123), "read-back");
        expect_test_ring(u_ring.frame(4'd6, 1'b0, SAT_LEVEL, 16'h0042), u_ring.frame(4'd5, 1'b0, SAT_LEVEL, 16'h0042),
                         "frame for another chip");
        expect_test_ring(u_ring.frame(4'd0, 1'b1, SAT_LEVEL, 16'h0000), u_ring.frame(4'd15, 1'b1, SAT_LEVEL, 16'd1020),
                         "read after a frame for another chip");
        if (test_output_faults != 0)
            fail($sformatf("res_d0[17:16], res_d1 or res_valid not 0 at %0d core_clk edges in test mode",
                           test_output_faults));

        // Out of test mode under rst_n
        assert_reset();
        test_mode = 1'b0;
        test_ring = 1'b0;
        ring_clock_stopped = 1'b0;
        #(200.0);
        release_reset(1'b1);
        expect_register(CHIP_ID, CHIP_ID_VALUE, ALL, "after test mode");
        expect_register(MIN_MODULATION, 16'd16, ALL, "reset value after test mode");
    endtask

    // Register map of the specification. CONFIG depends on the build and is
    // checked on its own, and CONTROL is written with its command bits at 0.
    typedef struct {
        logic [6:0]  address;
        string       name;
        logic [15:0] reset_value;
        logic [15:0] field;
    } register_t;

    localparam int REGISTERS = 15;

    register_t register_map [REGISTERS] = '{
        '{CHIP_ID,           "CHIP_ID",           CHIP_ID_VALUE, 16'h0000},
        '{CONTROL,           "CONTROL",           16'h0000,      16'h0000},
        '{MIN_MODULATION,    "MIN_MODULATION",    16'd16,        16'h03FF},
        '{AGREE_TOLERANCE,   "AGREE_TOLERANCE",   16'd64,        16'hFFFF},
        '{SAT_LEVEL,         "SAT_LEVEL",         16'd1020,      16'h03FF},
        '{CONFIG,            "CONFIG",            16'h0000,      16'h0000},
        '{FUSION,            "FUSION",            16'h0000,      16'h0001},
        '{STATUS,            "STATUS",            16'h0000,      16'h0000},
        '{ERRORS,            "ERRORS",            16'h0000,      16'h0000},
        '{FRAME_ERROR_COUNT, "FRAME_ERROR_COUNT", 16'h0000,      16'h0000},
        '{DROP_COUNT,        "DROP_COUNT",        16'h0000,      16'h0000},
        '{WINDOW_COUNT,      "WINDOW_COUNT",      16'h0000,      16'h0000},
        '{BIST_FAIL,         "BIST_FAIL",         16'h0000,      16'h0000},
        '{PASS_CYCLES,       "PASS_CYCLES",       16'h0000,      16'h0000},
        '{RESULT_PEAK,       "RESULT_PEAK",       16'h0000,      16'h0000}
    };

    logic [15:0] register_expected [128];

    function automatic int register_index(input logic [6:0] address);
        for (int i = 0; i < REGISTERS; i++)
            if (register_map[i].address == address)
                return i;
        return -1;
    endfunction

    function automatic string register_name(input logic [6:0] address);
        int index;
        index = register_index(address);
        return index < 0 ? $sformatf("unmapped 0x%02h", address) : register_map[index].name;
    endfunction

    // With two decode lanes the result buffer has 160 entries, with one 16
    task automatic check_config(input logic [15:0] value);
        case (value[3:0])
            4'd2: if (value[15:4] != 12'd160)
                fail($sformatf("CONFIG 0x%04h: two decode lanes with %0d result buffer entries, expected 160",
                               value, value[15:4]));
            4'd1: if (value[15:4] != 12'd16)
                fail($sformatf("CONFIG 0x%04h: one decode lane with %0d result buffer entries, expected 16",
                               value, value[15:4]));
            default: fail($sformatf("CONFIG 0x%04h gives %0d decode lanes", value, value[3:0]));
        endcase
    endtask

    task automatic check_register_map(input string what);
        logic [15:0] value;
        for (int address = 0; address < 128; address++) begin
            read_register(7'(address), value);
            if (address == CONFIG)
                check_config(value);
            else if (value !== register_expected[address])
                fail($sformatf("%s: %s reads 0x%04h, expected 0x%04h", what, register_name(7'(address)), value,
                               register_expected[address]));
        end
    endtask

    // A write reads back as its field, and with others set the other
    // writable registers are read as well
    task automatic write_and_check(input int index, input logic [15:0] data, input logic others);
        logic [6:0] address;
        address = register_map[index].address;
        write_register(address, data);
        register_expected[address] = data & register_map[index].field;
        for (int i = 0; i < REGISTERS; i++)
            if (register_map[i].field != 16'h0000 && (others || i == index))
                expect_register(register_map[i].address, register_expected[register_map[i].address], ALL,
                                $sformatf("%s after writing 0x%04h to %s", register_map[i].name, data,
                                          register_map[index].name));
    endtask

    task automatic run_ring();
        logic [15:0] value;
        logic [30:0] returned;
        logic [30:0] expected;
        logic idle;
        int unsigned first_start;
        int unsigned second_start;

        // Register map: every address at reset, every writable bit alone and
        // all together, and writes to read-only and unmapped addresses
        for (int address = 0; address < 128; address++)
            register_expected[address] = 16'h0000;
        for (int i = 0; i < REGISTERS; i++)
            register_expected[register_map[i].address] = register_map[i].reset_value;
        check_register_map("reset value");

        for (int i = 0; i < REGISTERS; i++) begin
            if (register_map[i].field == 16'h0000)
                continue;
            for (int b = 0; b < 16; b++)
                write_and_check(i, 16'h0001 << b, 1'b0);
            write_and_check(i, ALL, 1'b1);
            write_and_check(i, 16'h0000, 1'b1);
        end

        write_register(MIN_MODULATION, 16'h0155);
        write_register(AGREE_TOLERANCE, 16'h3C3C);
        write_register(SAT_LEVEL, 16'h02AA);
        write_register(FUSION, 16'h0001);
        register_expected[MIN_MODULATION] = 16'h0155;
        register_expected[AGREE_TOLERANCE] = 16'h3C3C;
        register_expected[SAT_LEVEL] = 16'h02AA;
        register_expected[FUSION] = 16'h0001;
        for (int address = 0; address < 128; address++)
            if (register_index(7'(address)) < 0 || register_map[register_index(7'(address))].field == 16'h0000)
                write_register(7'(address), address == CONTROL ? 16'hFFF0 : ALL);
        check_register_map("after writes to read-only and unmapped addresses");

        write_register(MIN_MODULATION, 16'h03FF);
        write_register(AGREE_TOLERANCE, 16'hBEEF);
        write_register(SAT_LEVEL, 16'h03FF);
        expect_register(MIN_MODULATION, 16'h03FF, ALL, "write");
        expect_register(AGREE_TOLERANCE, 16'hBEEF, ALL, "write");
        expect_register(SAT_LEVEL, 16'h03FF, ALL, "write");

        // Frames for other chips: hop decremented, parity corrected, nothing written
        ring_pass_through(4'd3, 1'b0, MIN_MODULATION, 16'h00AA);
        ring_pass_through(4'd1, 1'b0, AGREE_TOLERANCE, 16'h0001);
        ring_pass_through(4'd15, 1'b1, CHIP_ID, 16'h0F0F);
        ring_pass_through(4'd5, 1'b1, MIN_MODULATION, 16'h0000);
        ring_pass_through(4'd2, 1'b0, FUSION, 16'h0000);
        expect_register(MIN_MODULATION, 16'h03FF, ALL, "after frames for other chips");
        expect_register(AGREE_TOLERANCE, 16'hBEEF, ALL, "after frames for other chips");
        expect_register(FUSION, 16'h0001, ALL, "after frames for other chips");

        // Bad parity: not taken, sent on with bad parity
        u_ring.access(4'd0, 1'b0, MIN_MODULATION, 16'h0155, 1'b1, 1'b1, returned);
        expected = u_ring.frame(4'd15, 1'b0, MIN_MODULATION, 16'h0155);
        expected[29] = !expected[29];
        if (returned !== expected)
            fail($sformatf("write with bad parity returned %s, expected %s",
                           u_ring.describe(returned), u_ring.describe(expected)));
        u_ring.access(4'd0, 1'b1, CHIP_ID, 16'h0000, 1'b1, 1'b1, returned);
        expected = u_ring.frame(4'd15, 1'b1, CHIP_ID, CHIP_ID_VALUE);
        expected[29] = !expected[29];
        if (returned !== expected)
            fail($sformatf("read with bad parity returned %s, expected %s",
                           u_ring.describe(returned), u_ring.describe(expected)));
        expect_register(MIN_MODULATION, 16'h03FF, ALL, "write with bad parity");

        // No stop bit: not taken
        u_ring.access(4'd0, 1'b0, MIN_MODULATION, 16'h00F0, 1'b0, 1'b0, returned);
        expected = u_ring.frame(4'd15, 1'b0, MIN_MODULATION, 16'h00F0);
        expected[30] = 1'b0;
        if (returned !== expected)
            fail($sformatf("write without stop bit returned %s, expected %s",
                           u_ring.describe(returned), u_ring.describe(expected)));
        expect_register(MIN_MODULATION, 16'h03FF, ALL, "write without stop bit");

        // Two frames with one idle bit between them
        u_ring.send(u_ring.frame(4'd0, 1'b0, MIN_MODULATION, 16'h0011), 1'b1);
        first_start = u_ring.last_start;
        u_ring.send(u_ring.frame(4'd0, 1'b0, AGREE_TOLERANCE, 16'h0022), 1'b1);
        second_start = u_ring.last_start;
        if (second_start != first_start + 32)
            fail("frames were not sent with one idle bit between them");
        u_ring.returned_frame(first_start, returned);
        if (returned !== u_ring.frame(4'd15, 1'b0, MIN_MODULATION, 16'h0011))
            fail($sformatf("first of two close frames returned %s", u_ring.describe(returned)));
        u_ring.returned_frame(second_start, returned);
        if (returned !== u_ring.frame(4'd15, 1'b0, AGREE_TOLERANCE, 16'h0022))
            fail($sformatf("second of two close frames returned %s", u_ring.describe(returned)));
        expect_register(MIN_MODULATION, 16'h0011, ALL, "first of two close frames");
        expect_register(AGREE_TOLERANCE, 16'h0022, ALL, "second of two close frames");

        // A write while the one before is still crossing, with core_clk stopped
        core_clock_stopped = 1'b1;
        write_register(MIN_MODULATION, 16'h0055);
        write_register(AGREE_TOLERANCE, 16'h0066);
        core_clock_stopped = 1'b0;
        #(2000.0);
        expect_register(ERRORS, RING_OVERRUN, ALL, "write during a crossing");
        expect_register(MIN_MODULATION, 16'h0055, ALL, "write before the overrun");
        expect_register(AGREE_TOLERANCE, 16'h0022, ALL, "write that overran");

        // The same for FUSION, as the write that overruns and as the one before
        command(CLEAR_ERRORS);
        expect_register(ERRORS, 16'h0000, ALL, "CLEAR_ERRORS after an overrun");
        core_clock_stopped = 1'b1;
        write_register(FUSION, 16'h0000);
        write_register(FUSION, 16'h0001);
        core_clock_stopped = 1'b0;
        #(2000.0);
        expect_register(ERRORS, RING_OVERRUN, ALL, "FUSION write during a crossing");
        expect_register(FUSION, 16'h0000, ALL, "FUSION write that overran");
        command(CLEAR_ERRORS);
        core_clock_stopped = 1'b1;
        write_register(FUSION, 16'h0001);
        write_register(MIN_MODULATION, 16'h0044);
        core_clock_stopped = 1'b0;
        #(2000.0);
        expect_register(ERRORS, RING_OVERRUN, ALL, "write during a FUSION crossing");
        expect_register(FUSION, 16'h0001, ALL, "FUSION write before the overrun");
        expect_register(MIN_MODULATION, 16'h0055, ALL, "write that overran a FUSION write");

        // rst_n in a frame for another chip: ring_out idle during reset, the
        // frame leaves without its stop bit and the rest of it is ignored
        fork
            u_ring.send(u_ring.frame(4'd2, 1'b0, SAT_LEVEL, 16'h7FFF), 1'b1);
            begin
                while (ring_in !== 1'b1)
                    #(1.0);
                #(16 * 50.0);
                pulse_reset(120.0, 1'b1);
            end
        join
        u_ring.returned_frame(u_ring.last_start, returned);
        if (returned[30] !== 1'b0)
            fail($sformatf("frame cut by rst_n left whole: %s", u_ring.describe(returned)));

        // A write to this chip cut by rst_n is not taken
        fork
            u_ring.send(u_ring.frame(4'd0, 1'b0, MIN_MODULATION, 16'h0123), 1'b1);
            begin
                while (ring_in !== 1'b1)
                    #(1.0);
                #(20 * 50.0);
                pulse_reset(60.0, 1'b1);
            end
        join

        // A frame inside the guard is ignored and sends nothing on
        #(10 * 50.0);
        u_ring.send(u_ring.frame(4'd0, 1'b0, MIN_MODULATION, 16'h00BB), 1'b0);
        u_ring.out_bits_idle(u_ring.last_start, u_ring.last_start + 33, idle);
        if (!idle)
            fail("a frame inside the guard after reset was sent on");
        expect_register(MIN_MODULATION, 16'd16, ALL, "writes cut by rst_n or inside the guard");
        expect_register(SAT_LEVEL, 16'd1020, ALL, "reset value after rst_n");
        expect_register(FUSION, 16'h0000, ALL, "reset value after rst_n");

        // A frame one bit before the end of the guard is ignored, and one
        // right after the guard that follows it is taken
        #(1000.0);
        pulse_reset(60.0, 1'b1);
        #(1.0);
        u_ring.send_from(u_ring.frame(4'd0, 1'b0, MIN_MODULATION, 16'h00CC), u_ring.guard_edge - 1, 1'b0);
        u_ring.out_bits_idle(u_ring.last_start, u_ring.last_start + 33, idle);
        if (!idle)
            fail("a frame one bit inside the guard was sent on");
        u_ring.access(4'd0, 1'b0, AGREE_TOLERANCE, 16'h00DD, 1'b0, 1'b1, returned);
        if (returned !== u_ring.frame(4'd15, 1'b0, AGREE_TOLERANCE, 16'h00DD))
            fail($sformatf("frame right after the guard returned %s", u_ring.describe(returned)));
        expect_register(MIN_MODULATION, 16'd16, ALL, "frame one bit inside the guard");
        expect_register(AGREE_TOLERANCE, 16'h00DD, ALL, "frame right after the guard");

        test_mode_phase();
    endtask

    // Run: reset_traffic
    task automatic run_reset_traffic();
        logic [15:0] value;

        write_parameters(1);
        write_register(FUSION, 16'h0001);
        #(1000.0);

        // rst_n in mid-sequence, and while a FUSION write is still crossing
        // into the core, 150 ns after its stop bit. Then a start at the first
        // edge after reset, decoded with REJECT back at 0 in the core, and a
        // ring frame right after the guard.
        start_after_frame(START_GAP);
        fork
            u_pixel.send_frames(1, 0, FRAMES);
            begin
                #(5.5 * 10420.0 - 2000.0);
                u_ring.send(u_ring.frame(4'd0, 1'b0, FUSION, 16'h0001), 1'b1);
                #(145.0);
                u_pixel.stop();
                pulse_reset(100.0, 1'b1);
            end
        join
        u_pixel.abort = 1'b0;
        expect_window(EXACT, 0);
        start_at(first_edge_after_reset());
        fork
            u_pixel.send_frames(0, 0, FRAMES);
            begin
                write_register(MIN_MODULATION, 16'h01FF);
                expect_register(MIN_MODULATION, 16'h01FF, ALL, "ring frame right after the guard");
                expect_register(FUSION, 16'h0000, ALL, "FUSION after rst_n cut its write");
                write_parameters(1);
            end
        join

        // RESTART in mid-sequence: that window is source 0, and the frames
        // that follow are ignored up to the next start
        expect_window(ZERO, 1);
        start_after_frame(pass_gap);
        fork
            u_pixel.send_frames(1, 0, 7);
            begin
                #(5.5 * 10420.0);
                command(RESTART);
            end
        join
        expect_window(EXACT, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES);

        // rst_n in mid-window
        #(4000.0);
        if (u_receiver.pair_index == 0)
            fail("no window in progress for rst_n in mid-window");
        pulse_reset(100.0, 1'b1);

        // A start on the second edge after rst_n rises is still in reset
        start_at(first_edge_after_reset() - 1);
        expect_window(EXACT, 0);
        start_at(first_edge_after_reset() + 1);
        u_pixel.send_frames(0, 0, FRAMES);
        wait_windows(100.0, "windows after rst_n and RESTART");
        expect_register(ERRORS, 16'h0000, ALL, "after rst_n");
        read_register(WINDOW_COUNT, value);
        if (value != 16'd1)
            fail($sformatf("WINDOW_COUNT %0d after one window since rst_n", value));
    endtask

    // Run: reset_min
    task automatic stop_and_reset(input real length);
        stop_traffic();
        assert_reset();
        #(length);
        release_reset(1'b0);
    endtask

    task automatic run_reset_min();
        // Alone, at a random time in random traffic
        resume_traffic();
        u_receiver.ready_mode = READY_RANDOM;
        fork
            random_pixels();
            random_ring();
            begin
                #(random_real(20000.0, 60000.0));
                stop_and_reset(60.0);
            end
        join
        u_receiver.ready_mode = READY_HIGH;
        u_pixel.abort = 1'b0;
        write_parameters(1);
        #(1000.0);
        expect_window(EXACT, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES);
        wait_windows(100.0, "window after the minimum rst_n");

        // Together with a RESTART that is still crossing into the core
        resume_traffic();
        u_receiver.ready_mode = READY_RANDOM;
        fork
            random_pixels();
            begin
                #(random_real(10000.0, 40000.0));
                u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, RESTART), 1'b1);
                #(random_real(0.0, 40.0));
                stop_and_reset(60.0);
            end
        join
        u_receiver.ready_mode = READY_HIGH;
        u_pixel.abort = 1'b0;
        write_parameters(2);
        #(1000.0);
        expect_window(EXACT, 2);
        start_after_frame(START_GAP);
        u_pixel.send_frames(2, 0, FRAMES);
        wait_windows(100.0, "window after rst_n with a RESTART");
        expect_register(ERRORS, 16'h0000, ALL & ~STRAY_FRAME, "after the minimum rst_n");
    endtask

    // Run: reset_crossing
    // Each point opens a sequence P with one full frame and then a sequence
    // Q, whose start makes the source-0 window of P flow while Q's first
    // frame fills the pixel FIFO. rst_n or RESTART then falls in that frame,
    // swept over core and pixel cycles. P starts eight edges after a reset,
    // since the start on the first edge out of reset is reset_traffic's.
    task automatic crossing_point(input logic use_reset, input int k);
        logic [15:0] value;
        longint unsigned pairs_before;
        int unsigned start_edge;
        real frame_start;

        pairs_before = u_receiver.total_pairs;
        expect_window(ZERO, 0);
        start_edge = u_pixel.fall_edge + START_GAP;
        if (start_edge < release_edge + 8)
            start_edge = release_edge + 8;
        start_at(start_edge);
        u_pixel.send_frame(k % 3, 0, PAIRS, -1, 0, -1);
        if (use_reset || k == 0)
            expect_no_pairs_since(pairs_before, "after rst_n and before the window of the open sequence");

        if (!use_reset)
            expect_window(ZERO, 0);
        start_after_frame(START_GAP);
        frame_start = $realtime;
        pairs_before = u_receiver.total_pairs;
        fork
            u_pixel.send_frame((k + 1) % 3, 0, PAIRS, -1, 0, -1);
            begin
                read_register(FRAME_ERROR_COUNT, value);
                if (value != frame_errors)
                    fail($sformatf("point %0d: FRAME_ERROR_COUNT %0d, expected %0d", k, value, frame_errors));
                expect_register(ERRORS, 16'h0000, FRAME_ERROR | PIXEL_OVERFLOW, $sformatf("point %0d", k));
                if (use_reset) begin
                    wait_until(frame_start + 5000.0 + 3.3 * k);
                    if (u_receiver.total_pairs == pairs_before)
                        fail($sformatf("point %0d: the window of the open sequence does not flow", k));
                    stop_and_reset(60.0);
                    frame_errors = 16'd0;
                end else begin
                    wait_until(frame_start + 4500.0 + 50.0 * k);
                    u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, RESTART), 1'b1);
                    #(1000.0);
                    u_pixel.stop();
                    #(1000.0);
                    read_register(FRAME_ERROR_COUNT, frame_errors);
                end
            end
        join
        u_pixel.abort = 1'b0;
        traffic_stop = 1'b0;
    endtask

    // RESTART and a sequence start meet. A start seen before the restart
    // gives its source-0 window at once. One accepted after it leaves a
    // sequence in progress (STATUS.SEQUENCE_ACTIVE), whose window comes with
    // the next restart or start. A start that meets the restart's flush of
    // the pixel path is not seen and gives no window.
    task automatic restart_meets_start(input int offset, inout logic in_progress, output logic seen);
        int unsigned frame_start;
        int unsigned windows_before;
        int unsigned windows;
        int unsigned carried;
        logic seen_before;
        logic [15:0] status;
        real stop_time;

        expect_window(ZERO, 0);
        windows_before = u_receiver.windows_done;
        frame_start = u_ring.last_start;
        fork
            u_ring.send(u_ring.frame(4'd0, 1'b0, CONTROL, RESTART), 1'b1);
            begin
                while (u_ring.last_start == frame_start)
                    #(1.0);
                stop_time = $realtime - 5.0 + 31.0 * 50.0;
                wait_until(stop_time + 10.0 * offset - 10.0);
                start_at(0);
            end
        join

        // Two windows take 20.5 us, so the second may still be arriving
        wait_until($realtime + 15000.0);
        read_register(STATUS, status);
        while (u_receiver.pair_index != 0)
            #(100.0);

        // The restart ends the sequence that the start before left in progress
        windows = u_receiver.windows_done - windows_before;
        carried = in_progress ? 1 : 0;
        in_progress = status[0];
        seen_before = windows > carried;
        seen = seen_before || in_progress;
        if (windows < carried || windows > carried + 1)
            fail($sformatf("start at offset %0d: %0d windows, where the sequence before owes %0d and the start at most one",
                           offset, windows, carried));
        if (seen_before && in_progress)
            fail($sformatf("start at offset %0d gave a window and left a sequence in progress", offset));

        // What is still owed: the window of this start if it is in progress,
        // or its expectation if it was not seen
        if (u_receiver.pending() != (seen_before ? 0 : 1))
            fail($sformatf("start at offset %0d: the receiver expects %0d more windows, the chip owes %0d", offset,
                           u_receiver.pending(), seen_before ? 0 : 1));
        if (!seen)
            u_receiver.clear();
    endtask

    task automatic run_reset_crossing();
        logic in_progress;
        logic seen;
        logic [15:0] status;
        int unseen_first;
        int unseen_last;
        int unseen_count;

        frame_errors = 16'd0;
        for (int k = 0; k < 12; k++)
            crossing_point(1'b1, k);
        for (int k = 0; k < 12; k++)
            crossing_point(1'b0, k);

        // Unseen starts must form one interval that lies within 75 to 240 ns
        // after the stop bit of the RESTART frame; the bench places a start
        // at 10 * offset - 10 ns and the sampling pix_clk edge follows within
        // 10 ns
        wait_windows(200.0, "windows before the restart sweep");
        read_register(STATUS, status);
        in_progress = status[0];
        if (in_progress)
            fail("a sequence is in progress before the restart sweep");
        unseen_first = 100;
        unseen_last = -100;
        unseen_count = 0;
        for (int offset = -3; offset <= 32; offset++) begin
            restart_meets_start(offset, in_progress, seen);
            if (!seen) begin
                unseen_count++;
                if (offset < unseen_first)
                    unseen_first = offset;
                unseen_last = offset;
            end
        end
        $display("restart sweep: %0d of 36 starts unseen, offsets %0d to %0d", unseen_count, unseen_first, unseen_last);
        if (unseen_count > 0 && (10 * unseen_first - 10 < 65 || 10 * unseen_last - 10 > 240
                                 || unseen_last - unseen_first + 1 != unseen_count))
            fail("starts around a RESTART were lost outside one interval from 75 to 240 ns after its stop bit");
        if (!in_progress)
            fail("the last start of the restart sweep left no sequence in progress");

        // The sequence of the last start becomes bad, and its window leaves
        // with source 0 ahead of the exact one
        write_parameters(1);
        #(1000.0);
        expect_window(EXACT, 1);
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, FRAMES);
        wait_windows(100.0, "windows after the swept resets");
        expect_register(ERRORS, 16'h0000, FRAME_ERROR | PIXEL_OVERFLOW, "after the swept resets");
    endtask

    // Runs with the probes of tb/laager_probes.sv
    task automatic expect_probes();
        if (sram_probes != BANKS)
            fail($sformatf("%0d SRAM probes bound, expected %0d: the bench was built without tb/laager_probes.sv",
                           sram_probes, BANKS));
        if (gate_probes != 18 + decode_lanes)
            fail($sformatf("%0d clock-gate probes bound, expected %0d for the banks and lanes", gate_probes,
                           18 + decode_lanes));
    endtask

    // Run: bist_fault
    // A stuck bit is planted in the SRAM array of each bank that a pattern
    // names, with BIST_FAIL's bank order, at a random address, bit and value.
    // The patterns name every bank and then each bit of the bank number, so
    // a bank reported in the wrong bit shows as well.
    task automatic run_bist_fault();
        logic [7:0] patterns [5] = '{8'hFF, 8'hAA, 8'hCC, 8'hF0, 8'h00};
        real started;
        string what;

        expect_probes();
        foreach (patterns[k]) begin
            what = $sformatf("BIST with stuck bits in banks 0x%02h", patterns[k]);
            for (int b = 0; b < BANKS; b++) begin
                stuck_address[b] = random_next() % 512;
                stuck_bit[b] = random_next() % 64;
                stuck_value[b] = random_next() % 2 == 1;
                if (patterns[k][b])
                    $display("%s: bank %s%0d, word %0d, bit %0d stuck at %0d", what, b < 4 ? "A" : "B", b % 4,
                             stuck_address[b], stuck_bit[b], stuck_value[b]);
            end
            stuck_banks = patterns[k];

            started = $realtime;
            command(BIST_START);
            wait_bist(started, what);
            if (patterns[k] == 8'h00)
                expect_register(STATUS, BIST_DONE | BIST_PASS, 16'h007F, what);
            else
                expect_register(STATUS, BIST_DONE, 16'h007F, what);
            expect_register(BIST_FAIL, {8'h00, patterns[k]}, ALL, what);
        end
        expect_register(ERRORS, 16'h0000, ALL, "BIST with stuck bits");
    endtask

    // Run: clock_gates
    // Each bank's read and write gate and each lane's gate must stay closed
    // while the specification leaves it idle: everything with no traffic,
    // the banks of the other projector and the decode lanes during a frame,
    // every read gate during the bright frames, which write without reading,
    // the banks while a source-0 window leaves and the lanes during BIST.
    // A frame's window opens 300 ns after pix_fval rises, when the pixels of
    // the frame before have long passed the bank pipeline.
    task automatic hold_gates_closed(input logic [GATES-1:0] gates, input string reason);
        closed_gates = gates & present_gates;
        idle_reason = reason;
    endtask

    task automatic idle_gates(input real length, input string reason);
        hold_gates_closed(ALL_GATES, reason);
        #(length);
        hold_gates_closed('0, "");
    endtask

    task automatic run_clock_gates();
        logic [GATES-1:0] gates;
        real started;
        string projector;

        expect_probes();
        write_parameters(0);
        #(1000.0);
        idle_gates(20000.0, "with no traffic after reset");

        // A good sequence and its decode pass
        expect_window(EXACT, 0);
        start_after_frame(START_GAP);
        fork
            u_pixel.send_frames(0, 0, FRAMES);
            for (int j = 0; j < FRAMES; j++) begin
                @(posedge pix_fval);
                #(300.0);
                projector = j % 2 == 0 ? "A" : "B";
                gates = (j % 2 == 0 ? BANKS_B : BANKS_A) | DEC_LANES;
                if (j < 2)
                    gates = gates | READ_GATES;
                hold_gates_closed(gates, $sformatf("in frame %0d, of projector %s", j, projector));
                @(negedge pix_fval);
                hold_gates_closed('0, "");
            end
        join
        wait_windows(100.0, "window of a good sequence");
        expect_register(STATUS, 16'h0000, ALL, "after the window");
        idle_gates(5000.0, "with no traffic after a decode pass");

        // A sequence with no frames, closed by RESTART: its source-0 window is
        // made without reading the banks
        expect_window(ZERO, 0);
        start_after_frame(START_GAP);
        command(RESTART);
        hold_gates_closed(BANKS_A | BANKS_B | ACC_LANES, "while a source-0 window leaves");
        wait_windows(100.0, "source-0 window");
        hold_gates_closed('0, "");
        idle_gates(5000.0, "with no traffic after a source-0 window");

        // BIST with pixel traffic, which it ignores
        started = $realtime;
        command(BIST_START);
        hold_gates_closed(ACC_LANES | DEC_LANES, "during BIST");
        start_after_frame(START_GAP);
        u_pixel.send_frames(1, 0, 2);
        wait_bist(started, "BIST");
        hold_gates_closed('0, "");
        expect_register(STATUS, BIST_DONE | BIST_PASS, 16'h007F, "BIST with pixel traffic");
        idle_gates(5000.0, "with no traffic after BIST");

        // Every gate was seen to pass edges, so none of the checks was empty
        for (int g = 0; g < GATES; g++)
            if (present_gates[g] && gate_pulses[g] == 0)
                fail($sformatf("the %s never passed an edge", gate_name(g)));
        expect_register(ERRORS, 16'h0000, ALL & ~STRAY_FRAME, "clock-gate run");
    endtask

    // Watchdog
    initial begin
        wait (clocks_configured);
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
    end

    // Main
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.695;

        random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
        if (random_state == 0)
            random_state = 1;
        u_pixel.random_state = random_next() | 1;
        u_receiver.random_state = random_next() | 1;
        core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
        core_low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
        core_period = core_high + core_low;
        core_phase = $floor(random_real(0.3, core_period) * 1000.0) / 1000.0;
        pix_phase = $floor(random_real(0.3, 10.0) * 1000.0) / 1000.0;
        ring_phase = $floor(random_real(0.3, 50.0) * 1000.0) / 1000.0;

        // scan_en high in function from before rst_n, or toggling
        scan_en = test_name == "stale_words";
        scan_toggling = test_name == "lost_frame";

        case (test_name)
            "sustained", "lost_frame", "stale_words", "bist", "reset_traffic", "reset_min", "ring":
                watchdog_ns = 2.0e6;
            "restart", "params", "reset_crossing":
                watchdog_ns = 2.5e6;
            "ready_random", "frames":
                watchdog_ns = 3.0e6;
            default:
                watchdog_ns = 1.0e6;
        endcase
        clocks_configured = 1'b1;
        $display("run %s, seed %0d, core_clk %0.3f ns, phases core %0.3f pix %0.3f ring %0.3f ns",
                 test_name, seed, core_period, core_phase, pix_phase, ring_phase);

        load_cases();
        power_up(test_name == "reset_min" ? 60.0 : 200.0);
        read_lanes();

        if (error_count == 0) begin
            case (test_name)
                "sustained":      run_sustained();
                "ready_random":   run_ready_random();
                "frames":         run_frames();
                "lost_frame":     run_lost_frame();
                "stale_words":    run_stale_words();
                "restart":        run_restart();
                "bist":           run_bist();
                "bist_restart":   run_bist_restart();
                "params":         run_params();
                "ring":           run_ring();
                "reset_traffic":  run_reset_traffic();
                "reset_min":      run_reset_min();
                "reset_crossing": run_reset_crossing();
                "bist_fault":     run_bist_fault();
                "clock_gates":    run_clock_gates();
                default:          fail({"unknown run '", test_name, "'"});
            endcase
        end

        // Nothing may follow the last window
        #(3000.0);
        if (u_receiver.pending() != 0 || u_receiver.pair_index != 0)
            fail($sformatf("%0d windows owed and %0d pairs into a window at the end",
                           u_receiver.pending(), u_receiver.pair_index));

        $display("%0d windows checked, at most %0d pairs after res_ready was seen low",
                 u_receiver.windows_done, u_receiver.most_pairs_after_low);
        error_count = error_count + u_ring.error_count + u_receiver.error_count + gate_faults;
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        $finish;
    end

endmodule
