// Test clock mux, select 1 takes the test clock
module clock_mux (
    input  logic functional_clock,
    input  logic test_clock,
    input  logic select,
    output logic clock
);

    sg13g2_mux2_2 u_cell (
        .A0 (functional_clock),
        .A1 (test_clock),
        .S  (select),
        .X  (clock)
    );

endmodule
