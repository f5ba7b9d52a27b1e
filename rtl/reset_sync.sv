// Reset that asserts at once and is released two clock edges later.
// In scan test the input reset goes straight through, so that the
// tester controls every register's reset.
module reset_sync (
    input  logic clock,
    input  logic reset_n,
    input  logic test_mode,
    output logic sync_reset_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign sync_reset_n = test_mode ? reset_n : stage2;

endmodule
