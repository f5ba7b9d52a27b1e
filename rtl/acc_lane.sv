// Accumulation lane of one slice. It follows each issued pixel for three
// cycles while the bank reads the pixel's word, decodes the frame type into
// field selects ahead of time, and in the cycle after the read register loads
// it selects that word from the slice's four banks and forms the new word,
// which the bank's write register takes at the next edge. That cycle is the
// design's critical state update, so everything that does not depend on the
// read word is computed in the cycles before.
module acc_lane (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        flush,

    input  logic        issue_valid,
    input  logic        issue_clear,
    input  logic        issue_projector,
    input  logic        issue_odd,
    input  logic [3:0]  issue_frame_type,
    input  logic [9:0]  issue_pixel,
    input  logic [9:0]  sat_level,

    input  logic [59:0] read_a_even,
    input  logic [59:0] read_a_odd,
    input  logic [59:0] read_b_even,
    input  logic [59:0] read_b_odd,
    output logic [63:0] write_word
);

    // Stage valid bits
    logic        capture_valid;
    logic        decode_valid;
    logic        lane_enable;
    logic        lane_clock;

    // Captured issue
    logic        capture_clear;
    logic        capture_projector;
    logic        capture_odd;
    logic [3:0]  capture_frame_type;
    logic [9:0]  capture_pixel;

    // Decoded operation
    logic        decode_projector;
    logic        decode_odd;
    logic        decode_bright;
    logic        decode_dark;
    logic        decode_keep;
    logic [8:0]  decode_code_mask;
    logic        decode_cosine;
    logic        decode_sine;
    logic        decode_saturated;
    logic [9:0]  decode_pixel;
    logic [10:0] decode_negative_pixel;
    logic [11:0] decode_addend;

    // Update stage
    logic        update_projector;
    logic        update_odd;
    logic        update_bright;
    logic        update_dark;
    logic        update_keep;
    logic [8:0]  update_code_mask;
    logic        update_cosine;
    logic        update_sine;
    logic        update_saturated;
    logic [9:0]  update_pixel;
    logic [10:0] update_negative_pixel;
    logic [11:0] update_addend;

    logic        operation_bright;
    logic        operation_dark;
    logic        operation_code;
    logic        operation_cosine;
    logic        operation_sine;
    logic        operation_subtract;

    logic [59:0] old_word;
    logic [10:0] old_level;
    logic [10:0] old_modulation;
    logic [8:0]  old_code;
    logic [11:0] old_sine;
    logic [11:0] old_cosine;
    logic        old_saturated;
    logic [3:0]  old_count;

    logic [10:0] new_level;
    logic [10:0] new_modulation;
    logic [8:0]  new_code;
    logic [11:0] new_sine;
    logic [11:0] new_cosine;
    logic        new_saturated;
    logic [3:0]  new_count;
    logic        code_bit;

    // Valid pipeline
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            decode_valid  <= 1'b0;
        end else if (flush) begin
            capture_valid <= 1'b0;
            decode_valid  <= 1'b0;
        end else begin
            capture_valid <= issue_valid;
            decode_valid  <= capture_valid;
        end
    end

    assign lane_enable = issue_valid | capture_valid | decode_valid;

    clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gated_clock (lane_clock)
    );

    // Capture from the sequencer
    always_ff @(posedge lane_clock) begin
        capture_clear      <= issue_clear;
        capture_projector  <= issue_projector;
        capture_odd        <= issue_odd;
        capture_frame_type <= issue_frame_type;
        capture_pixel      <= issue_pixel;
    end

    // Frame type to field selects
    always_comb begin
        operation_bright   = 1'b0;
        operation_dark     = 1'b0;
        operation_code     = 1'b0;
        operation_cosine   = 1'b0;
        operation_sine     = 1'b0;
        operation_subtract = 1'b0;
        case (capture_frame_type)
            4'd0:    operation_bright = 1'b1;
            4'd1:    operation_dark = 1'b1;
            4'd11:   operation_cosine = 1'b1;
            4'd12:   operation_sine = 1'b1;
            4'd13: begin
                operation_cosine   = 1'b1;
                operation_subtract = 1'b1;
            end
            4'd14: begin
                operation_sine     = 1'b1;
                operation_subtract = 1'b1;
            end
            default: operation_code = 1'b1;
        endcase
    end

    always_ff @(posedge lane_clock) begin
        decode_projector      <= capture_projector;
        decode_odd            <= capture_odd;
        decode_bright         <= operation_bright & ~capture_clear;
        decode_dark           <= operation_dark & ~capture_clear;
        decode_keep           <= ~operation_bright & ~capture_clear;
        decode_code_mask      <= (operation_code & ~capture_clear) ? (9'h100 >> (capture_frame_type - 4'd2)) : 9'h000;
        decode_cosine         <= operation_cosine & ~capture_clear;
        decode_sine           <= operation_sine & ~capture_clear;
        decode_saturated      <= (capture_pixel >= sat_level) & ~capture_clear;
        decode_pixel          <= capture_clear ? 10'd0 : capture_pixel;
        decode_negative_pixel <= 11'd0 - {1'b0, capture_pixel};
        decode_addend         <= operation_subtract ? (12'd0 - {2'b00, capture_pixel}) : {2'b00, capture_pixel};
    end

    // Held for the update cycle
    always_ff @(posedge lane_clock) begin
        update_projector      <= decode_projector;
        update_odd            <= decode_odd;
        update_bright         <= decode_bright;
        update_dark           <= decode_dark;
        update_keep           <= decode_keep;
        update_code_mask      <= decode_code_mask;
        update_cosine         <= decode_cosine;
        update_sine           <= decode_sine;
        update_saturated      <= decode_saturated;
        update_pixel          <= decode_pixel;
        update_negative_pixel <= decode_negative_pixel;
        update_addend         <= decode_addend;
    end

    // Bank select
    always_comb begin
        case ({update_projector, update_odd})
            2'b00:   old_word = read_a_even;
            2'b01:   old_word = read_a_odd;
            2'b10:   old_word = read_b_even;
            default: old_word = read_b_odd;
        endcase
    end

    assign old_level      = old_word[10:0];
    assign old_modulation = old_word[21:11];
    assign old_code       = old_word[30:22];
    assign old_sine       = old_word[42:31];
    assign old_cosine     = old_word[54:43];
    assign old_saturated  = old_word[55];
    assign old_count      = old_word[59:56];

    // Field updates
    assign code_bit = {update_pixel, 1'b0} > old_level;

    always_comb begin
        if (update_dark) begin
            new_level      = old_level + {1'b0, update_pixel};
            new_modulation = old_level + update_negative_pixel;
        end else if (update_keep) begin
            new_level      = old_level;
            new_modulation = old_modulation;
        end else begin
            new_level      = {1'b0, update_pixel};
            new_modulation = 11'd0;
        end
    end

    always_comb begin
        for (int i = 0; i < 9; i++)
            new_code[i] = update_code_mask[i] ? code_bit : (old_code[i] & update_keep);
    end

    assign new_sine      = update_sine ? (old_sine + update_addend) : (old_sine & {12{update_keep}});
    assign new_cosine    = update_cosine ? (old_cosine + update_addend) : (old_cosine & {12{update_keep}});
    assign new_saturated = (old_saturated & update_keep) | update_saturated;
    assign new_count     = update_keep ? (old_count + 4'd1) : {3'b000, update_bright};

    assign write_word = {4'h0, new_count, new_saturated, new_cosine, new_sine, new_code, new_modulation, new_level};

endmodule
