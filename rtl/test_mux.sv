// Scan output multiplexer at a result pad, select 1 takes the test data
module test_mux (
    input  logic functional_data,
    input  logic test_data,
    input  logic select,
    output logic data
);

    (* keep *)
    sg13g2_mux2_1 u_cell (
        .A0 (functional_data),
        .A1 (test_data),
        .S  (select),
        .X  (data)
    );

endmodule
