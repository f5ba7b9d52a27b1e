// Gray-coded pointer of an asynchronous FIFO with an even number of entries.
// The binary count runs over 2 * DEPTH values placed symmetrically in its
// power-of-two range, so the Gray code also changes one bit at the wrap.
module fifo_pointer #(
    parameter int DEPTH = 16,
    localparam int INDEX_WIDTH = $clog2(DEPTH),
    localparam int WIDTH = $clog2(2 * DEPTH)
) (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic                   advance,
    output logic [INDEX_WIDTH-1:0] index,
    output logic [WIDTH-1:0]       count,
    output logic [WIDTH-1:0]       gray
);

    localparam logic [WIDTH-1:0] FIRST = WIDTH'(((1 << WIDTH) - 2 * DEPTH) / 2);
    localparam logic [WIDTH-1:0] LAST = WIDTH'(((1 << WIDTH) + 2 * DEPTH) / 2 - 1);
    localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

    logic [INDEX_WIDTH-1:0] next_index;
    logic [WIDTH-1:0]       next_count;

    assign next_index = (index == LAST_INDEX) ? '0 : index + 1'b1;
    assign next_count = (count == LAST) ? FIRST : count + 1'b1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            index <= '0;
            count <= FIRST;
            gray <= FIRST ^ (FIRST >> 1);
        end else if (advance) begin
            index <= next_index;
            count <= next_count;
            gray <= next_count ^ (next_count >> 1);
        end
    end

endmodule
