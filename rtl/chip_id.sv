// CHIP_ID bits, each driven by a kit tie cell of its own so that a metal-only
// revision changes a bit by moving one connection to a tie of the other value
module chip_id #(
    parameter logic [15:0] VALUE = 16'h0000
) (
    output logic [15:0] value
);

    for (genvar index = 0; index < 16; index++) begin : id_bit
        if (VALUE[index]) begin : high
            (* keep *)
            sg13g2_tiehi u_tie (
                .L_HI (value[index])
            );
        end else begin : low
            (* keep *)
            sg13g2_tielo u_tie (
                .L_LO (value[index])
            );
        end
    end

endmodule
