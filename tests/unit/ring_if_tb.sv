// Register ring through two chips (ring_if and regs each): pass-through with
// hop decrement, writes and reads, parity and stop bit faults, rst_n in
// mid-frame and the idle guard, the write and status crossings, overrun with
// core_clk stopped, CLEAR_ERRORS and the counters
`timescale 1ns/1ps

module ring_if_tb;

    localparam int CHIPS = 2;
    localparam logic [15:0] CHIP_ID_VALUE = 16'h51D2;

    // Clocks
    logic ring_clock = 1'b0;
    logic core_clock [CHIPS];
    bit   core_running [CHIPS];
    real  ring_half;
    real  core_half;

    // Random numbers
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h6C8E9CF5 ^ (seed * 32'h9E3779B9);
        void'(next_random());
        ring_half = 20.0 + real'(next_random() % 10000) / 1000.0;
        core_half = 3.5 + real'(next_random() % 1500) / 1000.0;
        $display("ring_if_tb: seed %0d ring period %.3f ns core period %.3f ns", seed, 2.0 * ring_half, 2.0 * core_half);
        forever #(ring_half) ring_clock = !ring_clock;
    end

    for (genvar chip = 0; chip < CHIPS; chip++) begin : core_clocks
        initial begin
            core_clock[chip] = 1'b0;
            core_running[chip] = 1'b1;
            #(1.0 + real'(chip) * 2.1);
            forever begin
                #(core_half);
                core_clock[chip] = core_running[chip] & !core_clock[chip];
            end
        end
    end

    // Chips
    logic        rst_n [CHIPS];
    logic        ring_line [CHIPS + 1];
    logic [9:0]  cfg_min_modulation [CHIPS];
    logic [15:0] cfg_agree_tolerance [CHIPS];
    logic [9:0]  cfg_sat_level [CHIPS];
    logic        cmd_restart [CHIPS];
    logic        cmd_bist_start [CHIPS];
    logic        cmd_bist_abort [CHIPS];
    logic [6:0]  status_levels [CHIPS];
    logic [7:0]  bist_fail [CHIPS];
    logic [15:0] pass_cycles [CHIPS];
    logic [7:0]  result_peak [CHIPS];
    logic [6:0]  events [CHIPS];

    for (genvar chip = 0; chip < CHIPS; chip++) begin : chips
        logic        core_rst_n;
        logic        ring_rst_n;
        logic [6:0]  register_address;
        logic        register_write;
        logic [15:0] register_write_data;
        logic [15:0] register_read_data;

        reset_sync u_core_reset (
            .clock        (core_clock[chip]),
            .reset_n      (rst_n[chip]),
            .test_mode    (1'b0),
            .sync_reset_n (core_rst_n)
        );

        reset_sync u_ring_reset (
            .clock        (ring_clock),
            .reset_n      (rst_n[chip]),
            .test_mode    (1'b0),
            .sync_reset_n (ring_rst_n)
        );

        ring_if u_ring_if (
            .ring_clock          (ring_clock),
            .ring_rst_n          (ring_rst_n),
            .ring_in             (ring_line[chip]),
            .ring_out            (ring_line[chip + 1]),
            .register_address    (register_address),
            .register_write      (register_write),
            .register_write_data (register_write_data),
            .register_read_data  (register_read_data)
        );

        regs #(
            .DECODE_LANES (2),
            .RESULT_DEPTH (160)
        ) u_regs (
            .core_clock             (core_clock[chip]),
            .core_rst_n             (core_rst_n),
            .ring_clock             (ring_clock),
            .ring_rst_n             (ring_rst_n),
            .register_address       (register_address),
            .register_write         (register_write),
            .register_write_data    (register_write_data),
            .register_read_data     (register_read_data),
            .cfg_min_modulation     (cfg_min_modulation[chip]),
            .cfg_agree_tolerance    (cfg_agree_tolerance[chip]),
            .cfg_sat_level          (cfg_sat_level[chip]),
            .cmd_restart            (cmd_restart[chip]),
            .cmd_bist_start         (cmd_bist_start[chip]),
            .cmd_bist_abort         (cmd_bist_abort[chip]),
            .status_sequence_active (status_levels[chip][0]),
            .status_pass_active     (status_levels[chip][1]),
            .status_bist_running    (status_levels[chip][2]),
            .status_bist_done       (status_levels[chip][3]),
            .status_bist_pass       (status_levels[chip][4]),
            .status_bist_aborted    (status_levels[chip][5]),
            .status_windows_owed    (status_levels[chip][6]),
            .bist_fail              (bist_fail[chip]),
            .pass_cycles            (pass_cycles[chip]),
            .result_peak            (result_peak[chip]),
            .event_frame_error      (events[chip][0]),
            .event_sequence_dropped (events[chip][1]),
            .event_stray_frame      (events[chip][2]),
            .event_bist_refused     (events[chip][3]),
            .event_window_overflow  (events[chip][4]),
            .event_pixel_overflow   (events[chip][5]),
            .event_window_done      (events[chip][6])
        );

        // Command pulses, each one core cycle long
        int unsigned restarts = 0;
        int unsigned bist_starts = 0;
        int unsigned bist_aborts = 0;
        logic        last_restart = 1'b0;

        always @(posedge core_clock[chip]) begin
            if (cmd_restart[chip])
                restarts++;
            if (cmd_bist_start[chip])
                bist_starts++;
            if (cmd_bist_abort[chip])
                bist_aborts++;
            if (cmd_restart[chip] && last_restart) begin
                $display("ERROR: chip %0d restart pulse longer than one cycle", chip);
                errors++;
            end
            last_restart = cmd_restart[chip];
        end
    end

    // Frames
    typedef logic [30:0] frame_t;

    function automatic frame_t make_frame(logic [3:0] hop, logic read, logic [6:0] address, logic [15:0] data);
        logic parity;
        parity = ^{hop, read, address, data};
        return {1'b1, parity, data, address, read, hop, 1'b1};
    endfunction

    function automatic frame_t with_hop(frame_t frame, logic [3:0] hop);
        frame_t result;
        result = frame;
        result[4:1] = hop;
        result[29] = frame[29] ^ (^frame[4:1]) ^ (^hop);
        return result;
    endfunction

    function automatic frame_t with_data(frame_t frame, logic [15:0] data);
        frame_t result;
        result = frame;
        result[28:13] = data;
        result[29] = frame[29] ^ (^frame[28:13]) ^ (^data);
        return result;
    endfunction

    // Ring master: sends on ring_line[0] and collects frames from the last chip
    int unsigned ring_cycle = 0;
    int unsigned errors = 0;
    frame_t      returned [$];
    int unsigned returned_cycle [$];
    int unsigned sent_cycle [$];

    always @(posedge ring_clock)
        ring_cycle++;

    task automatic ring_bits(frame_t frame, int idle_after);
        sent_cycle.push_back(ring_cycle);
        for (int i = 0; i < 31; i++) begin
            ring_line[0] = frame[i];
            @(posedge ring_clock);
            #1;
        end
        ring_line[0] = 1'b0;
        repeat (idle_after) begin
            @(posedge ring_clock);
            #1;
        end
    endtask

    initial begin
        frame_t      collected;
        int          position;
        int unsigned start_cycle;
        position = -1;
        forever begin
            @(posedge ring_clock);
            if (position < 0 && ring_line[CHIPS] === 1'b1) begin
                position = 0;
                start_cycle = ring_cycle;
            end
            if (position >= 0) begin
                collected[position] = ring_line[CHIPS];
                position++;
                if (position == 31) begin
                    returned.push_back(collected);
                    returned_cycle.push_back(start_cycle);
                    position = -1;
                end
            end
        end
    end

    // Sends a frame and checks what comes back from the last chip
    task automatic transfer(frame_t frame, frame_t expected, string what);
        frame_t      back;
        int unsigned latency;
        returned.delete();
        returned_cycle.delete();
        sent_cycle.delete();
        ring_bits(frame, 12);
        if (returned.size() != 1) begin
            $display("ERROR: %s: %0d frames came back", what, returned.size());
            errors++;
            return;
        end
        back = returned.pop_front();
        latency = returned_cycle.pop_front() - sent_cycle.pop_front();
        if (back !== expected) begin
            $display("ERROR: %s: frame %b came back, expected %b", what, back, expected);
            errors++;
        end
        if (latency != 3 * CHIPS) begin
            $display("ERROR: %s: %0d ring cycles through %0d chips", what, latency, CHIPS);
            errors++;
        end
    endtask

    task automatic write_register(int chip, logic [6:0] address, logic [15:0] data);
        frame_t frame;
        frame = make_frame(4'(chip), 1'b0, address, data);
        transfer(frame, with_hop(frame, 4'(chip - CHIPS)), $sformatf("write chip %0d address %h", chip, address));
    endtask

    task automatic check_register(int chip, logic [6:0] address, logic [15:0] value);
        frame_t frame;
        frame = make_frame(4'(chip), 1'b1, address, 16'hDEAD);
        transfer(frame, with_data(with_hop(frame, 4'(chip - CHIPS)), value),
                 $sformatf("read chip %0d address %h", chip, address));
    endtask

    task automatic core_events(int chip, logic [6:0] pattern, int count);
        repeat (count) begin
            @(posedge core_clock[chip]);
            #0.1;
            events[chip] = pattern;
            @(posedge core_clock[chip]);
            #0.1;
            events[chip] = '0;
        end
    endtask

    task automatic settle();
        #1500;
    endtask

    // Tests
    initial begin
        frame_t frame;
        frame_t cut_frame;

        for (int chip = 0; chip < CHIPS; chip++) begin
            rst_n[chip] = 1'b0;
            status_levels[chip] = '0;
            bist_fail[chip] = '0;
            pass_cycles[chip] = '0;
            result_peak[chip] = '0;
            events[chip] = '0;
        end
        ring_line[0] = 1'b0;
        #200;
        rst_n[0] = 1'b1;
        rst_n[1] = 1'b1;
        repeat (40) @(posedge ring_clock);
        #1;

        // Reset values and the register map
        check_register(0, 7'h00, CHIP_ID_VALUE);
        check_register(1, 7'h00, CHIP_ID_VALUE);
        check_register(0, 7'h01, 16'h0000);
        check_register(0, 7'h02, 16'd16);
        check_register(0, 7'h03, 16'd64);
        check_register(0, 7'h04, 16'd1020);
        check_register(0, 7'h05, 16'h0A02);
        check_register(0, 7'h06, 16'h0000);
        check_register(0, 7'h7F, 16'h0000);
        for (int address = 8; address < 16; address++)
            check_register(1, 7'(address), 16'h0000);
        if (cfg_min_modulation[0] != 10'd16 || cfg_agree_tolerance[0] != 16'd64 || cfg_sat_level[0] != 10'd1020) begin
            $display("ERROR: core shadow reset values");
            errors++;
        end

        // Pass-through of frames for chips further on, hop decremented by each
        frame = make_frame(4'd5, 1'b0, 7'h02, 16'h0123);
        transfer(frame, with_hop(frame, 4'd3), "pass-through write");
        frame = make_frame(4'd2, 1'b1, 7'h00, 16'hBEEF);
        transfer(frame, with_hop(frame, 4'd0), "pass-through read");
        frame = make_frame(4'd0, 1'b1, 7'h55, 16'hFFFF);
        transfer(frame, with_data(with_hop(frame, 4'd14), 16'h0000), "read of an unmapped address");

        // Writes and reads, each chip on its own
        write_register(0, 7'h02, 16'h03FF);
        write_register(1, 7'h02, 16'h0155);
        write_register(1, 7'h03, 16'hA5A5);
        write_register(0, 7'h04, 16'hFFFF);
        settle();
        check_register(0, 7'h02, 16'h03FF);
        check_register(1, 7'h02, 16'h0155);
        check_register(1, 7'h03, 16'hA5A5);
        check_register(0, 7'h03, 16'd64);
        check_register(0, 7'h04, 16'h03FF);
        if (cfg_min_modulation[0] != 10'h3FF || cfg_sat_level[0] != 10'h3FF || cfg_min_modulation[1] != 10'h155
                || cfg_agree_tolerance[1] != 16'hA5A5 || cfg_agree_tolerance[0] != 16'd64) begin
            $display("ERROR: core shadows after writes");
            errors++;
        end

        // Read-only registers ignore writes
        write_register(0, 7'h00, 16'h1234);
        write_register(0, 7'h05, 16'h1234);
        write_register(0, 7'h08, 16'h1234);
        settle();
        check_register(0, 7'h00, CHIP_ID_VALUE);
        check_register(0, 7'h05, 16'h0A02);
        check_register(0, 7'h08, 16'h0000);

        // Frames one idle bit apart
        returned.delete();
        ring_bits(make_frame(4'd0, 1'b0, 7'h03, 16'h1111), 1);
        ring_bits(make_frame(4'd1, 1'b0, 7'h03, 16'h2222), 12);
        if (returned.size() != 2) begin
            $display("ERROR: %0d of two close frames came back", returned.size());
            errors++;
        end
        settle();
        check_register(0, 7'h03, 16'h1111);
        check_register(1, 7'h03, 16'h2222);

        // Bad parity passes on still bad and is not taken
        frame = make_frame(4'd0, 1'b0, 7'h03, 16'h7777);
        frame[29] = !frame[29];
        transfer(frame, with_hop(frame, 4'd14), "write with bad parity");
        frame = make_frame(4'd1, 1'b0, 7'h03, 16'h7777);
        frame[20] = !frame[20];
        transfer(frame, with_hop(frame, 4'd15), "write with a flipped data bit");
        frame = make_frame(4'd0, 1'b1, 7'h00, 16'h0000);
        frame[29] = !frame[29];
        transfer(frame, with_data(with_hop(frame, 4'd14), CHIP_ID_VALUE), "read with bad parity");

        // A missing stop bit rejects the frame
        frame = make_frame(4'd0, 1'b0, 7'h03, 16'h8888);
        frame[30] = 1'b0;
        returned.delete();
        ring_bits(frame, 40);
        settle();
        check_register(0, 7'h03, 16'h1111);
        check_register(1, 7'h03, 16'h2222);

        // Commands act once, each a single core pulse
        write_register(0, 7'h01, 16'h0001);
        write_register(0, 7'h01, 16'h0002);
        write_register(0, 7'h01, 16'h0004);
        write_register(0, 7'h01, 16'h0007);
        write_register(0, 7'h02, 16'h0010);
        settle();
        if (chips[0].restarts != 2 || chips[0].bist_starts != 2 || chips[0].bist_aborts != 2 || chips[1].restarts != 0) begin
            $display("ERROR: command pulses %0d %0d %0d", chips[0].restarts, chips[0].bist_starts, chips[0].bist_aborts);
            errors++;
        end

        // Status levels and event counts come back within 1 us
        status_levels[0] = 7'b1010101;
        bist_fail[0] = 8'h81;
        pass_cycles[0] = 16'd1027;
        result_peak[0] = 8'd139;
        core_events(0, 7'b1111111, 3);
        core_events(0, 7'b0000010, 2);
        settle();
        check_register(0, 7'h08, 16'h0055);
        check_register(0, 7'h09, 16'h005F);
        check_register(0, 7'h0A, 16'd3);
        check_register(0, 7'h0B, 16'd5);
        check_register(0, 7'h0C, 16'd3);
        check_register(0, 7'h0D, 16'h0081);
        check_register(0, 7'h0E, 16'd1027);
        check_register(0, 7'h0F, 16'd139);
        check_register(1, 7'h09, 16'h0000);

        // CLEAR_ERRORS clears flags and both error counters, not the window count
        write_register(0, 7'h01, 16'h0008);
        settle();
        check_register(0, 7'h09, 16'h0000);
        check_register(0, 7'h0A, 16'd0);
        check_register(0, 7'h0B, 16'd0);
        check_register(0, 7'h0C, 16'd3);

        // Counters saturate, the window count wraps
        core_events(0, 7'b1000011, 65537);
        settle();
        check_register(0, 7'h0A, 16'hFFFF);
        check_register(0, 7'h0B, 16'hFFFF);
        check_register(0, 7'h0C, 16'd4);

        // With core_clk stopped a second write overruns and is not done
        core_running[0] = 1'b0;
        write_register(0, 7'h02, 16'h0021);
        write_register(0, 7'h03, 16'h4444);
        check_register(0, 7'h09, 16'h0023);
        check_register(0, 7'h02, 16'h0021);
        check_register(0, 7'h03, 16'h1111);
        core_running[0] = 1'b1;
        settle();
        if (cfg_min_modulation[0] != 10'h021 || cfg_agree_tolerance[0] != 16'h1111) begin
            $display("ERROR: core shadows after the overrun");
            errors++;
        end
        write_register(0, 7'h01, 16'h0008);
        settle();
        check_register(0, 7'h09, 16'h0000);

        // rst_n of the first chip while a write to the second passes through it
        check_register(1, 7'h04, 16'd1020);
        cut_frame = make_frame(4'd1, 1'b0, 7'h04, 16'h0001);
        returned.delete();
        fork
            ring_bits(cut_frame, 0);
            begin
                repeat (14) @(posedge ring_clock);
                #7;
                rst_n[0] = 1'b0;
                #1;
                if (ring_line[1] !== 1'b0) begin
                    $display("ERROR: ring_out not 0 in reset");
                    errors++;
                end
            end
        join
        fork
            begin
                #60;
                rst_n[0] = 1'b1;
            end
            begin
                // A frame right after the reset, before 32 idle bits: neither taken nor sent on
                ring_bits(make_frame(4'd0, 1'b0, 7'h02, 16'h0077), 0);
            end
            begin
                repeat (40) begin
                    @(posedge ring_clock);
                    if (ring_line[1] !== 1'b0) begin
                        $display("ERROR: ring_out %b during the idle guard", ring_line[1]);
                        errors++;
                    end
                end
            end
        join
        repeat (40) @(posedge ring_clock);
        #1;
        if (returned.size() != 1 || returned[0][30] !== 1'b0) begin
            $display("ERROR: the cut frame did not reach the last chip without its stop bit");
            errors++;
        end
        check_register(0, 7'h02, 16'd16);
        check_register(1, 7'h04, 16'd1020);
        write_register(1, 7'h04, 16'd900);
        write_register(0, 7'h02, 16'd40);
        settle();
        check_register(1, 7'h04, 16'd900);
        check_register(0, 7'h02, 16'd40);

        $display("ring_if_tb: %0d command pulses seen", chips[0].restarts + chips[0].bist_starts + chips[0].bist_aborts);
        if (errors == 0)
            $display("PASS ring_if_tb");
        else
            $display("FAIL ring_if_tb with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL ring_if_tb: watchdog");
        $finish;
    end

endmodule
