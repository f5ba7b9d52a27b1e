// Decode lane: turns the A and B state words of one pixel into its 18-bit
// result. The input stage selects the words from the even or odd banks,
// converts the Gray codes and checks each projector's mask, while two CORDIC
// pipelines take the phase of each projector. The stage after the CORDICs
// picks the period index and forms the unwrapped phase, and the last stage
// fuses the two projectors; with FUSION.REJECT a pixel whose valid projectors
// disagree gives result 0 with source 0. MIN_MODULATION, AGREE_TOLERANCE and
// REJECT come from the lane's own copy, loaded at the start of a pass, so the
// last pixels of a window never see the parameters of the next sequence.
module dec_lane #(
    parameter int ISSUE_DELAY = 3
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        flush,

    input  logic        issue_valid,
    input  logic        issue_select,

    input  logic        load_parameters,
    input  logic [9:0]  min_modulation,
    input  logic [15:0] agree_tolerance,
    input  logic        fusion_reject,

    input  logic [59:11] word_a_even,
    input  logic [59:11] word_a_odd,
    input  logic [59:11] word_b_even,
    input  logic [59:11] word_b_odd,

    output logic        result_valid,
    output logic [17:0] result
);

    // Input stage, ten CORDIC stages, period index, fusion
    localparam int STAGES = 13;
    localparam int CORDIC_STAGES = 11;

    logic [ISSUE_DELAY-1:0] delay_valid;
    logic [ISSUE_DELAY-1:0] delay_select;
    logic                   input_valid;
    logic                   input_select;

    logic [STAGES-1:0]      stage_valid;
    logic                   lane_enable;
    logic                   lane_clock;

    logic [9:0]             lane_min_modulation;
    logic [15:0]            lane_agree_tolerance;
    logic                   lane_fusion_reject;

    logic [59:11]           word_a;
    logic [59:11]           word_b;
    logic                   mask_a;
    logic                   mask_b;
    logic                   a_stronger;
    logic [8:0]             binary_a;
    logic [8:0]             binary_b;

    // Side data beside the CORDICs
    logic [8:0]             side_binary_a [CORDIC_STAGES];
    logic [8:0]             side_binary_b [CORDIC_STAGES];
    logic                   side_mask_a [CORDIC_STAGES];
    logic                   side_mask_b [CORDIC_STAGES];
    logic                   side_a_stronger [CORDIC_STAGES];

    logic [7:0]             wrapped_a;
    logic [7:0]             wrapped_b;
    logic [15:0]            unwrapped_a;
    logic [15:0]            unwrapped_b;
    logic                   in_range_a;
    logic                   in_range_b;

    logic [15:0]            phase_a;
    logic [15:0]            phase_b;
    logic                   valid_a;
    logic                   valid_b;
    logic                   phase_a_stronger;

    logic                   agree;
    logic [15:0]            average;
    logic [17:0]            fused;

    function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--)
            binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    // Issue delay to the cycle in which the read words are valid
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_valid  <= '0;
            delay_select <= '0;
        end else if (flush) begin
            delay_valid  <= '0;
            delay_select <= '0;
        end else begin
            delay_valid  <= ISSUE_DELAY'({delay_valid, issue_valid});
            delay_select <= ISSUE_DELAY'({delay_select, issue_select});
        end
    end

    assign input_valid  = delay_valid[ISSUE_DELAY-1];
    assign input_select = delay_select[ISSUE_DELAY-1];

    // Stage valid bits
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            stage_valid <= '0;
        else if (flush)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[STAGES-2:0], input_valid};
    end

    assign result_valid = stage_valid[STAGES-1];

    assign lane_enable = input_valid | (|stage_valid[STAGES-2:0]);

    clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gated_clock (lane_clock)
    );

    // Parameter copy
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_min_modulation  <= 10'd0;
            lane_agree_tolerance <= 16'd0;
            lane_fusion_reject   <= 1'b0;
        end else if (load_parameters) begin
            lane_min_modulation  <= min_modulation;
            lane_agree_tolerance <= agree_tolerance;
            lane_fusion_reject   <= fusion_reject;
        end
    end

    // Input stage
    assign word_a = input_select ? word_a_odd : word_a_even;
    assign word_b = input_select ? word_b_odd : word_b_even;

    assign mask_a = (word_a[59:56] == 4'd15) && !word_a[55]
                  && ($signed(word_a[21:11]) >= $signed({1'b0, lane_min_modulation}));
    assign mask_b = (word_b[59:56] == 4'd15) && !word_b[55]
                  && ($signed(word_b[21:11]) >= $signed({1'b0, lane_min_modulation}));
    assign a_stronger = ($signed(word_a[21:11]) >= $signed(word_b[21:11]));

    assign binary_a = gray_to_binary(word_a[30:22]);
    assign binary_b = gray_to_binary(word_b[30:22]);

    cordic_atan u_cordic_a (
        .clock  (lane_clock),
        .cosine (word_a[54:43]),
        .sine   (word_a[42:31]),
        .phase  (wrapped_a)
    );

    cordic_atan u_cordic_b (
        .clock  (lane_clock),
        .cosine (word_b[54:43]),
        .sine   (word_b[42:31]),
        .phase  (wrapped_b)
    );

    always_ff @(posedge lane_clock) begin
        side_binary_a[0]   <= binary_a;
        side_binary_b[0]   <= binary_b;
        side_mask_a[0]     <= mask_a;
        side_mask_b[0]     <= mask_b;
        side_a_stronger[0] <= a_stronger;
        for (int s = 1; s < CORDIC_STAGES; s++) begin
            side_binary_a[s]   <= side_binary_a[s - 1];
            side_binary_b[s]   <= side_binary_b[s - 1];
            side_mask_a[s]     <= side_mask_a[s - 1];
            side_mask_b[s]     <= side_mask_b[s - 1];
            side_a_stronger[s] <= side_a_stronger[s - 1];
        end
    end

    // Period index and unwrapped phase
    period_index u_period_a (
        .binary    (side_binary_a[CORDIC_STAGES-1]),
        .wrapped   (wrapped_a),
        .unwrapped (unwrapped_a),
        .in_range  (in_range_a)
    );

    period_index u_period_b (
        .binary    (side_binary_b[CORDIC_STAGES-1]),
        .wrapped   (wrapped_b),
        .unwrapped (unwrapped_b),
        .in_range  (in_range_b)
    );

    always_ff @(posedge lane_clock) begin
        phase_a          <= unwrapped_a;
        phase_b          <= unwrapped_b;
        valid_a          <= side_mask_a[CORDIC_STAGES-1] & in_range_a;
        valid_b          <= side_mask_b[CORDIC_STAGES-1] & in_range_b;
        phase_a_stronger <= side_a_stronger[CORDIC_STAGES-1];
    end

    // Fusion
    assign agree = ({1'b0, phase_a} <= {1'b0, phase_b} + {1'b0, lane_agree_tolerance})
                && ({1'b0, phase_b} <= {1'b0, phase_a} + {1'b0, lane_agree_tolerance});
    assign average = 16'(({1'b0, phase_a} + {1'b0, phase_b}) >> 1);

    always_comb begin
        if (valid_a && valid_b && agree)
            fused = {2'd3, average};
        else if (valid_a && valid_b && lane_fusion_reject)
            fused = 18'd0;
        else if (valid_a && (phase_a_stronger || !valid_b))
            fused = {2'd1, phase_a};
        else if (valid_b)
            fused = {2'd2, phase_b};
        else
            fused = 18'd0;
    end

    always_ff @(posedge lane_clock)
        result <= fused;

endmodule
