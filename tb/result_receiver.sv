// Result receiver: ready control, window count and comparison
module result_receiver
    import laager_tb_pkg::*;
(
    input  logic        res_clk,
    input  logic        rst_n,
    input  logic [17:0] res_d0,
    input  logic [17:0] res_d1,
    input  logic        res_valid,
    output logic        res_ready
);

    localparam int CASES = 5;
    localparam int PAIRS = 1024;

    // Ready latency of the specification
    localparam int LATENCY = 4;

    // Bit 36 marks a word that no file has written
    logic [36:0] results [CASES * PAIRS];

    window_kind_t expected_kind [$];
    int expected_case [$];

    ready_mode_t ready_mode;
    int unsigned ready_hold;

    // Seeded by the testbench at time 0
    int unsigned random_state;

    int unsigned windows_done;
    int unsigned pair_index;
    longint unsigned total_pairs;
    int unsigned window_mismatches;
    int unsigned exact_prefix;
    int unsigned last_exact_prefix;
    logic zero_tail;
    realtime window_first_time;
    realtime last_window_first_time;
    realtime last_window_end_time;
    int unsigned error_count;

    logic sampled_valid;
    logic [35:0] sampled_pair;
    realtime sample_time;
    realtime reset_fall_time;
    logic armed;

    logic low_stretch;
    int unsigned pairs_after_low;
    int unsigned most_pairs_after_low;

    initial begin
        res_ready = 1'b1;
        ready_mode = READY_HIGH;
        ready_hold = 0;
        windows_done = 0;
        pair_index = 0;
        total_pairs = 0;
        window_mismatches = 0;
        exact_prefix = 0;
        last_exact_prefix = 0;
        zero_tail = 1'b0;
        window_first_time = 0.0;
        last_window_first_time = 0.0;
        last_window_end_time = 0.0;
        error_count = 0;
        sampled_valid = 1'b0;
        sampled_pair = 36'd0;
        sample_time = 0.0;
        reset_fall_time = 0.0;
        armed = 1'b0;
        low_stretch = 1'b0;
        pairs_after_low = 0;
        most_pairs_after_low = 0;
    end

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL receiver: %s (at %0t)", message, $realtime);
        $error("receiver: %s", message);
    endtask

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic load(input int case_index, input string path, output logic loaded);
        int file;
        int base;
        base = case_index * PAIRS;
        for (int i = 0; i < PAIRS; i++)
            results[base + i] = {1'b1, 36'd0};
        file = $fopen(path, "r");
        loaded = file != 0;
        if (file == 0)
            return;
        $fclose(file);
        $readmemh(path, results, base, base + PAIRS - 1);
        for (int i = 0; i < PAIRS; i++)
            if (results[base + i][36])
                loaded = 1'b0;
    endtask

    function automatic logic [35:0] expected_pair(input int case_index, input int index);
        return results[case_index * PAIRS + index][35:0];
    endfunction

    task automatic expect_window(input window_kind_t kind, input int case_index);
        expected_kind.push_back(kind);
        expected_case.push_back(case_index);
    endtask

    // A receiver that sees rst_n in mid-window drops the window and what it expects
    task automatic clear();
        expected_kind.delete();
        expected_case.delete();
        pair_index = 0;
        zero_tail = 1'b0;
        exact_prefix = 0;
        window_mismatches = 0;
    endtask

    function automatic int pending();
        return expected_kind.size();
    endfunction

    function automatic string pair_text(input logic [35:0] pair);
        return $sformatf("d1 source %0d phase 0x%04h, d0 source %0d phase 0x%04h",
                         pair[35:34], pair[33:18], pair[17:16], pair[15:0]);
    endfunction

    task automatic mismatch(input logic [35:0] got, input logic [35:0] expected);
        window_mismatches++;
        if (window_mismatches <= 4)
            fail($sformatf("window %0d (%s of case %0d) pair %0d: got %s, expected %s",
                           windows_done, expected_kind[0].name(), expected_case[0], pair_index,
                           pair_text(got), pair_text(expected)));
    endtask

    task automatic take_pair(input logic [35:0] got);
        logic [35:0] expected;
        total_pairs++;
        if (expected_kind.size() == 0) begin
            fail($sformatf("pair with no window owed: %s", pair_text(got)));
            return;
        end
        if (pair_index == 0)
            window_first_time = $realtime;

        expected = expected_kind[0] == ZERO ? 36'd0 : expected_pair(expected_case[0], pair_index);
        case (expected_kind[0])
            EXACT, ZERO:
                if (got !== expected)
                    mismatch(got, expected);
            PREFIX:
                if (!zero_tail && got === expected)
                    exact_prefix++;
                else if (got === 36'd0)
                    zero_tail = 1'b1;
                else
                    mismatch(got, zero_tail ? 36'd0 : expected);
            default:
                fail("unknown window kind");
        endcase

        pair_index++;
        if (pair_index == PAIRS) begin
            if (window_mismatches > 4)
                fail($sformatf("window %0d: %0d pairs differ in all", windows_done, window_mismatches));
            if (expected_kind[0] == PREFIX)
                $display("window %0d: %0d pairs exact before the source-0 rest", windows_done, exact_prefix);
            last_exact_prefix = exact_prefix;
            last_window_first_time = window_first_time;
            last_window_end_time = $realtime;
            windows_done++;
            void'(expected_kind.pop_front());
            void'(expected_case.pop_front());
            pair_index = 0;
            zero_tail = 1'b0;
            exact_prefix = 0;
            window_mismatches = 0;
        end
    endtask

    // Capture
    // The outputs change at the rising edge of res_clk, so they are sampled at
    // the falling edge and taken at the next rising edge, as a receiver with
    // setup time takes them. A reset between the two cancels the transfer.
    always @(negedge rst_n)
        reset_fall_time = $realtime;

    always @(negedge res_clk) begin
        sampled_valid = res_valid;
        sampled_pair = {res_d1, res_d0};
        sample_time = $realtime;
        if (armed && !rst_n && $realtime - reset_fall_time > 1.0)
            assert (!res_valid)
            else fail("res_valid high during rst_n");
    end

    always @(posedge res_clk) begin
        logic transfer;
        transfer = sampled_valid && rst_n && reset_fall_time < sample_time;

        // Ready latency
        if (!res_ready) begin
            if (low_stretch && transfer) begin
                pairs_after_low++;
                if (pairs_after_low > most_pairs_after_low)
                    most_pairs_after_low = pairs_after_low;
                assert (pairs_after_low <= LATENCY)
                else fail($sformatf("%0d pairs after res_ready was seen low", pairs_after_low));
            end
            if (!low_stretch)
                pairs_after_low = 0;
            low_stretch = 1'b1;
        end else begin
            low_stretch = 1'b0;
            pairs_after_low = 0;
        end

        if (transfer)
            take_pair(sampled_pair);

        #(1.0);
        update_ready();
    end

    task automatic update_ready();
        case (ready_mode)
            READY_HIGH:
                res_ready = 1'b1;
            READY_LOW:
                res_ready = 1'b0;
            default:
                if (ready_hold > 0) begin
                    ready_hold--;
                end else if (res_ready) begin
                    res_ready = 1'b0;
                    if (random_next() % 4 == 0)
                        ready_hold = 200 + random_next() % 1800;
                    else
                        ready_hold = random_next() % 12;
                end else begin
                    res_ready = 1'b1;
                    ready_hold = random_next() % 300;
                end
        endcase
    endtask

endmodule
