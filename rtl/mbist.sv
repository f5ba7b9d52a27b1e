// Memory BIST: a March C- test on all eight banks at once through each
// macro's BIST port, one operation a cycle. The banks make the data pattern
// from one bit and compare their own read data, so only a few control wires
// run to them. A_BIST_EN rises and falls only with every enable low for a
// cycle on each side, and the run waits for the last compare before it ends.
module mbist (
    input  logic       clock,
    input  logic       reset_n,
    input  logic       cmd_bist_start,
    input  logic       cmd_bist_abort,
    input  logic       cmd_restart,
    input  logic       sequencer_idle,
    input  logic [7:0] bank_fail,

    output logic       bist_select,
    output logic       bist_enable,
    output logic       bist_write,
    output logic       bist_read,
    output logic [8:0] bist_address,
    output logic       bist_data,
    output logic       bist_clear,

    output logic       status_bist_running,
    output logic       status_bist_done,
    output logic       status_bist_pass,
    output logic       status_bist_aborted,
    output logic       event_bist_refused
);

    // Cycles for the functional pipeline to drain before BIST_EN rises, and
    // for the last compare in the banks after BIST_EN falls
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;
    localparam logic [3:0] CLOSE_CYCLES = 4'd6;
    localparam logic [3:0] FINISH_CYCLES = 4'd1;

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_DRAIN,
        BIST_SELECT,
        BIST_RUN,
        BIST_FINISH,
        BIST_CLOSE
    } bist_state_t;

    bist_state_t state;
    logic [3:0]  wait_count;
    logic [2:0]  element;
    logic        second;
    logic        aborting;

    logic        start;
    logic        abort;
    logic        two_operations;
    logic        downward;
    logic        last_address;
    logic        operation_write;

    assign start = cmd_bist_start & (state == BIST_IDLE) & (sequencer_idle | cmd_restart);
    assign abort = (cmd_bist_abort | cmd_restart) & (state != BIST_IDLE);

    assign event_bist_refused = cmd_bist_start & (state == BIST_IDLE) & ~sequencer_idle & ~cmd_restart;
    assign bist_clear         = start;

    // March C-: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
    assign two_operations  = (element != 3'd0) && (element != 3'd5);
    assign downward        = (element == 3'd3) || (element == 3'd4);
    assign last_address    = downward ? (bist_address == 9'd0) : (bist_address == 9'd511);
    assign operation_write = (element == 3'd0) || second;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state        <= BIST_IDLE;
            wait_count   <= 4'd0;
            element      <= 3'd0;
            second       <= 1'b0;
            bist_address <= 9'd0;
            aborting     <= 1'b0;
        end else begin
            case (state)
                BIST_IDLE: begin
                    if (start) begin
                        state      <= BIST_DRAIN;
                        wait_count <= DRAIN_CYCLES;
                        aborting   <= 1'b0;
                    end
                end
                BIST_DRAIN: begin
                    if (abort) begin
                        state      <= BIST_CLOSE;
                        wait_count <= CLOSE_CYCLES;
                        aborting   <= 1'b1;
                    end else if (wait_count == 4'd0) begin
                        state        <= BIST_SELECT;
                        element      <= 3'd0;
                        second       <= 1'b0;
                        bist_address <= 9'd0;
                    end else begin
                        wait_count <= wait_count - 4'd1;
                    end
                end
                BIST_SELECT: begin
                    if (abort) begin
                        state      <= BIST_FINISH;
                        wait_count <= FINISH_CYCLES;
                        aborting   <= 1'b1;
                    end else begin
                        state <= BIST_RUN;
                    end
                end
                BIST_RUN: begin
                    if (abort) begin
                        state      <= BIST_FINISH;
                        wait_count <= FINISH_CYCLES;
                        aborting   <= 1'b1;
                    end else if (two_operations && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!last_address) begin
                            bist_address <= downward ? bist_address - 9'd1 : bist_address + 9'd1;
                        end else if (element == 3'd5) begin
                            state      <= BIST_FINISH;
                            wait_count <= FINISH_CYCLES;
                        end else begin
                            element      <= element + 3'd1;
                            bist_address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
                        end
                    end
                end
                BIST_FINISH: begin
                    if (wait_count == 4'd0) begin
                        state      <= BIST_CLOSE;
                        wait_count <= CLOSE_CYCLES;
                    end else begin
                        wait_count <= wait_count - 4'd1;
                    end
                end
                default: begin
                    if (wait_count == 4'd0)
                        state <= BIST_IDLE;
                    else
                        wait_count <= wait_count - 4'd1;
                end
            endcase
        end
    end

    // Operation of the current cycle
    assign bist_select = (state == BIST_SELECT) || (state == BIST_RUN) || (state == BIST_FINISH);
    assign bist_enable = (state == BIST_RUN);
    assign bist_write  = (state == BIST_RUN) & operation_write;
    assign bist_read   = (state == BIST_RUN) & ~operation_write;

    always_comb begin
        case (element)
            3'd1, 3'd3: bist_data = second;
            3'd2, 3'd4: bist_data = ~second;
            default:    bist_data = 1'b0;
        endcase
    end

    // Outcome
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_bist_done    <= 1'b0;
            status_bist_pass    <= 1'b0;
            status_bist_aborted <= 1'b0;
        end else if (start) begin
            status_bist_done    <= 1'b0;
            status_bist_pass    <= 1'b0;
            status_bist_aborted <= 1'b0;
        end else if (state == BIST_CLOSE && wait_count == 4'd0) begin
            status_bist_done    <= 1'b1;
            status_bist_pass    <= ~aborting & (bank_fail == 8'd0);
            status_bist_aborted <= aborting;
        end
    end

    assign status_bist_running = (state != BIST_IDLE);

endmodule
