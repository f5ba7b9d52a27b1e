// Behavioural models of the kit cells that the RTL instantiates, for the
// project's own simulations (signoff brings the kit's own models)

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic SCE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_and2_1 (
    output logic X,
    input  logic A,
    input  logic B
);

    assign X = A & B;

endmodule

module sg13g2_tiehi (
    output logic L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output logic L_LO
);

    assign L_LO = 1'b0;

endmodule
