// Register ring master, the previous and the next chip of the ring
module ring_master (
    input  logic ring_clk,
    input  logic rst_n,
    input  logic ring_out,
    output logic ring_in
);

    localparam int HISTORY = 4096;
    localparam real DRIVE_DELAY = 5.0;

    // Edges after the rise of rst_n: two in the synchronizer, then 32 idle bits
    localparam int GUARD_EDGES = 35;

    int unsigned edge_count;
    int unsigned guard_edge;
    int unsigned last_start;
    realtime stop_time;
    int unsigned error_count;
    logic out_before_edge;
    logic out_history [HISTORY];
    realtime reset_fall_time;
    logic armed;
    logic reset_seen;

    initial begin
        ring_in = 1'b0;
        edge_count = 0;
        guard_edge = 0;
        last_start = 0;
        stop_time = 0.0;
        error_count = 0;
        out_before_edge = 1'b0;
        reset_fall_time = 0.0;
        armed = 1'b0;
        reset_seen = 1'b0;
        for (int i = 0; i < HISTORY; i++)
            out_history[i] = 1'b0;
    end

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL ring: %s (at %0t)", message, $realtime);
        $error("ring: %s", message);
    endtask

    // Frame layout, least significant bit first on the line
    function automatic logic [30:0] frame(input logic [3:0] hop, input logic read,
                                          input logic [6:0] address, input logic [15:0] data);
        logic parity;
        parity = ^{hop, read, address, data};
        return {1'b1, parity, data, address, read, hop, 1'b1};
    endfunction

    function automatic string describe(input logic [30:0] bits);
        return $sformatf("start %0d hop %0d read %0d address 0x%02h data 0x%04h parity %0d stop %0d",
                         bits[0], bits[4:1], bits[5], bits[12:6], bits[28:13], bits[29], bits[30]);
    endfunction

    // Line monitor
    always @(negedge rst_n) begin
        reset_fall_time = $realtime;
        reset_seen = 1'b1;
    end

    always @(posedge rst_n)
        guard_edge = edge_count + GUARD_EDGES;

    always @(negedge ring_clk) begin
        out_before_edge = ring_out;
        if (armed && !rst_n && $realtime - reset_fall_time > 1.0)
            assert (ring_out == 1'b0)
            else fail("ring_out is not idle during rst_n");
    end

    // A bit of 1 inside the guard starts the count of 32 idle bits again. A
    // frame that arrives before the guard has ended is ignored, so nothing
    // may leave on ring_out until the first bit after the guard has passed.
    always @(posedge ring_clk) begin
        edge_count = edge_count + 1;
        out_history[edge_count % HISTORY] = out_before_edge;
        if (rst_n && edge_count < guard_edge && ring_in && edge_count + 33 > guard_edge)
            guard_edge = edge_count + 33;
        if (armed && reset_seen && rst_n && edge_count < guard_edge + 3)
            assert (out_before_edge == 1'b0)
            else fail("ring_out sends a bit before the guard after reset has ended");
    end

    task automatic next_edge();
        @(posedge ring_clk);
        #(DRIVE_DELAY);
    endtask

    // Raw frame, driven from the next edge on, or from the guard after a reset
    task automatic send(input logic [30:0] bits, input logic respect_guard);
        if (respect_guard) begin
            while (rst_n !== 1'b1)
                #(10.0);
        end
        send_from(bits, 0, respect_guard);
    endtask

    task automatic send_from(input logic [30:0] bits, input int unsigned first_edge, input logic respect_guard);
        next_edge();
        while (edge_count + 1 < first_edge || (respect_guard && edge_count + 1 < guard_edge))
            next_edge();
        last_start = edge_count + 1;
        for (int i = 0; i < 31; i++) begin
            ring_in = bits[i];
            next_edge();
        end
        ring_in = 1'b0;
        stop_time = $realtime - DRIVE_DELAY;
    endtask

    // What the next chip receives, starting three edges after the frame's start
    task automatic returned_frame(input int unsigned start_edge, output logic [30:0] bits);
        while (edge_count < start_edge + 33)
            next_edge();
        for (int i = 0; i < 31; i++)
            bits[i] = out_history[(start_edge + 3 + i) % HISTORY];
    endtask

    task automatic out_bits_idle(input int unsigned first_edge, input int unsigned last_edge, output logic idle);
        while (edge_count < last_edge + 1)
            next_edge();
        idle = 1'b1;
        for (int unsigned e = first_edge; e <= last_edge; e++)
            if (out_history[e % HISTORY])
                idle = 1'b0;
    endtask

    task automatic access(input logic [3:0] hop, input logic read, input logic [6:0] address,
                          input logic [15:0] data, input logic flip_parity, input logic stop,
                          output logic [30:0] returned);
        logic [30:0] bits;
        bits = frame(hop, read, address, data);
        bits[29] = bits[29] ^ flip_parity;
        bits[30] = stop;
        send(bits, 1'b1);
        returned_frame(last_start, returned);
    endtask

    // Register access to this chip (hop 0), checked on the returned frame
    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        logic [30:0] returned;
        logic [30:0] expected;
        access(4'd0, 1'b0, address, data, 1'b0, 1'b1, returned);
        expected = frame(4'd15, 1'b0, address, data);
        if (returned !== expected)
            fail($sformatf("write of 0x%02h returned %s, expected %s", address, describe(returned), describe(expected)));
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] data);
        logic [30:0] returned;
        logic [30:0] expected;
        access(4'd0, 1'b1, address, 16'h0000, 1'b0, 1'b1, returned);
        data = returned[28:13];
        expected = frame(4'd15, 1'b1, address, data);
        if (returned !== expected)
            fail($sformatf("read of 0x%02h returned %s, expected %s", address, describe(returned), describe(expected)));
    endtask

endmodule
