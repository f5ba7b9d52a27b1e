// Gray pointer from the other clock domain, one synchronizer per bit,
// returned as a binary count
module pointer_synchronizer #(
    parameter int DEPTH = 16,
    localparam int WIDTH = $clog2(2 * DEPTH)
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] gray_in,
    output logic [WIDTH-1:0] count
);

    localparam logic [WIDTH-1:0] FIRST = WIDTH'(((1 << WIDTH) - 2 * DEPTH) / 2);
    localparam logic [WIDTH-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);

    logic [WIDTH-1:0] gray;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_sync
        synchronizer #(
            .RESET_VALUE (FIRST_GRAY[i])
        ) u_synchronizer (
            .clock    (clock),
            .reset_n  (reset_n),
            .data_in  (gray_in[i]),
            .data_out (gray[i])
        );

        assign count[i] = ^gray[WIDTH-1:i];
    end

endmodule
