// Period index from the Gray-code value and the wrapped phase
module period_index (
    input  logic [8:0]  binary,
    input  logic [7:0]  wrapped,
    output logic [15:0] unwrapped,
    output logic        in_range
);

    logic [8:0] upper;
    logic [7:0] index;

    // k2 = (V2 + 1) div 2, and k1 is V2 without its last bit
    assign upper = 9'((10'(binary) + 10'd1) >> 1);

    always_comb begin
        if (wrapped[7:6] == 2'b00) begin
            index    = upper[7:0];
            in_range = !upper[8];
        end else if (wrapped[7:6] == 2'b11) begin
            index    = upper[7:0] - 8'd1;
            in_range = (upper != 9'd0);
        end else begin
            index    = binary[8:1];
            in_range = 1'b1;
        end
    end

    assign unwrapped = {index, wrapped};

endmodule
