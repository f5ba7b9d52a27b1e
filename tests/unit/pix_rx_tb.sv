// Pixel receiver: sequences of short frames at random clock periods, a
// restart or rst_n at a swept time, a sequence start in the first cycles
// after a reset and one during it, and a stalled core that overflows the FIFO
`timescale 1ns/1ps

module pix_rx_tb;

    parameter int ROUNDS = 48;

    logic       pix_clock = 1'b0;
    logic       core_clock = 1'b0;
    logic       rst_n = 1'b0;
    logic       restart = 1'b0;
    logic       test_mode = 1'b0;
    logic [9:0] pix_d0 = '0;
    logic [9:0] pix_d1 = '0;
    logic       pix_fval = 1'b0;
    logic       pix_lval = 1'b0;
    logic       pix_sstart = 1'b0;
    logic       entry_ready = 1'b0;
    logic       entry_valid;
    logic [1:0] entry_kind;
    logic [9:0] entry_d0;
    logic [9:0] entry_d1;
    logic       entry_lost_before;
    logic       entry_lost_after;

    pix_rx dut (
        .pix_clock   (pix_clock),
        .core_clock  (core_clock),
        .rst_n       (rst_n),
        .restart     (restart),
        .test_mode   (test_mode),
        .pix_d0      (pix_d0),
        .pix_d1      (pix_d1),
        .pix_fval    (pix_fval),
        .pix_lval    (pix_lval),
        .pix_sstart  (pix_sstart),
        .entry_ready (entry_ready),
        .entry_valid (entry_valid),
        .entry_kind  (entry_kind),
        .entry_d0    (entry_d0),
        .entry_d1          (entry_d1),
        .entry_lost_before (entry_lost_before),
        .entry_lost_after  (entry_lost_after)
    );

    // Random numbers
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Clocks, the core faster than the pixel clock as in function
    real pix_half;
    real core_half;

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
        void'(next_random());
        pix_half = 4.0 + real'(next_random() % 2000) / 1000.0;
        core_half = 3.0 + real'(next_random() % 1000) / 1000.0;
        if (core_half > 0.95 * pix_half)
            core_half = 0.95 * pix_half;
        $display("pix_rx_tb: seed %0d pixel period %.3f ns core period %.3f ns", seed, 2.0 * pix_half, 2.0 * core_half);
        #(real'(next_random() % 7000) / 1000.0);
        forever #(pix_half) pix_clock = !pix_clock;
    end

    initial begin
        #(1.0 + real'(next_random() % 7000) / 1000.0);
        forever #(core_half) core_clock = !core_clock;
    end

    // Expected entries, in the order the sensor sends them
    typedef struct packed {
        logic [1:0] kind;
        logic [9:0] d1;
        logic [9:0] d0;
    } entry_t;

    entry_t      expected [$];
    bit          armed = 1'b0;
    bit          losses_allowed = 1'b0;
    int unsigned skipped = 0;
    int unsigned gaps = 0;
    int unsigned marks = 0;
    bit          lost_after_last = 1'b0;
    int unsigned checked = 0;
    int unsigned errors = 0;
    int          ready_percent = 80;
    logic [19:0] tag = '0;

    // Core side consumer
    always @(posedge core_clock) begin
        if (entry_valid && entry_ready) begin
            entry_t received;
            int unsigned gap;
            received = {entry_kind, entry_d1, entry_d0};

            // Lost entries are skipped and counted. Every gap must be marked,
            // after the entry before it or before the entry after it, and
            // no mark may come without a gap.
            gap = 0;
            while (expected.size() > 0 && losses_allowed && !same_entry(expected[0], received)) begin
                void'(expected.pop_front());
                skipped++;
                gap++;
            end
            if (gap != 0)
                gaps++;
            if ((gap != 0) != (lost_after_last || entry_lost_before)) begin
                $display("ERROR: %0d entries lost before kind %0d data %h %h, marked after the entry before: %0d, before this one: %0d at %t",
                         gap, entry_kind, entry_d1, entry_d0, lost_after_last, entry_lost_before, $time);
                errors++;
            end
            lost_after_last = entry_lost_after;
            if (entry_lost_before)
                marks++;
            if (entry_lost_after)
                marks++;

            if (expected.size() == 0) begin
                $display("ERROR: unexpected entry kind %0d data %h %h at %t", entry_kind, entry_d1, entry_d0, $time);
                errors++;
            end else if (!same_entry(expected[0], received)) begin
                $display("ERROR: entry kind %0d data %h %h, expected kind %0d data %h %h at %t",
                         entry_kind, entry_d1, entry_d0, expected[0].kind, expected[0].d1, expected[0].d0, $time);
                errors++;
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
                checked++;
            end
        end

        // The core takes no entries while it holds restart
        #0.3;
        entry_ready = !restart && int'(next_random() % 100) < ready_percent;
    end

    // Markers carry no pixel data
    function automatic bit same_entry(entry_t wanted, entry_t seen);
        if (wanted.kind != seen.kind)
            return 1'b0;
        return (wanted.kind != 2'd0) || (wanted.d0 == seen.d0 && wanted.d1 == seen.d1);
    endfunction

    // Sensor
    task automatic pixel_cycle();
        @(posedge pix_clock);
        #0.5;
        tag = tag + 1'b1;
        pix_d0 = tag[9:0];
        pix_d1 = tag[19:10];
    endtask

    bit traffic_stop = 1'b0;

    task automatic idle(int cycles);
        repeat (cycles) begin
            if (traffic_stop)
                return;
            pixel_cycle();
            pix_fval = 1'b0;
            pix_lval = 1'b0;
            pix_sstart = 1'b0;
        end
    endtask

    // A start taken at an edge where the pixel side is still in reset is ignored
    task automatic sequence_start(int hold);
        pixel_cycle();
        pix_sstart = 1'b1;
        if (dut.pix_reset_n) begin
            armed = 1'b1;
            expected.push_back({2'd2, 20'd0});
        end else begin
            starts_in_reset++;
        end
        repeat (hold - 1) begin
            pixel_cycle();
        end
        idle(2);
    endtask

    task automatic frame(int pairs);
        int sent;
        sent = 0;
        while (sent < pairs && !traffic_stop) begin
            pixel_cycle();
            pix_fval = 1'b1;
            pix_lval = (next_random() % 4) != 0;
            if (pix_lval) begin
                sent++;
                if (armed)
                    expected.push_back({2'd0, pix_d1, pix_d0});
            end
        end
        pixel_cycle();
        pix_fval = 1'b0;
        pix_lval = 1'b0;
        if (armed)
            expected.push_back({2'd1, 20'd0});
        if (!traffic_stop)
            idle(16 + int'(next_random() % 4));
    endtask

    task automatic sequence_of_frames(int frames);
        repeat (frames) begin
            if (!traffic_stop)
                frame(4 + int'(next_random() % 40));
        end
    endtask

    // Resets
    task automatic core_restart();
        @(posedge core_clock);
        #0.2;
        restart = 1'b1;
        expected.delete();
        armed = 1'b0;
        repeat (8) @(posedge core_clock);
        #0.2;
        restart = 1'b0;
    endtask

    task automatic chip_reset();
        #(real'(next_random() % 10000) / 1000.0);
        rst_n = 1'b0;
        expected.delete();
        armed = 1'b0;
        #60;
        rst_n = 1'b1;
    endtask

    // Run
    int unsigned restarts = 0;
    int unsigned resets = 0;
    int unsigned early_starts = 0;
    int unsigned starts_in_reset = 0;

    initial begin
        #100;
        rst_n = 1'b1;
        idle(12);

        for (int round = 0; round < ROUNDS; round++) begin
            int  wait_cycles;
            real cut;

            // Every third start comes in the first pixel cycles after the reset
            wait_cycles = (round % 3 == 1) ? int'(next_random() % 4) : 14;
            if (wait_cycles < 4)
                early_starts++;
            idle(wait_cycles);
            sequence_start(1 + int'(next_random() % 3));

            if (round % 4 == 3) begin
                // Reset in mid-traffic at a swept time, the sensor going on through it
                cut = 20.0 + real'(round) * 7.3 + real'(next_random() % 1000) / 1000.0;
                fork
                    sequence_of_frames(3);
                    begin
                        #(cut);
                        if (round % 8 == 7) begin
                            chip_reset();
                            resets++;
                        end else begin
                            core_restart();
                            restarts++;
                        end
                        traffic_stop = 1'b1;
                    end
                join
                traffic_stop = 1'b0;
            end else if (round % 4 == 1) begin
                // A start while the restart is on is ignored, and so are the frames after it
                cut = 20.0 + real'(round) * 7.3 + real'(next_random() % 1000) / 1000.0;
                fork
                    sequence_of_frames(3);
                    begin
                        #(cut);
                        traffic_stop = 1'b1;
                    end
                join
                traffic_stop = 1'b0;
                idle(2);
                fork
                    core_restart();
                    begin
                        repeat (3) @(posedge core_clock);
                        pixel_cycle();
                        pix_sstart = 1'b1;
                        idle(3);
                    end
                join
                restarts++;
                armed = 1'b0;
                frame(12);
                idle(30);
                if (expected.size() != 0) begin
                    $display("ERROR: round %0d, %0d entries expected after an ignored start", round, expected.size());
                    errors++;
                    expected.delete();
                end
            end else begin
                sequence_of_frames(3);
                idle(40);
                if (expected.size() != 0) begin
                    $display("ERROR: round %0d ended with %0d entries missing", round, expected.size());
                    errors++;
                    expected.delete();
                end
                core_restart();
                restarts++;
            end
            armed = 1'b0;
        end

        // Stalled core: pairs are lost, and each run of lost entries is
        // marked on the entry before it or the entry after it
        idle(12);
        losses_allowed = 1'b1;
        skipped = 0;
        gaps = 0;
        marks = 0;
        sequence_start(1);
        ready_percent = 0;
        frame(40);
        frame(40);
        ready_percent = 100;
        sequence_of_frames(2);
        idle(60);
        if (expected.size() != 0) begin
            $display("ERROR: %0d entries missing after the overflow run", expected.size());
            errors++;
        end
        if (skipped == 0 || gaps == 0 || marks == 0) begin
            $display("ERROR: %0d entries lost in %0d gaps, %0d marks", skipped, gaps, marks);
            errors++;
        end

        $display("pix_rx_tb: %0d entries checked, %0d restarts, %0d resets, %0d lost in %0d gaps with %0d marks",
                 checked, restarts, resets, skipped, gaps, marks);
        $display("pix_rx_tb: %0d starts within four pixel cycles after a reset, %0d of them still in reset",
                 early_starts, starts_in_reset);
        if (errors == 0)
            $display("PASS pix_rx_tb");
        else
            $display("FAIL pix_rx_tb with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL pix_rx_tb: watchdog");
        $finish;
    end

endmodule
