// Registered read path from one channel to the single decode lane
module read_channel #(
    parameter int ISSUE_DELAY = 3
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_enable,
    input  logic         flush,

    input  logic         issue_valid,
    input  logic         issue_select,

    input  logic [59:11] word_a_even,
    input  logic [59:11] word_a_odd,
    input  logic [59:11] word_b_even,
    input  logic [59:11] word_b_odd,
    output logic [59:11] word_a,
    output logic [59:11] word_b
);

    logic [ISSUE_DELAY-1:0] delay_valid;
    logic [ISSUE_DELAY-1:0] delay_select;
    logic                   channel_clock;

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

    clock_gate u_channel_gate (
        .clock       (clock),
        .enable      (delay_valid[ISSUE_DELAY-1]),
        .test_enable (test_enable),
        .gated_clock (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
        word_a <= delay_select[ISSUE_DELAY-1] ? word_a_odd : word_a_even;
        word_b <= delay_select[ISSUE_DELAY-1] ? word_b_odd : word_b_even;
    end

endmodule
