// Sensor model: two pixels per pix_clk edge, frames and sequence starts
module pixel_source (
    input  logic       pix_clk,
    output logic [9:0] pix_d0,
    output logic [9:0] pix_d1,
    output logic       pix_fval,
    output logic       pix_lval,
    output logic       pix_sstart
);

    localparam int SCENES = 3;
    localparam int FRAMES = 30;
    localparam int PAIRS = 1024;
    localparam int CASE_WORDS = FRAMES * PAIRS;
    localparam real DRIVE_DELAY = 2.0;

    // Bit 20 marks a word that no file has written
    logic [20:0] pixels [SCENES * CASE_WORDS];

    int unsigned edge_count;
    int unsigned start_edge;
    int unsigned fall_edge;
    int unsigned next_frame_edge;
    realtime fall_time;
    realtime drive_time;
    logic abort;

    // Seeded by the testbench at time 0
    int unsigned random_state;

    initial begin
        pix_d0 = 10'd0;
        pix_d1 = 10'd0;
        pix_fval = 1'b0;
        pix_lval = 1'b0;
        pix_sstart = 1'b0;
        edge_count = 0;
        start_edge = 0;
        fall_edge = 0;
        next_frame_edge = 0;
        fall_time = 0.0;
        drive_time = -1.0;
        abort = 1'b0;
    end

    always @(posedge pix_clk)
        edge_count = edge_count + 1;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic load(input int scene, input string path, output logic loaded);
        int file;
        int base;
        base = scene * CASE_WORDS;
        for (int i = 0; i < CASE_WORDS; i++)
            pixels[base + i] = 21'h100000;
        file = $fopen(path, "r");
        loaded = file != 0;
        if (file == 0)
            return;
        $fclose(file);
        $readmemh(path, pixels, base, base + CASE_WORDS - 1);
        for (int i = 0; i < CASE_WORDS; i++)
            if (pixels[base + i][20])
                loaded = 1'b0;
    endtask

    // Values set after cycle() are taken at the next rising edge
    task automatic cycle();
        @(posedge pix_clk);
        #(DRIVE_DELAY);
        drive_time = $realtime;
    endtask

    task automatic wait_edge(input int unsigned edge_index);
        if ($realtime != drive_time)
            cycle();
        while (edge_count + 1 < edge_index)
            cycle();
    endtask

    task automatic blank_cycle();
        pix_lval = 1'b0;
        {pix_d1, pix_d0} = 20'(random_next());
        cycle();
    endtask

    task automatic sequence_start(input int unsigned edge_index, input int hold);
        wait_edge(edge_index);
        if (abort)
            return;
        start_edge = edge_count + 1;
        pix_sstart = 1'b1;
        repeat (hold)
            cycle();
        pix_sstart = 1'b0;
        next_frame_edge = start_edge + hold + 1;
    endtask

    // Starts two edges apart, each closing the sequence before it
    task automatic quick_starts(input int unsigned edge_index, input int count);
        wait_edge(edge_index);
        for (int i = 0; i < count && !abort; i++) begin
            pix_sstart = 1'b1;
            cycle();
            pix_sstart = 1'b0;
            cycle();
        end
        start_edge = edge_count - 1;
        next_frame_edge = edge_count + 1;
    endtask

    // scene0_alt decodes the frames of scene0
    function automatic int scene_of(input int case_index);
        return case_index >= SCENES ? 0 : case_index;
    endfunction

    // A frame of the given length; glitch_pair drops pix_lval for one cycle
    // before that pair, line_pairs splits the frame into lines, and
    // start_pair raises pix_sstart inside the frame, where it must be ignored
    task automatic send_frame(input int case_index, input int frame_index, input int pairs,
                              input int glitch_pair, input int line_pairs, input int start_pair);
        wait_edge(next_frame_edge);
        if (abort)
            return;

        pix_fval = 1'b1;
        blank_cycle();
        for (int p = 0; p < pairs && !abort; p++) begin
            if (p == glitch_pair || (line_pairs > 0 && p > 0 && p % line_pairs == 0))
                blank_cycle();
            pix_sstart = p == start_pair;
            pix_lval = 1'b1;
            if (p < PAIRS)
                {pix_d1, pix_d0} = pixels[scene_of(case_index) * CASE_WORDS + frame_index * PAIRS + p][19:0];
            else
                {pix_d1, pix_d0} = 20'(random_next());
            cycle();
            pix_sstart = 1'b0;
        end
        if (!abort)
            blank_cycle();

        pix_fval = 1'b0;
        pix_lval = 1'b0;
        {pix_d1, pix_d0} = 20'd0;
        fall_edge = edge_count + 1;
        fall_time = $realtime;
        next_frame_edge = fall_edge + 16;
    endtask

    task automatic send_frames(input int case_index, input int first, input int count);
        for (int j = first; j < first + count && !abort; j++)
            send_frame(case_index, j, PAIRS, -1, 0, -1);
    endtask

    task automatic stop();
        abort = 1'b1;
        pix_fval = 1'b0;
        pix_lval = 1'b0;
        pix_sstart = 1'b0;
        {pix_d1, pix_d0} = 20'd0;
    endtask

endmodule
