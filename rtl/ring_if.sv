// Register ring interface. Every frame passes through three registers, from
// ring_in to ring_out, and leaves with its hop count decremented. A frame
// with hop 0 is for this chip: a read puts the register's value into the
// data field as it passes, a write goes to the register file after a good
// parity and stop bit. The outgoing parity bit is corrected only for the
// bits changed here. After reset the line is ignored, and ring_out held 0,
// until 32 idle bits have been received.
module ring_if (
    input  logic        ring_clock,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    output logic        ring_out,
    output logic [6:0]  register_address,
    output logic        register_write,
    output logic [15:0] register_write_data,
    input  logic [15:0] register_read_data
);

    // Bit positions in a frame
    localparam logic [4:0] POSITION_START = 5'd0;
    localparam logic [4:0] POSITION_HOP_FIRST = 5'd1;
    localparam logic [4:0] POSITION_HOP_LAST = 5'd4;
    localparam logic [4:0] POSITION_READ = 5'd5;
    localparam logic [4:0] POSITION_ADDRESS_FIRST = 5'd6;
    localparam logic [4:0] POSITION_ADDRESS_LAST = 5'd12;
    localparam logic [4:0] POSITION_DATA_FIRST = 5'd13;
    localparam logic [4:0] POSITION_DATA_LAST = 5'd28;
    localparam logic [4:0] POSITION_PARITY = 5'd29;
    localparam logic [4:0] POSITION_STOP = 5'd30;

    localparam logic [5:0] IDLE_BITS = 6'd32;

    // Idle guard after reset
    logic [5:0] idle_count;
    logic       listening;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            idle_count <= '0;
            listening <= 1'b0;
        end else begin
            if (ring_in)
                idle_count <= '0;
            else if (idle_count != IDLE_BITS)
                idle_count <= idle_count + 1'b1;

            if (!ring_in && idle_count == IDLE_BITS - 1'b1)
                listening <= 1'b1;
        end
    end

    // First register and the frame position of its bit
    logic       line_in;
    logic       receiving;
    logic [4:0] position;
    logic       start_bit;
    logic       in_frame;
    logic [4:0] line_position;

    assign start_bit = listening & !receiving & line_in;
    assign in_frame = receiving | start_bit;
    assign line_position = receiving ? position : POSITION_START;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            line_in <= 1'b0;
            receiving <= 1'b0;
            position <= POSITION_START;
        end else begin
            line_in <= ring_in;

            if (in_frame) begin
                receiving <= (line_position != POSITION_STOP);
                position <= line_position + 1'b1;
            end
        end
    end

    // Received fields
    logic [3:0]  hop;
    logic        read_flag;
    logic        parity_sum;
    logic        frame_good;
    logic        line_hop;
    logic        line_address;
    logic        line_data;

    assign line_hop = in_frame & (line_position >= POSITION_HOP_FIRST) & (line_position <= POSITION_HOP_LAST);
    assign line_address = in_frame & (line_position >= POSITION_ADDRESS_FIRST) & (line_position <= POSITION_ADDRESS_LAST);
    assign line_data = in_frame & (line_position >= POSITION_DATA_FIRST) & (line_position <= POSITION_DATA_LAST);
    assign frame_good = (line_position == POSITION_STOP) & line_in & !parity_sum;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            hop <= '0;
            read_flag <= 1'b0;
            register_address <= '0;
            register_write_data <= '0;
            parity_sum <= 1'b0;
            register_write <= 1'b0;
        end else begin
            if (line_hop)
                hop <= {line_in, hop[3:1]};

            if (in_frame && line_position == POSITION_READ)
                read_flag <= line_in;

            if (line_address)
                register_address <= {line_in, register_address[6:1]};

            if (line_data)
                register_write_data <= {line_in, register_write_data[15:1]};

            // Even parity over hop, read, address, data and the parity bit itself
            if (start_bit)
                parity_sum <= 1'b0;
            else if (in_frame && line_position <= POSITION_PARITY)
                parity_sum <= parity_sum ^ line_in;

            register_write <= in_frame & frame_good & (hop == 4'd0) & !read_flag;
        end
    end

    // Second register
    logic       line_middle;
    logic       middle_in_frame;
    logic [4:0] middle_position;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            line_middle <= 1'b0;
            middle_in_frame <= 1'b0;
            middle_position <= POSITION_START;
        end else begin
            line_middle <= in_frame & line_in;
            middle_in_frame <= in_frame;
            middle_position <= line_position;
        end
    end

    // Read data, taken once the address is complete
    logic [15:0] read_shift;
    logic        insert_data;
    logic        middle_hop;
    logic        middle_data;

    assign middle_hop = (middle_position >= POSITION_HOP_FIRST) & (middle_position <= POSITION_HOP_LAST);
    assign middle_data = (middle_position >= POSITION_DATA_FIRST) & (middle_position <= POSITION_DATA_LAST);
    assign insert_data = (hop == 4'd0) & read_flag & middle_data;

    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n)
            read_shift <= '0;
        else if (in_frame && line_position == POSITION_DATA_FIRST)
            read_shift <= register_read_data;
        else if (middle_in_frame && middle_data)
            read_shift <= {1'b0, read_shift[15:1]};
    end

    // Outgoing bit
    logic borrow;
    logic parity_change;
    logic out_bit;

    always_comb begin
        if (middle_hop)
            out_bit = line_middle ^ borrow;
        else if (insert_data)
            out_bit = read_shift[0];
        else if (middle_position == POSITION_PARITY)
            out_bit = line_middle ^ parity_change;
        else
            out_bit = line_middle;
    end

    // Borrow of the hop decrement, bits changed so far, and the third register
    always_ff @(posedge ring_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            borrow <= 1'b1;
            parity_change <= 1'b0;
            ring_out <= 1'b0;
        end else begin
            if (middle_in_frame && middle_position == POSITION_START)
                borrow <= 1'b1;
            else if (middle_in_frame && middle_hop)
                borrow <= borrow & !line_middle;

            if (middle_in_frame && middle_position == POSITION_START)
                parity_change <= 1'b0;
            else if (middle_in_frame)
                parity_change <= parity_change ^ line_middle ^ out_bit;

            ring_out <= middle_in_frame & out_bit;
        end
    end

endmodule
