// Unit bench: decode lane against results from the reference model
`timescale 1ns / 1ps

module dec_lane_tb;

    localparam int BATCHES = 6;
    localparam int ITEMS = 1500;
    localparam int TOTAL = BATCHES * ITEMS;
    localparam int ISSUE_DELAY = 3;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        flush = 1'b0;

    logic        issue_valid;
    logic        issue_select;
    logic        load_parameters;
    logic [9:0]  min_modulation;
    logic [15:0] agree_tolerance;
    logic        fusion_reject;
    logic [59:11] word_a_even;
    logic [59:11] word_a_odd;
    logic [59:11] word_b_even;
    logic [59:11] word_b_odd;
    logic        result_valid;
    logic [17:0] result;

    logic [63:0] words_a [TOTAL];
    logic [63:0] words_b [TOTAL];
    logic [19:0] results [TOTAL];
    logic [15:0] parameters [3 * BATCHES];

    int          issued;
    int          received;
    int          errors;
    int          sources [4];
    string       vectors;

    always #4.3478 clock = ~clock;

    dec_lane #(.ISSUE_DELAY(ISSUE_DELAY)) u_lane (
        .clock           (clock),
        .reset_n         (reset_n),
        .test_enable     (1'b0),
        .flush           (flush),
        .issue_valid     (issue_valid),
        .issue_select    (issue_select),
        .load_parameters (load_parameters),
        .min_modulation  (min_modulation),
        .agree_tolerance (agree_tolerance),
        .fusion_reject   (fusion_reject),
        .word_a_even     (word_a_even),
        .word_a_odd      (word_a_odd),
        .word_b_even     (word_b_even),
        .word_b_odd      (word_b_odd),
        .result_valid    (result_valid),
        .result          (result)
    );

    // Words follow their issue by ISSUE_DELAY cycles, as the banks' read registers do
    logic        pipe_valid [ISSUE_DELAY];
    logic        pipe_select [ISSUE_DELAY];
    int          pipe_item [ISSUE_DELAY];

    always_ff @(posedge clock) begin
        pipe_valid[0]  <= issue_valid;
        pipe_select[0] <= issue_select;
        pipe_item[0]   <= issued;
        for (int s = 1; s < ISSUE_DELAY; s++) begin
            pipe_valid[s]  <= pipe_valid[s - 1];
            pipe_select[s] <= pipe_select[s - 1];
            pipe_item[s]   <= pipe_item[s - 1];
        end
    end

    always_comb begin
        word_a_even = 49'({$urandom, $urandom});
        word_a_odd  = 49'({$urandom, $urandom});
        word_b_even = 49'({$urandom, $urandom});
        word_b_odd  = 49'({$urandom, $urandom});
        if (pipe_valid[ISSUE_DELAY-1]) begin
            if (pipe_select[ISSUE_DELAY-1]) begin
                word_a_odd = words_a[pipe_item[ISSUE_DELAY-1]][59:11];
                word_b_odd = words_b[pipe_item[ISSUE_DELAY-1]][59:11];
            end else begin
                word_a_even = words_a[pipe_item[ISSUE_DELAY-1]][59:11];
                word_b_even = words_b[pipe_item[ISSUE_DELAY-1]][59:11];
            end
        end
    end

    // Results in order
    always_ff @(posedge clock) begin
        if (result_valid) begin
            if (received >= TOTAL) begin
                errors++;
                $display("extra result %h", result);
            end else begin
                sources[result[17:16]]++;
                if (result !== results[received][17:0]) begin
                    errors++;
                    if (errors < 10)
                        $display("item %0d: A %h B %h result %h want %h", received, words_a[received],
                                 words_b[received], result, results[received][17:0]);
                end
            end
            received++;
        end
    end

    task automatic step();
        @(posedge clock);
        #1;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/rtl-core/units/dec_lane";
        $readmemh({vectors, "/words_a.hex"}, words_a);
        $readmemh({vectors, "/words_b.hex"}, words_b);
        $readmemh({vectors, "/results.hex"}, results);
        $readmemh({vectors, "/parameters.hex"}, parameters);
        issued = 0;
        received = 0;
        errors = 0;
        issue_valid = 1'b0;
        issue_select = 1'b0;
        load_parameters = 1'b0;
        min_modulation = '0;
        agree_tolerance = '0;
        fusion_reject = 1'b0;
        repeat (3) @(posedge clock);
        #1;
        reset_n = 1'b1;
        step();

        for (int batch = 0; batch < BATCHES; batch++) begin
            // New parameters once the lane has drained; the inputs change again
            // right after the load to show that the lane keeps its copy
            min_modulation  = parameters[3 * batch][9:0];
            agree_tolerance = parameters[3 * batch + 1];
            fusion_reject   = parameters[3 * batch + 2][0];
            load_parameters = 1'b1;
            step();
            load_parameters = 1'b0;
            min_modulation  = 10'($urandom);
            agree_tolerance = 16'($urandom);
            fusion_reject   = !fusion_reject;

            for (int item = 0; item < ITEMS; item++) begin
                issue_valid  = 1'b1;
                issue_select = 1'($urandom);
                step();
                issue_valid = 1'b0;
                issued++;
                if (batch == 1 && $urandom_range(0, 2) == 0)
                    repeat ($urandom_range(1, 4)) step();
            end
            repeat (20) step();
        end

        // A flush in mid-flow drops what the lane holds and nothing after it
        for (int item = 0; item < 6; item++) begin
            issue_valid = 1'b1;
            step();
        end
        issue_valid = 1'b0;
        flush = 1'b1;
        step();
        flush = 1'b0;
        repeat (20) step();

        if (errors == 0 && received == TOTAL)
            $display("DEC_LANE PASS: %0d results, sources %0d %0d %0d %0d", received,
                     sources[0], sources[1], sources[2], sources[3]);
        else
            $display("DEC_LANE FAIL: %0d errors, %0d of %0d results", errors, received, TOTAL);
        $finish;
    end

    initial begin
        #2ms;
        $display("DEC_LANE FAIL: watchdog");
        $finish;
    end

endmodule
