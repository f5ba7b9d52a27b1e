// Register file of the ring. Writes land in ring-side registers and cross to
// a core-side shadow through a request and acknowledge toggle. The ring side
// refuses a write while the one before is crossing and flags RING_OVERRUN.
// Errors and counters are kept on the core side from one-cycle event pulses,
// and a second toggle loop copies a snapshot of status, errors and counters
// back to the ring side continuously.
module regs #(
    parameter int DECODE_LANES = 2,
    parameter int RESULT_DEPTH = 160
) (
    input  logic        core_clock,
    input  logic        core_rst_n,
    input  logic        ring_clock,
    input  logic        ring_rst_n,

    // Ring side
    input  logic [6:0]  register_address,
    input  logic        register_write,
    input  logic [15:0] register_write_data,
    output logic [15:0] register_read_data,

    // Configuration and commands
    output logic [9:0]  cfg_min_modulation,
    output logic [15:0] cfg_agree_tolerance,
    output logic        cfg_fusion_reject,
    output logic [9:0]  cfg_sat_level,
    output logic        cmd_restart,
    output logic        cmd_bist_start,
    output logic        cmd_bist_abort,

    // Status levels
    input  logic        status_sequence_active,
    input  logic        status_pass_active,
    input  logic        status_bist_running,
    input  logic        status_bist_done,
    input  logic        status_bist_pass,
    input  logic        status_bist_aborted,
    input  logic        status_windows_owed,
    input  logic [7:0]  bist_fail,
    input  logic [15:0] pass_cycles,
    input  logic [7:0]  result_peak,

    // Events
    input  logic        event_frame_error,
    input  logic        event_sequence_dropped,
    input  logic        event_stray_frame,
    input  logic        event_bist_refused,
    input  logic        event_window_overflow,
    input  logic        event_pixel_overflow,
    input  logic        event_window_done
);

    localparam logic [6:0] ADDRESS_CHIP_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_MIN_MODULATION = 7'h02;
    localparam logic [6:0] ADDRESS_AGREE_TOLERANCE = 7'h03;
    localparam logic [6:0] ADDRESS_SAT_LEVEL = 7'h04;
    localparam logic [6:0] ADDRESS_CONFIG = 7'h05;
    localparam logic [6:0] ADDRESS_FUSION = 7'h06;
    localparam logic [6:0] ADDRESS_STATUS = 7'h08;
    localparam logic [6:0] ADDRESS_ERRORS = 7'h09;
    localparam logic [6:0] ADDRESS_FRAME_ERROR_COUNT = 7'h0A;
    localparam logic [6:0] ADDRESS_DROP_COUNT = 7'h0B;
    localparam logic [6:0] ADDRESS_WINDOW_COUNT = 7'h0C;
    localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h0D;
    localparam logic [6:0] ADDRESS_PASS_CYCLES = 7'h0E;
    localparam logic [6:0] ADDRESS_RESULT_PEAK = 7'h0F;

    localparam logic [15:0] CHIP_ID = 16'h51D2;
    localparam logic [15:0] CONFIG = {12'(RESULT_DEPTH), 4'(DECODE_LANES)};

    localparam logic [9:0] RESET_MIN_MODULATION = 10'd16;
    localparam logic [15:0] RESET_AGREE_TOLERANCE = 16'd64;
    localparam logic [9:0] RESET_SAT_LEVEL = 10'd1020;

    localparam int COMMAND_RESTART = 0;
    localparam int COMMAND_BIST_START = 1;
    localparam int COMMAND_BIST_ABORT = 2;
    localparam int COMMAND_CLEAR_ERRORS = 3;

    // Status, errors and counters as copied to the ring side
    typedef struct packed {
        logic [6:0]  status;
        logic [5:0]  errors;
        logic [15:0] frame_error_count;
        logic [15:0] drop_count;
        logic [15:0] window_count;
        logic [7:0]  bist_fail;
        logic [15:0] pass_cycles;
        logic [7:0]  result_peak;
    } status_word_t;

    // Ring-side registers
    logic        write_request;
    logic        write_acknowledge;
    logic        write_acknowledge_seen;
    logic        write_busy;
    logic        writable;
    logic        write_accepted;
    logic [9:0]  min_modulation;
    logic [15:0] agree_tolerance;
    logic [9:0]  sat_level;
    logic        fusion_reject;
    logic [3:0]  command;
    logic        ring_overrun;

    synchronizer u_write_acknowledge_sync (
        .clock    (ring_clock),
        .reset_n  (ring_rst_n),
        .data_in  (write_acknowledge),
        .data_out (write_acknowledge_seen)
    );

    assign write_busy = (write_request != write_acknowledge_seen);
    assign writable = ((register_address >= ADDRESS_CONTROL) & (register_address <= ADDRESS_SAT_LEVEL))
                    | (register_address == ADDRESS_FUSION);
    assign write_accepted = register_write & writable & !write_busy;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            write_request <= 1'b0;
            min_modulation <= RESET_MIN_MODULATION;
            agree_tolerance <= RESET_AGREE_TOLERANCE;
            sat_level <= RESET_SAT_LEVEL;
            fusion_reject <= 1'b0;
            command <= '0;
            ring_overrun <= 1'b0;
        end else begin
            if (write_accepted) begin
                write_request <= !write_request;
                command <= (register_address == ADDRESS_CONTROL) ? register_write_data[3:0] : 4'd0;
            end

            if (write_accepted && register_address == ADDRESS_MIN_MODULATION)
                min_modulation <= register_write_data[9:0];

            if (write_accepted && register_address == ADDRESS_AGREE_TOLERANCE)
                agree_tolerance <= register_write_data;

            if (write_accepted && register_address == ADDRESS_SAT_LEVEL)
                sat_level <= register_write_data[9:0];

            if (write_accepted && register_address == ADDRESS_FUSION)
                fusion_reject <= register_write_data[0];

            if (register_write && writable && write_busy)
                ring_overrun <= 1'b1;
            else if (write_accepted && register_address == ADDRESS_CONTROL && register_write_data[COMMAND_CLEAR_ERRORS])
                ring_overrun <= 1'b0;
        end
    end

    // Write arrival in the core
    logic write_request_seen;
    logic write_arrived;
    logic clear_errors;

    synchronizer u_write_request_sync (
        .clock    (core_clock),
        .reset_n  (core_rst_n),
        .data_in  (write_request),
        .data_out (write_request_seen)
    );

    assign write_arrived = (write_request_seen != write_acknowledge);

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_acknowledge <= 1'b0;
            cfg_min_modulation <= RESET_MIN_MODULATION;
            cfg_agree_tolerance <= RESET_AGREE_TOLERANCE;
            cfg_sat_level <= RESET_SAT_LEVEL;
            cfg_fusion_reject <= 1'b0;
            cmd_restart <= 1'b0;
            cmd_bist_start <= 1'b0;
            cmd_bist_abort <= 1'b0;
            clear_errors <= 1'b0;
        end else begin
            if (write_arrived) begin
                write_acknowledge <= write_request_seen;
                cfg_min_modulation <= min_modulation;
                cfg_agree_tolerance <= agree_tolerance;
                cfg_sat_level <= sat_level;
                cfg_fusion_reject <= fusion_reject;
            end

            cmd_restart <= write_arrived & command[COMMAND_RESTART];
            cmd_bist_start <= write_arrived & command[COMMAND_BIST_START];
            cmd_bist_abort <= write_arrived & command[COMMAND_BIST_ABORT];
            clear_errors <= write_arrived & command[COMMAND_CLEAR_ERRORS];
        end
    end

    // Sticky errors and counters in the core. An event in the cycle of a
    // clear is kept, since it happened after the command.
    logic [5:0]  errors;
    logic [5:0]  error_events;
    logic [15:0] frame_error_count;
    logic [15:0] drop_count;
    logic [15:0] window_count;

    assign error_events = {event_pixel_overflow,
                           event_window_overflow,
                           event_bist_refused,
                           event_stray_frame,
                           event_sequence_dropped,
                           event_frame_error};

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            errors <= '0;
            frame_error_count <= '0;
            drop_count <= '0;
            window_count <= '0;
        end else begin
            errors <= (clear_errors ? 6'd0 : errors) | error_events;

            if (clear_errors)
                frame_error_count <= {15'd0, event_frame_error};
            else if (event_frame_error && frame_error_count != 16'hFFFF)
                frame_error_count <= frame_error_count + 1'b1;

            if (clear_errors)
                drop_count <= {15'd0, event_sequence_dropped};
            else if (event_sequence_dropped && drop_count != 16'hFFFF)
                drop_count <= drop_count + 1'b1;

            if (event_window_done)
                window_count <= window_count + 1'b1;
        end
    end

    // Status snapshot, taken again each time the ring side has copied it
    status_word_t status_live;
    status_word_t status_snapshot;
    logic         status_request;
    logic         status_acknowledge;
    logic         status_acknowledge_seen;

    assign status_live.status = {status_windows_owed,
                                 status_bist_aborted,
                                 status_bist_pass,
                                 status_bist_done,
                                 status_bist_running,
                                 status_pass_active,
                                 status_sequence_active};
    assign status_live.errors = errors;
    assign status_live.frame_error_count = frame_error_count;
    assign status_live.drop_count = drop_count;
    assign status_live.window_count = window_count;
    assign status_live.bist_fail = bist_fail;
    assign status_live.pass_cycles = pass_cycles;
    assign status_live.result_peak = result_peak;

    synchronizer u_status_acknowledge_sync (
        .clock    (core_clock),
        .reset_n  (core_rst_n),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_seen)
    );

    always_ff @(posedge core_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_request <= 1'b0;
            status_snapshot <= '0;
        end else if (status_request == status_acknowledge_seen) begin
            status_request <= !status_request;
            status_snapshot <= status_live;
        end
    end

    // Status copy on the ring side
    status_word_t status_copy;
    logic         status_request_seen;

    synchronizer u_status_request_sync (
        .clock    (ring_clock),
        .reset_n  (ring_rst_n),
        .data_in  (status_request),
        .data_out (status_request_seen)
    );

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge <= 1'b0;
            status_copy <= '0;
        end else if (status_request_seen != status_acknowledge) begin
            status_acknowledge <= status_request_seen;
            status_copy <= status_snapshot;
        end
    end

    // Chip identity from tie cells
    logic [15:0] chip_id_value;

    chip_id #(
        .VALUE (CHIP_ID)
    ) u_chip_id (
        .value (chip_id_value)
    );

    // Read multiplexer
    always_comb begin
        case (register_address)
            ADDRESS_CHIP_ID:           register_read_data = chip_id_value;
            ADDRESS_MIN_MODULATION:    register_read_data = {6'd0, min_modulation};
            ADDRESS_AGREE_TOLERANCE:   register_read_data = agree_tolerance;
            ADDRESS_SAT_LEVEL:         register_read_data = {6'd0, sat_level};
            ADDRESS_CONFIG:            register_read_data = CONFIG;
            ADDRESS_FUSION:            register_read_data = {15'd0, fusion_reject};
            ADDRESS_STATUS:            register_read_data = {9'd0, status_copy.status};
            ADDRESS_ERRORS:            register_read_data = {9'd0, status_copy.errors[5], ring_overrun, status_copy.errors[4:0]};
            ADDRESS_FRAME_ERROR_COUNT: register_read_data = status_copy.frame_error_count;
            ADDRESS_DROP_COUNT:        register_read_data = status_copy.drop_count;
            ADDRESS_WINDOW_COUNT:      register_read_data = status_copy.window_count;
            ADDRESS_BIST_FAIL:         register_read_data = {8'd0, status_copy.bist_fail};
            ADDRESS_PASS_CYCLES:       register_read_data = status_copy.pass_cycles;
            ADDRESS_RESULT_PEAK:       register_read_data = {8'd0, status_copy.result_peak};
            default:                   register_read_data = 16'd0;
        endcase
    end

endmodule
