// The result buffer is an asynchronous FIFO of result pairs from the core
// clock to the pixel clock, with Gray pointers of even modulus so that any
// even DEPTH works. Each entry has its own clock gate, opened by its write
// enable, which we take from registered one-hot row and column selects of the
// write index, so no wide compare sits behind the gates. free_entries is
// registered and counted against the synchronized read pointer, so it may
// under-report for a few cycles but never over-reports. window_sent pulses on
// the core side once the last pair of a window has left the head for the
// port's output register.
module res_fifo #(
    parameter int DEPTH = 160,
    parameter int WINDOW_PAIRS = 1024
) (
    input  logic        core_clock,
    input  logic        core_rst_n,
    input  logic        test_enable,
    input  logic        write_valid,
    input  logic [35:0] write_data,
    output logic [7:0]  free_entries,
    output logic        window_sent,
    input  logic        pix_clock,
    input  logic        pix_rst_n,
    input  logic        read_ready,
    output logic        read_valid,
    output logic [35:0] read_data
);

    localparam int WIDTH = $clog2(2 * DEPTH);
    localparam int INDEX_WIDTH = $clog2(DEPTH);
    localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);
    localparam logic [7:0] ALL_FREE = 8'(DEPTH);
    localparam int COLUMNS = 16;
    localparam int ROWS = (DEPTH + COLUMNS - 1) / COLUMNS;

    // Write side
    logic                       write_enable;
    logic [INDEX_WIDTH-1:0]     write_index;
    logic [WIDTH-1:0]           write_count;
    logic [WIDTH-1:0]           write_gray;
    logic [WIDTH-1:0]           read_count_seen;
    logic [WIDTH-1:0]           read_gray;
    logic [OCCUPANCY_WIDTH-1:0] write_occupancy;

    assign write_enable = write_valid & (free_entries != '0);

    fifo_pointer #(
        .DEPTH (DEPTH)
    ) u_write_pointer (
        .clock   (core_clock),
        .reset_n (core_rst_n),
        .advance (write_enable),
        .index   (write_index),
        .count   (write_count),
        .gray    (write_gray)
    );

    pointer_synchronizer #(
        .DEPTH (DEPTH)
    ) u_read_pointer_sync (
        .clock   (core_clock),
        .reset_n (core_rst_n),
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

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n)
            free_entries <= ALL_FREE;
        else
            free_entries <= ALL_FREE - 8'(write_occupancy) - 8'(write_enable);
    end

    // Write selects, decoded from the next index a cycle ahead
    logic [INDEX_WIDTH-1:0] next_write_index;
    logic [ROWS-1:0]        next_write_row;
    logic [COLUMNS-1:0]     next_write_column;
    logic [ROWS-1:0]        write_row;
    logic [COLUMNS-1:0]     write_column;

    assign next_write_index = (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;

    always_comb begin
        for (int row = 0; row < ROWS; row++)
            next_write_row[row] = (int'(next_write_index) / COLUMNS == row);
        for (int column = 0; column < COLUMNS; column++)
            next_write_column[column] = (int'(next_write_index) % COLUMNS == column);
    end

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_row <= ROWS'(1);
            write_column <= COLUMNS'(1);
        end else begin
            assert ((write_row == ROWS'(1) << (int'(write_index) / COLUMNS))
                    && (write_column == COLUMNS'(1) << (int'(write_index) % COLUMNS)));

            if (write_enable) begin
                write_row <= next_write_row;
                write_column <= next_write_column;
            end
        end
    end

    // Entries, each on its own gated clock
    logic [35:0] entry_words [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_store
        logic        entry_clock;
        logic [35:0] word;

        clock_gate u_clock_gate (
            .clock       (core_clock),
            .enable      (write_enable & write_row[entry / COLUMNS] & write_column[entry % COLUMNS]),
            .test_enable (test_enable),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= write_data;
        end

        assign entry_words[entry] = word;
    end

    // Read side
    logic [INDEX_WIDTH-1:0]     read_index;
    logic [WIDTH-1:0]           read_count;
    logic [WIDTH-1:0]           write_count_seen;
    logic [OCCUPANCY_WIDTH-1:0] read_occupancy;
    logic                       read_load;

    pointer_synchronizer #(
        .DEPTH (DEPTH)
    ) u_write_pointer_sync (
        .clock   (pix_clock),
        .reset_n (pix_rst_n),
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

    assign read_load = (read_occupancy != '0) & (!read_valid | read_ready);

    fifo_pointer #(
        .DEPTH (DEPTH)
    ) u_read_pointer (
        .clock   (pix_clock),
        .reset_n (pix_rst_n),
        .advance (read_load),
        .index   (read_index),
        .count   (read_count),
        .gray    (read_gray)
    );

    // Head pair
    always_ff @(posedge pix_clock or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            read_valid <= 1'b0;
            read_data <= '0;
        end else begin
            if (read_load)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;

            if (read_load)
                read_data <= entry_words[read_index];
        end
    end

    // Windows sent. Every pair in the buffer belongs to a window of
    // WINDOW_PAIRS in order, so a toggle at each window's last departure
    // tells the core side. Window ends are far more than three core cycles
    // apart at the port, so the toggle crosses on a plain synchronizer. While
    // core_clk is stopped nothing is written, so at most DEPTH + 1 pairs can
    // leave, fewer than WINDOW_PAIRS, and the toggle turns at most once
    // before the core side sees it again. The read pointer's Gray count is
    // bounded the same way, by the write pointer that it can't pass.
    logic [$clog2(WINDOW_PAIRS)-1:0] sent_pairs;
    logic                            sent_toggle;
    logic                            sent_seen;
    logic                            sent_seen_last;

    always_ff @(posedge pix_clock or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            sent_pairs  <= '0;
            sent_toggle <= 1'b0;
        end else if (read_valid && read_ready) begin
            sent_pairs <= sent_pairs + 1'b1;
            if (sent_pairs == $bits(sent_pairs)'(WINDOW_PAIRS - 1))
                sent_toggle <= ~sent_toggle;
        end
    end

    synchronizer u_sent_sync (
        .clock    (core_clock),
        .reset_n  (core_rst_n),
        .data_in  (sent_toggle),
        .data_out (sent_seen)
    );

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n)
            sent_seen_last <= 1'b0;
        else
            sent_seen_last <= sent_seen;
    end

    assign window_sent = sent_seen ^ sent_seen_last;

endmodule
