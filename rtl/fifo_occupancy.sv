// Entries held in a FIFO, from its write and read counts
module fifo_occupancy #(
    parameter int DEPTH = 16,
    localparam int WIDTH = $clog2(2 * DEPTH),
    localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic [WIDTH-1:0]           write_count,
    input  logic [WIDTH-1:0]           read_count,
    output logic [OCCUPANCY_WIDTH-1:0] occupancy
);

    // The counts skip the values outside their window, so a difference
    // that crosses the wrap comes out larger by the gap between them.
    localparam logic [WIDTH-1:0] GAP = WIDTH'((1 << WIDTH) - 2 * DEPTH);
    localparam logic [WIDTH-1:0] FULL = WIDTH'(DEPTH);

    logic [WIDTH-1:0] difference;

    assign difference = write_count - read_count;
    assign occupancy = OCCUPANCY_WIDTH'((difference > FULL) ? difference - GAP : difference);

endmodule
