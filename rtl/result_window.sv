// Result windows: every sequence start that the sequencer reports owes one
// window of 1,024 pairs, and windows are written into the result buffer in
// the order of their starts. The window of the accepted sequence in progress
// waits at the head until its decode pass fills it from the lanes; every other
// window, and the rest of a window that a restart cuts, is written as zeros.
// A window stays owed until the buffer reports its last pair sent.
module result_window #(
    parameter int DECODE_LANES = 2,
    parameter int RESULT_DEPTH = 160
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        restart,

    input  logic        start_accepted,
    input  logic        start_dropped,
    input  logic        sequence_bad,
    input  logic        pass_start,
    output logic        windows_full,
    output logic        pass_ready,

    input  logic        lane_valid,
    input  logic [17:0] lane_result0,
    // The one-lane build takes both pixels of a pair from lane 0
    // verilator lint_off UNUSEDSIGNAL
    input  logic [17:0] lane_result1,
    // verilator lint_on UNUSEDSIGNAL

    input  logic [7:0]  free_entries,
    input  logic        window_sent,
    output logic        write_valid,
    output logic [35:0] write_data,

    output logic        windows_owed,
    output logic        window_done,
    output logic [7:0]  result_peak
);

    logic [7:0]  owed;
    logic [7:0]  unwritten;
    logic        pending;
    logic [7:0]  ahead;
    logic        ahead_zero;
    logic        head_decoded;
    logic [9:0]  pair_count;
    logic        tracking;

    logic        pair_valid;
    logic [35:0] pair_data;
    logic        zero_write;
    logic        start_window;
    logic [7:0]  unwritten_after_done;
    logic [7:0]  occupancy;

    assign pass_ready   = pending & ahead_zero;
    assign windows_full = (owed == 8'd255);
    assign windows_owed = (owed != 8'd0);

    // Result pairs from the lanes
    if (DECODE_LANES == 2) begin : g_two_lanes
        assign pair_valid = lane_valid;
        assign pair_data  = {lane_result1, lane_result0};
    end else begin : g_one_lane
        // Pixels come in the order 0, 2, 1, 3, so the result two places back
        // is the even partner of every second and third result of four
        logic [1:0]  result_count;
        logic [17:0] held_last;
        logic [17:0] held_before;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n)
                result_count <= 2'd0;
            else if (restart || pass_start)
                result_count <= 2'd0;
            else if (lane_valid)
                result_count <= result_count + 2'd1;
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                held_last   <= 18'd0;
                held_before <= 18'd0;
            end else if (lane_valid) begin
                held_last   <= lane_result0;
                held_before <= held_last;
            end
        end

        assign pair_valid = lane_valid & result_count[1];
        assign pair_data  = {lane_result0, held_before};
    end

    // Writes into the result buffer
    assign zero_write  = (unwritten != 8'd0) & ~head_decoded & ~pass_ready & (free_entries != 8'd0);
    assign write_valid = zero_write | (head_decoded & pair_valid);
    assign write_data  = head_decoded ? pair_data : 36'd0;
    assign window_done = write_valid & (pair_count == 10'd1023);

    assign start_window         = start_accepted | start_dropped;
    assign unwritten_after_done = unwritten - 8'(window_done);

    // Windows still to be written, and windows still to be sent
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            unwritten  <= 8'd0;
            owed       <= 8'd0;
            pair_count <= 10'd0;
        end else begin
            assert (unwritten <= owed);

            unwritten <= unwritten_after_done + 8'(start_window);
            owed      <= owed - 8'(window_sent) + 8'(start_window);
            if (write_valid)
                pair_count <= pair_count + 10'd1;
        end
    end

    // The sequence's own window and the head's source. ahead_zero is kept
    // beside ahead so that pass_ready, which reaches every result buffer
    // entry through write_valid, starts at a register.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending      <= 1'b0;
            ahead        <= 8'd0;
            ahead_zero   <= 1'b1;
            head_decoded <= 1'b0;
        end else begin
            assert (ahead_zero == (ahead == 8'd0));

            if (restart) begin
                pending      <= 1'b0;
                head_decoded <= 1'b0;
            end else begin
                if (pass_start)
                    head_decoded <= 1'b1;
                else if (window_done)
                    head_decoded <= 1'b0;

                if (start_accepted) begin
                    pending    <= 1'b1;
                    ahead      <= unwritten_after_done;
                    ahead_zero <= (unwritten_after_done == 8'd0);
                end else if (sequence_bad || pass_start) begin
                    pending <= 1'b0;
                end else if (window_done && pending) begin
                    ahead      <= ahead - 8'd1;
                    ahead_zero <= (ahead == 8'd1);
                end
            end
        end
    end

    // A decoded pair finds room because the sequencer stops its reads in time
    always_ff @(posedge clock)
        if (write_valid)
            assert (free_entries != 8'd0);

    // Peak occupancy of the result buffer from a pass start to its window's end
    assign occupancy = 8'(RESULT_DEPTH) - free_entries;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tracking    <= 1'b0;
            result_peak <= 8'd0;
        end else if (pass_start) begin
            tracking    <= 1'b1;
            result_peak <= occupancy;
        end else if (tracking) begin
            if (occupancy > result_peak)
                result_peak <= occupancy;
            if (restart || window_done)
                tracking <= 1'b0;
        end
    end

endmodule
