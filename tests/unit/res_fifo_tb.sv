// Result buffer at a given depth: random clock periods, write bursts and
// read stalls; checks order, loss, duplication, overwrite and free_entries
`timescale 1ns/1ps

module res_fifo_tb;

    parameter int DEPTH = 160;
    parameter int WORDS = 6000;

    logic        core_clock = 1'b0;
    logic        pix_clock = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        write_valid = 1'b0;
    logic [35:0] write_data = '0;
    logic [7:0]  free_entries;
    logic        read_ready = 1'b0;
    logic        read_valid;
    logic [35:0] read_data;

    res_fifo #(
        .DEPTH (DEPTH)
    ) dut (
        .core_clock   (core_clock),
        .core_rst_n   (core_rst_n),
        .test_enable  (1'b0),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .free_entries (free_entries),
        .pix_clock    (pix_clock),
        .pix_rst_n    (pix_rst_n),
        .read_ready   (read_ready),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    // Random numbers
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [35:0] word_of(int unsigned number);
        return {4'(number * 7), number[15:0], 16'(number ^ 16'hA5C3)};
    endfunction

    // Clocks
    real core_half;
    real pix_half;

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
        void'(next_random());
        core_half = 3.0 + real'(next_random() % 4000) / 1000.0;
        pix_half = 3.0 + real'(next_random() % 4000) / 1000.0;
        $display("res_fifo_tb: DEPTH %0d seed %0d core period %.3f ns pixel period %.3f ns",
                 DEPTH, seed, 2.0 * core_half, 2.0 * pix_half);
        #(real'(next_random() % 5000) / 1000.0);
        forever #(core_half) core_clock = !core_clock;
    end

    initial begin
        #(1.0 + real'(next_random() % 5000) / 1000.0);
        forever #(pix_half) pix_clock = !pix_clock;
    end

    // Bookkeeping
    int unsigned written = 0;
    int unsigned delivered = 0;
    int unsigned refused_at_full = 0;
    int unsigned full_cycles = 0;
    int unsigned errors = 0;
    int          write_percent = 50;
    int          read_percent = 50;
    bit          ignore_free = 1'b0;

    // Traffic phases: bursts, stalls and a writer that ignores free_entries
    initial begin
        forever begin
            #(200.0 + real'(next_random() % 3000));
            write_percent = int'(next_random() % 101);
            read_percent = int'(next_random() % 101);
            ignore_free = (next_random() % 4) == 0;
        end
    end

    // Writer on the core clock
    always @(posedge core_clock) begin
        if (core_rst_n) begin
            int unsigned true_free;

            true_free = DEPTH - (written - delivered - int'(read_valid));
            if (int'(free_entries) > true_free) begin
                $display("ERROR: free_entries %0d over the true %0d at %t", free_entries, true_free, $time);
                errors++;
            end

            if (free_entries == 0)
                full_cycles++;

            if (write_valid && free_entries != 0)
                written++;
            else if (write_valid)
                refused_at_full++;
        end

        #0.1;
        write_valid = 1'b0;
        if (core_rst_n && written < WORDS && int'(next_random() % 100) < write_percent)
            write_valid = ignore_free || free_entries != 0;
        write_data = word_of(written);
    end

    // Reader on the pixel clock
    always @(posedge pix_clock) begin
        if (pix_rst_n && read_valid && read_ready) begin
            if (read_data !== word_of(delivered)) begin
                $display("ERROR: pair %0d read %h, expected %h", delivered, read_data, word_of(delivered));
                errors++;
            end
            delivered++;
            if (delivered > written) begin
                $display("ERROR: more pairs read than written");
                errors++;
            end
        end

        #0.1;
        read_ready = int'(next_random() % 100) < read_percent;
    end

    // Gray pointers change one bit at a time, the wrap included
    logic [$bits(dut.write_gray)-1:0] last_write_gray;
    logic [$bits(dut.read_gray)-1:0]  last_read_gray;

    always @(posedge core_clock) begin
        if (core_rst_n && $countones(dut.write_gray ^ last_write_gray) > 1) begin
            $display("ERROR: write pointer Gray code %b after %b", dut.write_gray, last_write_gray);
            errors++;
        end
        last_write_gray = dut.write_gray;
    end

    always @(posedge pix_clock) begin
        if (pix_rst_n && $countones(dut.read_gray ^ last_read_gray) > 1) begin
            $display("ERROR: read pointer Gray code %b after %b", dut.read_gray, last_read_gray);
            errors++;
        end
        last_read_gray = dut.read_gray;
    end

    // Run
    initial begin
        #40;
        core_rst_n = 1'b1;
        #3.3;
        pix_rst_n = 1'b1;
        wait (written == WORDS);
        write_percent = 0;
        read_percent = 100;
        #(400 * 2.0 * (core_half + pix_half));
        #(2000.0);
        if (delivered != WORDS) begin
            $display("ERROR: %0d pairs read of %0d", delivered, WORDS);
            errors++;
        end
        repeat (4) @(posedge core_clock);
        if (free_entries != 8'(DEPTH)) begin
            $display("ERROR: free_entries %0d when empty", free_entries);
            errors++;
        end
        $display("res_fifo_tb: %0d pairs, %0d core cycles full, %0d writes refused at full",
                 delivered, full_cycles, refused_at_full);
        if (full_cycles == 0 || refused_at_full == 0) begin
            $display("ERROR: the buffer was never filled");
            errors++;
        end
        if (errors == 0)
            $display("PASS res_fifo_tb DEPTH %0d", DEPTH);
        else
            $display("FAIL res_fifo_tb DEPTH %0d with %0d errors", DEPTH, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL res_fifo_tb: watchdog");
        $finish;
    end

endmodule
