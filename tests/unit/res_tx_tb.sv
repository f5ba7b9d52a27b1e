// Result transmitter behind the result buffer: a receiver that drops and
// raises res_ready at random times through a board delay, checking the ready
// latency, order, loss and duplication, and res_valid through rst_n
`timescale 1ns/1ps

module res_tx_tb;

    parameter int PAIRS = 20000;
    parameter int LATENCY = 4;

    logic        core_clock = 1'b0;
    logic        pix_clock = 1'b0;
    logic        rst_n = 1'b0;
    logic        core_rst_n;
    logic        pix_rst_n;
    logic        write_valid = 1'b0;
    logic [35:0] write_data = '0;
    logic [7:0]  free_entries;
    logic        fifo_valid;
    logic [35:0] fifo_data;
    logic        fifo_ready;
    logic        receiver_ready = 1'b0;
    logic        res_ready;
    logic [17:0] res_d0;
    logic [17:0] res_d1;
    logic        res_valid;
    real         board_delay;

    reset_sync u_core_reset (
        .clock        (core_clock),
        .reset_n      (rst_n),
        .test_mode    (1'b0),
        .sync_reset_n (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clock        (pix_clock),
        .reset_n      (rst_n),
        .test_mode    (1'b0),
        .sync_reset_n (pix_rst_n)
    );

    res_fifo #(
        .DEPTH (16)
    ) u_res_fifo (
        .core_clock   (core_clock),
        .core_rst_n   (core_rst_n),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .free_entries (free_entries),
        .pix_clock    (pix_clock),
        .pix_rst_n    (pix_rst_n),
        .read_ready   (fifo_ready),
        .read_valid   (fifo_valid),
        .read_data    (fifo_data)
    );

    res_tx dut (
        .pix_clock  (pix_clock),
        .pix_rst_n  (pix_rst_n),
        .test_mode  (1'b0),
        .res_ready  (res_ready),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_ready (fifo_ready),
        .res_d0     (res_d0),
        .res_d1     (res_d1),
        .res_valid  (res_valid)
    );

    // res_ready reaches the chip through pads and board
    initial begin
        forever begin
            @(receiver_ready);
            fork
                begin
                    automatic logic value = receiver_ready;
                    #(board_delay);
                    res_ready = value;
                end
            join_none
        end
    end

    // Random numbers
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [35:0] pair_of(int unsigned number);
        return {2'(number * 3), 16'(number), 2'(number >> 7), 16'(~number)};
    endfunction

    // Clocks
    real core_half;
    real pix_half;

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'hB5297A4D ^ (seed * 32'h68E31DA4);
        void'(next_random());
        pix_half = 5.0;
        core_half = 3.0 + real'(next_random() % 1500) / 1000.0;
        board_delay = real'(next_random() % 9500) / 1000.0;
        $display("res_tx_tb: seed %0d core period %.3f ns, res_ready %.3f ns late", seed, 2.0 * core_half, board_delay);
        res_ready = 1'b0;
        forever #(pix_half) pix_clock = !pix_clock;
    end

    initial begin
        #(1.3 + real'(next_random() % 4000) / 1000.0);
        forever #(core_half) core_clock = !core_clock;
    end

    // Writer
    int unsigned written = 0;
    int unsigned received = 0;
    int unsigned errors = 0;

    always @(posedge core_clock) begin
        if (core_rst_n && write_valid)
            written++;
        #0.1;
        write_valid = core_rst_n && written < PAIRS && free_entries != 0 && (next_random() % 8) != 0;
        write_data = pair_of(written);
    end

    // Receiver on res_clk, which is the pixel clock
    bit          low_run = 1'b0;
    int unsigned pairs_after_low = 0;
    int unsigned most_after_low = 0;
    int unsigned edges_since_high = 0;
    int unsigned most_to_first = 0;
    bit          waiting_first = 1'b0;

    always @(posedge pix_clock) begin
        if (res_valid) begin
            if ({res_d1, res_d0} !== pair_of(received)) begin
                $display("ERROR: pair %0d is %h, expected %h", received, {res_d1, res_d0}, pair_of(received));
                errors++;
            end
            received++;
            if (low_run) begin
                pairs_after_low++;
                if (pairs_after_low > most_after_low)
                    most_after_low = pairs_after_low;
                if (pairs_after_low > LATENCY) begin
                    $display("ERROR: pair %0d of those after res_ready fell at %t", pairs_after_low, $time);
                    errors++;
                end
            end
        end

        // Edges from res_ready high to the first pair, while pairs are waiting
        if (waiting_first) begin
            edges_since_high++;
            if (res_valid) begin
                waiting_first = 1'b0;
                if (edges_since_high > most_to_first)
                    most_to_first = edges_since_high;
            end
        end

        if (!receiver_ready && !low_run) begin
            low_run = 1'b1;
            pairs_after_low = 0;
        end else if (receiver_ready && low_run) begin
            low_run = 1'b0;
            waiting_first = fifo_valid;
            edges_since_high = 0;
        end
    end

    // The receiver changes res_ready from its own register at a random point
    // of a cycle, held for one cycle up to long stalls
    initial begin
        #100;
        forever begin
            receiver_ready = 1'b1;
            repeat (1 + int'(next_random() % 20))
                @(posedge pix_clock);
            #(real'(next_random() % 9900) / 1000.0);
            receiver_ready = 1'b0;
            if (next_random() % 4 == 0) begin
                repeat (50 + int'(next_random() % 200))
                    @(posedge pix_clock);
            end else begin
                repeat (1 + int'(next_random() % 6))
                    @(posedge pix_clock);
            end
            #(real'(next_random() % 9900) / 1000.0);
        end
    end

    // Run, with rst_n in mid-traffic
    initial begin
        #50;
        rst_n = 1'b1;
        wait (written > PAIRS / 2);
        #(real'(next_random() % 10000) / 1000.0);
        rst_n = 1'b0;
        #1;
        if (res_valid !== 1'b0) begin
            $display("ERROR: res_valid high in reset");
            errors++;
        end
        written = 0;
        received = 0;
        repeat (6) begin
            @(posedge pix_clock);
            #1;
            if (res_valid !== 1'b0) begin
                $display("ERROR: res_valid high in reset");
                errors++;
            end
        end
        rst_n = 1'b1;
        wait (written == PAIRS);
        force receiver_ready = 1'b1;
        #2000;
        if (received != PAIRS) begin
            $display("ERROR: %0d pairs received of %0d", received, PAIRS);
            errors++;
        end
        $display("res_tx_tb: %0d pairs, at most %0d after res_ready fell, first pair at most %0d edges after it rose",
                 received, most_after_low, most_to_first);
        if (errors == 0)
            $display("PASS res_tx_tb");
        else
            $display("FAIL res_tx_tb with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL res_tx_tb: watchdog");
        $finish;
    end

endmodule
