// Sequencer: takes the pixel FIFO's entries, counts frames and pixels, and
// issues each pixel pair to the banks and accumulation lanes in its bank slot.
// After the 30th good frame of an accepted sequence it runs the decode pass,
// which reads and clears every word in slot order and stops while the result
// buffer lacks room for the pairs already read. Sequence starts are accepted
// or dropped by the rules of the specification, and a restart clears it all.
module frame_seq #(
    parameter int DECODE_LANES = 2,
    parameter int RESULT_THRESHOLD = 18
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        cmd_restart,

    input  logic        entry_valid,
    input  logic [1:0]  entry_kind,
    input  logic [9:0]  entry_d0,
    input  logic [9:0]  entry_d1,
    output logic        entry_ready,
    input  logic        entry_lost_before,
    input  logic        entry_lost_after,
    output logic        restart_hold,
    output logic        flush,

    input  logic        bist_running,
    output logic        sequencer_idle,

    input  logic [9:0]  cfg_min_modulation,
    input  logic [15:0] cfg_agree_tolerance,
    input  logic        cfg_fusion_reject,
    input  logic [9:0]  cfg_sat_level,

    input  logic        windows_full,
    input  logic        pass_ready,
    input  logic [7:0]  free_entries,
    output logic        start_accepted,
    output logic        start_dropped,
    output logic        sequence_bad,
    output logic        pass_start,

    output logic [7:0]  bank_access,
    output logic        bank_read,
    output logic [8:0]  bank_address,

    output logic [1:0]  lane_valid,
    output logic        lane_clear,
    output logic        lane_projector,
    output logic        lane_odd,
    output logic [3:0]  lane_frame_type,
    output logic [9:0]  lane_pixel0,
    output logic [9:0]  lane_pixel1,
    output logic [9:0]  sat_level,

    output logic        decode_valid,
    output logic        decode_odd,
    output logic        decode_pixel_odd,
    output logic [9:0]  min_modulation,
    output logic [15:0] agree_tolerance,
    output logic        fusion_reject,

    output logic        status_sequence_active,
    output logic        status_pass_active,
    output logic [15:0] pass_cycles,
    output logic        event_frame_error,
    output logic        event_sequence_dropped,
    output logic        event_stray_frame,
    output logic        event_window_overflow,
    output logic        event_pixel_overflow
);

    localparam logic [1:0]  KIND_PAIR = 2'd0;
    localparam logic [1:0]  KIND_FRAME_END = 2'd1;
    localparam logic [1:0]  KIND_START = 2'd2;
    localparam logic [10:0] PASS_LAST = 11'(2048 / DECODE_LANES - 1);

    // Cycles from the last decode issue to the edge of its clear write
    localparam logic [2:0]  DRAIN_CYCLES = 3'd4;

    typedef enum logic [1:0] {
        PASS_IDLE,
        PASS_WAIT,
        PASS_RUN,
        PASS_DRAIN
    } pass_state_t;

    logic [3:0]  restart_count;
    logic        clearing;
    logic        phase;

    logic        sequence_active;
    logic        sequence_failed;
    logic [4:0]  frame_index;
    logic [10:0] pair_count;
    logic        frame_long;
    logic        frame_fault;

    pass_state_t pass_state;
    logic [10:0] pass_index;
    logic [2:0]  drain_count;
    logic        pass_issued;
    logic [15:0] pass_counter;

    logic        take_pair;
    logic        take_frame_end;
    logic        take_start;
    logic        lost_before_taken;
    logic        lost_after_taken;
    logic        accumulate;
    logic        pair_slot;
    logic        issue_pair;
    logic        frame_good;
    logic        pass_slot;
    logic        issue_pass;
    logic        pass_last;
    logic [1:0]  pass_bank;

    // Restart: eight cycles of reset for the pixel FIFO and a flush of the core
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            restart_count <= 4'd0;
        else if (cmd_restart)
            restart_count <= 4'd8;
        else if (restart_count != 4'd0)
            restart_count <= restart_count - 4'd1;
    end

    assign restart_hold = (restart_count != 4'd0);
    assign clearing     = cmd_restart | restart_hold;
    assign flush        = clearing;

    // Slot phase, the same in every bank
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Entry handling. A pair that is to be accumulated waits for its slot:
    // banks 0 and 1 take even pairs, and they read in the cycle after the
    // issue register, when the phase has turned.
    assign accumulate = sequence_active & ~sequence_failed & ~pair_count[10];
    assign pair_slot  = (phase != pair_count[0]);

    assign entry_ready = ~clearing & (bist_running | (entry_kind != KIND_PAIR) | ~accumulate | pair_slot);

    assign take_pair      = entry_valid & entry_ready & ~bist_running & (entry_kind == KIND_PAIR);
    assign take_frame_end = entry_valid & entry_ready & ~bist_running & (entry_kind == KIND_FRAME_END);
    assign take_start     = entry_valid & entry_ready & ~bist_running & (entry_kind == KIND_START);
    assign issue_pair     = take_pair & accumulate;

    // Pixel FIFO losses arrive as marks on the entries: lost before an entry
    // belongs to that entry's frame, lost after a frame end or a start to the
    // frame that follows it
    assign lost_before_taken = entry_valid & entry_ready & entry_lost_before;
    assign lost_after_taken  = entry_valid & entry_ready & entry_lost_after;

    assign frame_good = (pair_count == 11'd1024) & ~frame_long & ~frame_fault & ~lost_before_taken;

    // Starts
    assign start_accepted = take_start & ~windows_full & (pass_state == PASS_IDLE);
    assign start_dropped  = take_start & ~windows_full & (pass_state != PASS_IDLE);

    assign sequence_bad = sequence_active & ~sequence_failed
                        & ((take_frame_end & ~frame_good) | (take_start & windows_full));

    // Sequence and frame counting
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sequence_active <= 1'b0;
            sequence_failed <= 1'b0;
            frame_index     <= 5'd0;
            pair_count      <= 11'd0;
            frame_long      <= 1'b0;
            frame_fault     <= 1'b0;
        end else if (clearing) begin
            sequence_active <= 1'b0;
            sequence_failed <= 1'b0;
            frame_index     <= 5'd0;
            pair_count      <= 11'd0;
            frame_long      <= 1'b0;
            frame_fault     <= 1'b0;
        end else if (start_accepted) begin
            sequence_active <= 1'b1;
            sequence_failed <= 1'b0;
            frame_index     <= 5'd0;
            pair_count      <= 11'd0;
            frame_long      <= 1'b0;
            frame_fault     <= lost_after_taken;
        end else if (take_start & windows_full) begin
            sequence_active <= 1'b0;
        end else if (sequence_active) begin
            if (take_frame_end) begin
                if (!frame_good)
                    sequence_failed <= 1'b1;
                if (frame_index == 5'd29)
                    sequence_active <= 1'b0;
                frame_index <= frame_index + 5'd1;
                pair_count  <= 11'd0;
                frame_long  <= 1'b0;
                frame_fault <= lost_after_taken;
            end else begin
                if (take_pair) begin
                    if (pair_count[10])
                        frame_long <= 1'b1;
                    else
                        pair_count <= pair_count + 11'd1;
                end
                if (lost_before_taken | lost_after_taken)
                    frame_fault <= 1'b1;
            end
        end
    end

    // Working copy of the parameters, taken at an accepted start
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            min_modulation  <= 10'd0;
            agree_tolerance <= 16'd0;
            fusion_reject   <= 1'b0;
            sat_level       <= 10'd0;
        end else if (start_accepted) begin
            min_modulation  <= cfg_min_modulation;
            agree_tolerance <= cfg_agree_tolerance;
            fusion_reject   <= cfg_fusion_reject;
            sat_level       <= cfg_sat_level;
        end
    end

    // Decode pass
    assign pass_start = (pass_state == PASS_WAIT) & pass_ready & ~clearing;
    assign pass_slot  = (phase != pass_index[0]);
    assign issue_pass = (pass_state == PASS_RUN) & pass_slot & (free_entries >= 8'(RESULT_THRESHOLD)) & ~clearing;
    assign pass_last  = (pass_index == PASS_LAST);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pass_state   <= PASS_IDLE;
            pass_index   <= 11'd0;
            drain_count  <= 3'd0;
            pass_issued  <= 1'b0;
            pass_counter <= 16'd0;
            pass_cycles  <= 16'd0;
        end else if (clearing) begin
            pass_state   <= PASS_IDLE;
            pass_index   <= 11'd0;
            pass_issued  <= 1'b0;
        end else begin
            case (pass_state)
                PASS_IDLE: begin
                    if (take_frame_end && sequence_active && !sequence_failed && frame_good && frame_index == 5'd29)
                        pass_state <= PASS_WAIT;
                end
                PASS_WAIT: begin
                    if (pass_ready) begin
                        pass_state   <= PASS_RUN;
                        pass_index   <= 11'd0;
                        pass_issued  <= 1'b0;
                        pass_counter <= 16'd0;
                    end
                end
                PASS_RUN: begin
                    if (pass_issued || issue_pass)
                        pass_counter <= (pass_counter == 16'hFFFF) ? pass_counter : pass_counter + 16'd1;
                    if (issue_pass) begin
                        pass_issued <= 1'b1;
                        pass_index  <= pass_index + 11'd1;
                        if (pass_last) begin
                            pass_state  <= PASS_DRAIN;
                            drain_count <= DRAIN_CYCLES;
                            pass_cycles <= (pass_counter > 16'hFFFB) ? 16'hFFFF : pass_counter + 16'd4;
                        end
                    end
                end
                default: begin
                    if (drain_count == 3'd0)
                        pass_state <= PASS_IDLE;
                    else
                        drain_count <= drain_count - 3'd1;
                end
            endcase
        end
    end

    // Banks of one pass issue: with two lanes pair q reads banks 0 and 1 or
    // 2 and 3, with one lane pixels go in the order 0, 2, 1, 3, 4, 6, 5, 7.
    assign pass_bank = (DECODE_LANES == 2) ? {pass_index[0], 1'b0} : {pass_index[0], pass_index[1]};

    // Issue registers, bank_access is {B3, B2, B1, B0, A3, A2, A1, A0}
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_access      <= 8'd0;
            bank_read        <= 1'b0;
            bank_address     <= 9'd0;
            lane_valid       <= 2'b00;
            lane_clear       <= 1'b0;
            lane_projector   <= 1'b0;
            lane_odd         <= 1'b0;
            lane_frame_type  <= 4'd0;
            lane_pixel0      <= 10'd0;
            lane_pixel1      <= 10'd0;
            decode_valid     <= 1'b0;
            decode_odd       <= 1'b0;
            decode_pixel_odd <= 1'b0;
        end else if (issue_pair) begin
            case ({frame_index[0], pair_count[0]})
                2'b00:   bank_access <= 8'b0000_0011;
                2'b01:   bank_access <= 8'b0000_1100;
                2'b10:   bank_access <= 8'b0011_0000;
                default: bank_access <= 8'b1100_0000;
            endcase
            bank_read        <= (frame_index[4:1] != 4'd0);
            bank_address     <= pair_count[9:1];
            lane_valid       <= 2'b11;
            lane_clear       <= 1'b0;
            lane_projector   <= frame_index[0];
            lane_odd         <= pair_count[0];
            lane_frame_type  <= frame_index[4:1];
            lane_pixel0      <= entry_d0;
            lane_pixel1      <= entry_d1;
            decode_valid     <= 1'b0;
        end else if (issue_pass) begin
            if (DECODE_LANES == 2) begin
                bank_access  <= pass_index[0] ? 8'b1100_1100 : 8'b0011_0011;
                bank_address <= pass_index[9:1];
                lane_valid   <= 2'b11;
            end else begin
                bank_access  <= (8'b0001_0001 << pass_bank);
                bank_address <= pass_index[10:2];
                lane_valid   <= pass_bank[0] ? 2'b10 : 2'b01;
            end
            bank_read        <= 1'b1;
            lane_clear       <= 1'b1;
            lane_odd         <= pass_bank[1];
            decode_valid     <= 1'b1;
            decode_odd       <= pass_bank[1];
            decode_pixel_odd <= pass_bank[0];
        end else begin
            bank_access      <= 8'd0;
            lane_valid       <= 2'b00;
            decode_valid     <= 1'b0;
        end
    end

    // A start accepted in this cycle already counts, so that a BIST_START
    // arriving with it is refused rather than run beside the sequence
    assign sequencer_idle         = ~sequence_active & (pass_state == PASS_IDLE) & ~clearing & ~start_accepted;
    assign status_sequence_active = sequence_active;
    assign status_pass_active     = (pass_state != PASS_IDLE);

    // Events
    assign event_frame_error      = take_frame_end & sequence_active & ~frame_good;
    assign event_sequence_dropped = start_dropped;
    assign event_stray_frame      = take_frame_end & ~sequence_active;
    assign event_window_overflow  = take_start & windows_full;
    assign event_pixel_overflow   = lost_before_taken | lost_after_taken;

endmodule
