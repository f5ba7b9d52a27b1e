// One state bank: the SRAM with the registers at its pins and its BIST checker.
// The bank alternates read and write slots. A read issued in a read turn is
// followed three edges later by the write of the same address, with the word
// that the lane computed from the read register, so the bank needs no address
// from outside for its writes. In BIST the macro's own port is used, and the
// bank compares its read data with the expected pattern itself.
module bank_port #(
    parameter logic READ_PHASE = 1'b0
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        flush,

    input  logic        access,
    input  logic        access_read,
    input  logic [8:0]  access_address,
    input  logic [63:0] write_word,
    output logic [63:0] read_word,

    input  logic        bist_select,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        phase;
    logic        read_turn;

    logic        sram_enable;
    logic        sram_write;
    logic        sram_read;
    logic [8:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    logic        pending_valid;
    logic [8:0]  pending_address;

    logic        bist_select_pin;
    logic        bist_enable_pin;
    logic        bist_write_pin;
    logic        bist_read_pin;
    logic [8:0]  bist_address_pin;
    logic        bist_data_pin;

    logic        read_done;
    logic        check_armed;
    logic        check_expect;
    logic        compare_armed;
    logic        compare_expect;

    logic        write_load;
    logic        read_clock;
    logic        write_clock;

    // Slot phase, the same in every bank and in the sequencer
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign read_turn = (phase == READ_PHASE);

    // Functional pin registers. In a read turn they take the new read, in a
    // write turn the write of the read before last, whose address they swap
    // with the read that the SRAM performs at this edge.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sram_enable     <= 1'b0;
            sram_write      <= 1'b0;
            sram_read       <= 1'b0;
            sram_address    <= 9'd0;
            pending_valid   <= 1'b0;
            pending_address <= 9'd0;
        end else if (flush) begin
            sram_enable     <= 1'b0;
            sram_write      <= 1'b0;
            sram_read       <= 1'b0;
            pending_valid   <= 1'b0;
        end else if (read_turn) begin
            sram_enable     <= access;
            sram_write      <= 1'b0;
            sram_read       <= access & access_read;
            sram_address    <= access_address;
        end else begin
            sram_enable     <= pending_valid;
            sram_write      <= 1'b1;
            sram_read       <= 1'b0;
            sram_address    <= pending_address;
            pending_valid   <= sram_enable;
            pending_address <= sram_address;
        end
    end

    // A read comes only in a read turn, and never for the address whose write
    // is still to come, since the pipeline has no bypass
    always_ff @(posedge clock)
        if (access && !flush)
            assert (read_turn && !(pending_valid && pending_address == access_address));

    // Write register
    assign write_load = ~read_turn & pending_valid;

    clock_gate u_write_gate (
        .clock       (clock),
        .enable      (write_load),
        .test_enable (test_enable),
        .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock)
        sram_write_data <= write_word;

    // BIST pin registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_select_pin  <= 1'b0;
            bist_enable_pin  <= 1'b0;
            bist_write_pin   <= 1'b0;
            bist_read_pin    <= 1'b0;
            bist_address_pin <= 9'd0;
            bist_data_pin    <= 1'b0;
        end else begin
            bist_select_pin  <= bist_select;
            bist_enable_pin  <= bist_enable;
            bist_write_pin   <= bist_write;
            bist_read_pin    <= bist_read;
            bist_address_pin <= bist_address;
            bist_data_pin    <= bist_data;
        end
    end

    sram_512x64 u_sram (
        .clock           (clock),
        .enable          (sram_enable),
        .write           (sram_write),
        .read            (sram_read),
        .address         (sram_address),
        .write_data      (sram_write_data),
        .read_data       (sram_read_data),
        .bist_clock      (clock),
        .bist_select     (bist_select_pin),
        .bist_enable     (bist_enable_pin),
        .bist_write      (bist_write_pin),
        .bist_read       (bist_read_pin),
        .bist_address    (bist_address_pin),
        .bist_write_data ({64{bist_data_pin}})
    );

    // Read register, loaded on the edge after every read
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_done    <= 1'b0;
            check_armed  <= 1'b0;
            check_expect <= 1'b0;
        end else begin
            read_done    <= bist_select_pin ? (bist_enable_pin & bist_read_pin) : (sram_enable & sram_read);
            check_armed  <= bist_select_pin & bist_enable_pin & bist_read_pin;
            check_expect <= bist_data_pin;
        end
    end

    clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock)
        read_word <= sram_read_data;

    // BIST compare, one edge after the read register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            compare_armed  <= 1'b0;
            compare_expect <= 1'b0;
            bist_fail      <= 1'b0;
        end else begin
            compare_armed  <= check_armed;
            compare_expect <= check_expect;
            if (bist_clear)
                bist_fail <= 1'b0;
            else if (compare_armed && (read_word != {64{compare_expect}}))
                bist_fail <= 1'b1;
        end
    end

endmodule
