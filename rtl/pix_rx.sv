// Pixel receiver. The pixel port is registered on the pixel clock, and pixel
// pairs, frame ends and sequence starts go to the core as entries of a
// 16-entry asynchronous FIFO with Gray pointers. rst_n and a restart reset
// both sides at once, each side leaves reset through its own synchronizer,
// and the pixel side writes nothing until it has seen a sequence start. A
// frame end or sequence start that finds the FIFO full waits for a free
// entry, while a pair is lost. A loss travels with the entries: the next
// entry written after it carries a mark, so the core learns of every loss in
// the order of the stream, however long core_clk has been stopped.
module pix_rx (
    input  logic       pix_clock,
    input  logic       core_clock,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       test_mode,
    input  logic [9:0] pix_d0,
    input  logic [9:0] pix_d1,
    input  logic       pix_fval,
    input  logic       pix_lval,
    input  logic       pix_sstart,
    input  logic       entry_ready,
    output logic       entry_valid,
    output logic [1:0] entry_kind,
    output logic [9:0] entry_d0,
    output logic [9:0] entry_d1,
    output logic       entry_lost_before,
    output logic       entry_lost_after
);

    localparam int DEPTH = 16;
    localparam int WIDTH = $clog2(2 * DEPTH);
    localparam int INDEX_WIDTH = $clog2(DEPTH);
    localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);

    localparam logic [1:0] KIND_PAIR = 2'd0;
    localparam logic [1:0] KIND_FRAME_END = 2'd1;
    localparam logic [1:0] KIND_SEQUENCE_START = 2'd2;

    // Resets of both sides
    logic restart_registered;
    logic fifo_reset_n;
    logic pix_reset_n;
    logic core_reset_n;

    // Restart is registered so that no glitch of the logic ahead of it can
    // reach the asynchronous resets. It needs no reset, since rst_n holds
    // both sides in reset while the register settles.
    always_ff @(posedge core_clock) begin
        restart_registered <= restart;
    end

    // Restart is kept off the resets in scan test, where the tester drives them.
    // Both sides start from empty pointers, so the pixel side may write while
    // the core side is still leaving reset, and the entries wait in the FIFO.
    assign fifo_reset_n = rst_n & (test_mode | !restart_registered);

    reset_sync u_pix_reset (
        .clock        (pix_clock),
        .reset_n      (fifo_reset_n),
        .test_mode    (test_mode),
        .sync_reset_n (pix_reset_n)
    );

    reset_sync u_core_reset (
        .clock        (core_clock),
        .reset_n      (fifo_reset_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_reset_n)
    );

    // Pixel port registers, running through reset so that the first edge
    // after it compares pix_sstart with the edge before. What they took at
    // the edge that released the reset is not used.
    logic [9:0] d0_captured;
    logic [9:0] d1_captured;
    logic       fval_captured;
    logic       lval_captured;
    logic       sstart_captured;
    logic       fval_previous;
    logic       sstart_previous;

    always_ff @(posedge pix_clock) begin
        d0_captured <= pix_d0;
        d1_captured <= pix_d1;
        fval_captured <= pix_fval;
        lval_captured <= pix_lval;
        sstart_captured <= pix_sstart;
        fval_previous <= fval_captured;
        sstart_previous <= sstart_captured;
    end

    logic capture_valid;

    always_ff @(posedge pix_clock or negedge pix_reset_n) begin
        if (!pix_reset_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= 1'b1;
    end

    // Events of the pixel port
    logic sequence_start;
    logic frame_end;
    logic pixel_pair;

    assign sequence_start = capture_valid & sstart_captured & !sstart_previous & !fval_captured;
    assign frame_end = fval_previous & !fval_captured;
    assign pixel_pair = fval_captured & lval_captured;

    // Entry to write, frame end first
    logic                       armed;
    logic                       end_pending;
    logic                       start_pending;
    logic                       want_end;
    logic                       want_start;
    logic                       want_pair;
    logic                       full;
    logic                       write_end;
    logic                       write_start;
    logic                       write_pair;
    logic                       write_enable;
    logic [1:0]                 write_kind;
    logic                       lost;
    logic [OCCUPANCY_WIDTH-1:0] write_occupancy;

    assign want_end = end_pending | (frame_end & armed);
    assign want_start = start_pending | sequence_start;
    assign want_pair = pixel_pair & armed;

    assign full = (write_occupancy == OCCUPANCY_WIDTH'(DEPTH));
    assign write_end = want_end & !full;
    assign write_start = want_start & !want_end & !full;
    assign write_pair = want_pair & !want_end & !want_start & !full;
    assign write_enable = write_end | write_start | write_pair;

    always_comb begin
        if (write_end)
            write_kind = KIND_FRAME_END;
        else if (write_start)
            write_kind = KIND_SEQUENCE_START;
        else
            write_kind = KIND_PAIR;
    end

    // A marker that meets one of its kind still waiting is lost as well.
    assign lost = (want_pair & !write_pair)
                | (end_pending & frame_end & armed)
                | (start_pending & sequence_start);

    logic end_pending_next;
    logic start_pending_next;

    assign end_pending_next = want_end & !write_end;
    assign start_pending_next = want_start & !write_start;

    always_ff @(posedge pix_clock or negedge pix_reset_n) begin
        if (!pix_reset_n) begin
            armed <= 1'b0;
            end_pending <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            armed <= armed | sequence_start;
            end_pending <= end_pending_next;
            start_pending <= start_pending_next;
        end
    end

    // Loss marks. A loss comes after the entry written in its cycle and after
    // every marker still waiting, since a waiting marker holds back all that
    // follows it. A loss with no marker waiting marks the next entry written
    // (lost_before: the loss belongs to that entry's frame). A loss behind a
    // waiting marker is carried by that marker when it is written
    // (lost_after: the loss belongs to the frame that follows it), behind the
    // start where both wait.
    logic loss_open;
    logic loss_after_end;
    logic loss_after_start;
    logic write_lost_before;
    logic write_lost_after;

    assign write_lost_before = loss_open;
    assign write_lost_after = (write_end & loss_after_end) | (write_start & loss_after_start);

    always_ff @(posedge pix_clock or negedge pix_reset_n) begin
        if (!pix_reset_n) begin
            loss_open <= 1'b0;
            loss_after_end <= 1'b0;
            loss_after_start <= 1'b0;
        end else begin
            loss_open <= (loss_open & !write_enable)
                       | (lost & !end_pending_next & !start_pending_next);
            loss_after_end <= (loss_after_end & !write_end)
                            | (lost & end_pending_next & !start_pending_next);
            loss_after_start <= (loss_after_start & !write_start)
                              | (lost & start_pending_next);
        end
    end

    // Pointers of the write side
    logic [INDEX_WIDTH-1:0] write_index;
    logic [WIDTH-1:0]       write_count;
    logic [WIDTH-1:0]       write_gray;
    logic [WIDTH-1:0]       read_count_seen;
    logic [WIDTH-1:0]       read_gray;

    fifo_pointer #(
        .DEPTH (DEPTH)
    ) u_write_pointer (
        .clock   (pix_clock),
        .reset_n (pix_reset_n),
        .advance (write_enable),
        .index   (write_index),
        .count   (write_count),
        .gray    (write_gray)
    );

    pointer_synchronizer #(
        .DEPTH (DEPTH)
    ) u_read_pointer_sync (
        .clock   (pix_clock),
        .reset_n (pix_reset_n),
        .gray_in (read_gray),
        .count   (read_count_seen)
    );

    fifo_occupancy #(
        .DEPTH (DEPTH)
    ) u_write_occupancy (
        .write_count (write_count),
        .read_count  (read_count_seen),
        .occupancy   (write_occupancy)
    );

    // Entries, each on its own gated clock
    logic [23:0] write_word;
    logic [23:0] entry_words [DEPTH];

    assign write_word = {write_lost_after, write_lost_before, write_kind, d1_captured, d0_captured};

    for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_store
        logic        entry_clock;
        logic [23:0] word;

        clock_gate u_clock_gate (
            .clock       (pix_clock),
            .enable      (write_enable & (write_index == INDEX_WIDTH'(entry))),
            .test_enable (test_mode),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= write_word;
        end

        assign entry_words[entry] = word;
    end

    // Pointers of the read side
    logic [INDEX_WIDTH-1:0]     read_index;
    logic [WIDTH-1:0]           read_count;
    logic [WIDTH-1:0]           write_count_seen;
    logic [OCCUPANCY_WIDTH-1:0] read_occupancy;
    logic                       read_load;

    pointer_synchronizer #(
        .DEPTH (DEPTH)
    ) u_write_pointer_sync (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .gray_in (write_gray),
        .count   (write_count_seen)
    );

    fifo_occupancy #(
        .DEPTH (DEPTH)
    ) u_read_occupancy (
        .write_count (write_count_seen),
        .read_count  (read_count),
        .occupancy   (read_occupancy)
    );

    assign read_load = (read_occupancy != '0) & (!entry_valid | entry_ready);

    fifo_pointer #(
        .DEPTH (DEPTH)
    ) u_read_pointer (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .advance (read_load),
        .index   (read_index),
        .count   (read_count),
        .gray    (read_gray)
    );

    // Head entry
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            entry_valid <= 1'b0;
            entry_kind <= KIND_PAIR;
            entry_d0 <= '0;
            entry_d1 <= '0;
            entry_lost_before <= 1'b0;
            entry_lost_after <= 1'b0;
        end else begin
            if (read_load)
                entry_valid <= 1'b1;
            else if (entry_ready)
                entry_valid <= 1'b0;

            if (read_load) begin
                entry_lost_after <= entry_words[read_index][23];
                entry_lost_before <= entry_words[read_index][22];
                entry_kind <= entry_words[read_index][21:20];
                entry_d1 <= entry_words[read_index][19:10];
                entry_d0 <= entry_words[read_index][9:0];
            end
        end
    end

endmodule
