// Unit bench: one slice's four banks and its accumulation lane over a sequence
`timescale 1ns / 1ps

module bank_lane_tb;

    localparam int ITEMS = 64;
    localparam int FRAMES = 30;
    localparam logic [9:0] SAT_LEVEL = 10'd1000;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;

    logic        issue_valid;
    logic        issue_clear;
    logic        issue_projector;
    logic        issue_both;
    logic        issue_read;
    logic [5:0]  issue_item;
    logic [3:0]  issue_frame_type;
    logic [9:0]  issue_pixel;

    logic [63:0] write_word;
    logic [63:0] read_word [4];
    logic [3:0]  bist_fail;
    logic [3:0]  access;

    logic [9:0]  pixels [ITEMS * FRAMES];
    logic [63:0] expected_a [ITEMS];
    logic [63:0] expected_b [ITEMS];

    logic        phase;
    int          errors;
    int          checks;
    string       vectors;

    always #4.3478 clock = ~clock;

    // Bank access of slice 0: bank 0 for even items, bank 2 for odd ones
    assign access[0] = issue_valid & (~issue_projector | issue_both) & ~issue_item[0];
    assign access[1] = issue_valid & (~issue_projector | issue_both) & issue_item[0];
    assign access[2] = issue_valid & (issue_projector | issue_both) & ~issue_item[0];
    assign access[3] = issue_valid & (issue_projector | issue_both) & issue_item[0];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        bank_port #(.READ_PHASE(b[0])) u_bank (
            .clock          (clock),
            .reset_n        (reset_n),
            .test_enable    (1'b0),
            .flush          (1'b0),
            .access         (access[b]),
            .access_read    (issue_read),
            .access_address ({4'd0, issue_item[5:1]}),
            .write_word     (write_word),
            .read_word      (read_word[b]),
            .bist_select    (1'b0),
            .bist_enable    (1'b0),
            .bist_write     (1'b0),
            .bist_read      (1'b0),
            .bist_address   (9'd0),
            .bist_data      (1'b0),
            .bist_clear     (1'b0),
            .bist_fail      (bist_fail[b])
        );
    end

    acc_lane u_lane (
        .clock            (clock),
        .reset_n          (reset_n),
        .test_enable      (1'b0),
        .flush            (1'b0),
        .issue_valid      (issue_valid),
        .issue_clear      (issue_clear),
        .issue_projector  (issue_projector),
        .issue_odd        (issue_item[0]),
        .issue_frame_type (issue_frame_type),
        .issue_pixel      (issue_pixel),
        .sat_level        (SAT_LEVEL),
        .read_a_even      (read_word[0][59:0]),
        .read_a_odd       (read_word[1][59:0]),
        .read_b_even      (read_word[2][59:0]),
        .read_b_odd       (read_word[3][59:0]),
        .write_word       (write_word)
    );

    // Slot phase as the banks keep it
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Read-back check, three edges after the issue
    logic [2:0]  check_valid;
    logic [5:0]  check_item [3];
    logic        check_zero [3];

    always_ff @(posedge clock) begin
        check_valid[0] <= issue_valid & issue_both;
        check_item[0]  <= issue_item;
        check_zero[0]  <= issue_read & ~issue_clear;
        for (int s = 1; s < 3; s++) begin
            check_valid[s] <= check_valid[s - 1];
            check_item[s]  <= check_item[s - 1];
            check_zero[s]  <= check_zero[s - 1];
        end
        if (check_valid[2]) begin
            automatic logic [63:0] want_a = check_zero[2] ? 64'd0 : expected_a[check_item[2]];
            automatic logic [63:0] want_b = check_zero[2] ? 64'd0 : expected_b[check_item[2]];
            automatic logic [63:0] got_a = read_word[check_item[2][0]];
            automatic logic [63:0] got_b = read_word[2 + check_item[2][0]];
            checks++;
            if (got_a !== want_a || got_b !== want_b) begin
                errors++;
                if (errors < 10)
                    $display("item %0d: A %h want %h, B %h want %h", check_item[2], got_a, want_a, got_b, want_b);
            end
        end
    end

    // Stimulus changes 1 ns after the edge and stands for the sequencer's
    // issue registers, so a bank takes it while the phase is its read phase
    task automatic idle();
        issue_valid = 1'b0;
        @(posedge clock);
        #1;
    endtask

    // Issue one item in its slot, with a random gap before it
    task automatic issue(input int item, input logic projector, input logic both, input logic clear,
                         input logic read, input int frame_type, input logic [9:0] pixel);
        while (($urandom_range(0, 3) == 0) || (phase != item[0]))
            idle();
        issue_valid      = 1'b1;
        issue_item       = item[5:0];
        issue_projector  = projector;
        issue_both       = both;
        issue_clear      = clear;
        issue_read       = read;
        issue_frame_type = frame_type[3:0];
        issue_pixel      = pixel;
        @(posedge clock);
        #1;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/rtl-core/units/bank_lane";
        $readmemh({vectors, "/pixels.hex"}, pixels);
        $readmemh({vectors, "/expected_a.hex"}, expected_a);
        $readmemh({vectors, "/expected_b.hex"}, expected_b);
        errors = 0;
        checks = 0;
        issue_valid = 1'b0;
        issue_clear = 1'b0;
        issue_both = 1'b0;
        issue_read = 1'b0;
        issue_projector = 1'b0;
        issue_item = '0;
        issue_frame_type = '0;
        issue_pixel = '0;
        repeat (3) @(posedge clock);
        #1;
        reset_n = 1'b1;
        repeat (3) idle();

        // Sequence of 30 frames, A and B alternating
        for (int frame = 0; frame < FRAMES; frame++) begin
            for (int item = 0; item < ITEMS; item++)
                issue(item, frame[0], 1'b0, 1'b0, frame >= 2, frame / 2, pixels[frame * ITEMS + item]);
            repeat (4) idle();
        end
        repeat (8) idle();

        // Decode-style pass: read both projectors and clear, then read zeros back
        for (int item = 0; item < ITEMS; item++)
            issue(item, 1'b0, 1'b1, 1'b1, 1'b1, 0, 10'd0);
        repeat (8) idle();
        for (int item = 0; item < ITEMS; item++)
            issue(item, 1'b0, 1'b1, 1'b0, 1'b1, 0, 10'd0);
        repeat (8) idle();

        if (errors == 0 && checks == 2 * ITEMS)
            $display("BANK_LANE PASS: %0d words checked", checks);
        else
            $display("BANK_LANE FAIL: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #2ms;
        $display("BANK_LANE FAIL: watchdog");
        $finish;
    end

endmodule
