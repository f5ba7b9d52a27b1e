// Pipelined CORDIC arctangent of (cosine, sine), bit-exact to the specification.
// The first register holds the vector turned into the right half plane, and
// each of the next ten holds one vectoring iteration. The last two iterations
// need only the angle, so they and the rounding to the 8-bit phase are done
// after the last register, with both possible last steps added in parallel.
module cordic_atan (
    input  logic        clock,
    input  logic [11:0] cosine,
    input  logic [11:0] sine,
    output logic [7:0]  phase
);

    localparam int STAGES = 10;

    // atan(2^-i) in 1/65,536 of a turn. A function rather than an array
    // parameter, which Icarus does not read.
    function automatic logic [15:0] angle(input int i);
        case (i)
            0:       return 16'd8192;
            1:       return 16'd4836;
            2:       return 16'd2555;
            3:       return 16'd1297;
            4:       return 16'd651;
            5:       return 16'd326;
            6:       return 16'd163;
            7:       return 16'd81;
            8:       return 16'd41;
            9:       return 16'd20;
            10:      return 16'd10;
            default: return 16'd5;
        endcase
    endfunction

    logic signed [16:0] x [STAGES + 1];
    logic signed [16:0] y [STAGES + 1];
    logic        [15:0] z [STAGES + 1];

    logic signed [16:0] wide_cosine;
    logic signed [16:0] wide_sine;

    logic               last_up;
    logic               final_up;
    logic signed [16:0] last_y;
    logic        [7:0]  rounded_up;
    logic        [7:0]  rounded_down;

    // Three guard bits, then the right half plane
    assign wide_cosine = 17'(signed'({cosine, 3'b000}));
    assign wide_sine   = 17'(signed'({sine, 3'b000}));

    always_ff @(posedge clock) begin
        if (wide_cosine < 0) begin
            x[0] <= -wide_cosine;
            y[0] <= -wide_sine;
            z[0] <= 16'd32768;
        end else begin
            x[0] <= wide_cosine;
            y[0] <= wide_sine;
            z[0] <= 16'd0;
        end
    end

    // Iterations 0 to 9, one a stage
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
        always_ff @(posedge clock) begin
            if (y[i] >= 0) begin
                x[i + 1] <= x[i] + (y[i] >>> i);
                y[i + 1] <= y[i] - (x[i] >>> i);
                z[i + 1] <= z[i] + angle(i);
            end else begin
                x[i + 1] <= x[i] - (y[i] >>> i);
                y[i + 1] <= y[i] + (x[i] >>> i);
                z[i + 1] <= z[i] - angle(i);
            end
        end
    end

    // Iterations 10 and 11 with the rounding constant 128 folded into the angle
    assign last_up = (y[STAGES] >= 0);
    assign last_y  = last_up ? (y[STAGES] - (x[STAGES] >>> STAGES)) : (y[STAGES] + (x[STAGES] >>> STAGES));
    assign final_up = (last_y >= 0);

    assign rounded_up   = 8'((z[STAGES] + (last_up ? (16'd128 + angle(10) + angle(11)) : (16'd128 - angle(10) + angle(11)))) >> 8);
    assign rounded_down = 8'((z[STAGES] + (last_up ? (16'd128 + angle(10) - angle(11)) : (16'd128 - angle(10) - angle(11)))) >> 8);

    assign phase = final_up ? rounded_up : rounded_down;

endmodule
