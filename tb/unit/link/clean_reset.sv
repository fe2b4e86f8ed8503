// Clean link resets testbench

`timescale 1ps/1ps

module clean_reset;
    localparam int PIXEL_PS = 13468;
    localparam int SCLK_PS = PIXEL_PS / 2;

    int right_offset = 1000;
    int order = 0;
    int gap = 40;
    int right_slip = 0;
    int seed = 1;
    string words_path = "words.txt";

    logic clk_pixel = 1'b0, clk_sclk = 1'b0, clk_right = 1'b0;
    logic reset_pixel = 1'b1, reset_left = 1'b1, reset_right = 1'b1;
    logic sclk_phase = 1'b0;

    initial begin
        void'($value$plusargs("right_offset=%d", right_offset));
        void'($value$plusargs("order=%d", order));
        void'($value$plusargs("gap=%d", gap));
        void'($value$plusargs("right_slip=%d", right_slip));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("words=%s", words_path));
    end

    // Run the pixel clock and the left SCLK from one source
    // The left SCLK rises on every pixel edge, and sclk_phase marks the edge
    // in the middle of the pixel clock, as the aligner leaves them. Both stop
    // while left_stopped is set and start again left_shift later.
    logic left_stopped = 1'b0;
    int   left_shift = 0;

    initial forever begin
        if (left_stopped) begin
            wait (!left_stopped);
            #(left_shift);
        end
        clk_pixel = 1'b1;
        clk_sclk = 1'b1;
        #1 sclk_phase = 1'b1;
        #(SCLK_PS / 2 - 1) clk_sclk = 1'b0;
        #(SCLK_PS / 2) clk_pixel = 1'b0;
        clk_sclk = 1'b1;
        #1 sclk_phase = 1'b0;
        #(SCLK_PS / 2 - 1) clk_sclk = 1'b0;
        #(SCLK_PS / 2);
    end

    // Run the right SCLK at its own phase
    initial begin
        #(right_offset % SCLK_PS);
        forever begin
            clk_right = 1'b1;
            #(SCLK_PS / 2) clk_right = 1'b0;
            #(SCLK_PS / 2);
        end
    end

    // Stand in for the raster, which the pixel reset restarts 27 clocks
    // before a line start
    logic [11:0] position;
    logic [10:0] line;
    logic        line_start, active, field;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            position <= 12'd2173;
            line <= 11'd1125;
        end else if (position == 12'd2199) begin
            position <= '0;
            line <= line == 11'd1125 ? 11'd1 : line + 11'd1;
        end else begin
            position <= position + 12'd1;
        end
    end

    assign line_start = position == 12'd0;
    assign active = position >= 12'd280;
    assign field = line >= 11'd564;

    logic [9:0] sample_y, sample_c;
    assign sample_y = position[9:0];
    assign sample_c = 10'(position + 12'd5);

    logic [4:0][3:0] program_bits, clean_bits;
    logic            clean_underflow;

    link_tx #(.FIXED_PHASE(1'b1)) program_tx (
        .clk_pixel, .reset_pixel, .rate(1'b1),
        .y(sample_y), .cb(sample_c), .cr(sample_c), .key(line[9:0]),
        .active, .line_start, .field, .line,
        .clk_sclk, .reset_sclk(reset_left), .sclk_phase,
        .tx_bits(program_bits), .tx_underflow()
    );

    link_tx #(.FIXED_PHASE(1'b0)) clean_tx (
        .clk_pixel, .reset_pixel, .rate(1'b1),
        .y(sample_y), .cb(sample_c), .cr(sample_c), .key(line[9:0]),
        .active, .line_start, .field, .line,
        .clk_sclk(clk_right), .reset_sclk(reset_right), .sclk_phase(1'b0),
        .tx_bits(clean_bits), .tx_underflow(clean_underflow)
    );

    // Rebuild the words of both links with the time of their first half
    int              words_file;
    logic [4:0][3:0] program_first, clean_first;
    longint          program_time, clean_time;
    logic            program_have = 1'b0, clean_have = 1'b0;

    function automatic logic [31:0] join_word(logic [4:0][3:0] first, logic [4:0][3:0] second);
        logic [31:0] word;
        for (int p = 0; p < 4; p++) begin
            word[8 * p +: 4] = first[p];
            word[8 * p + 4 +: 4] = second[p];
        end
        return word;
    endfunction

    always @(posedge clk_sclk) begin
        #2;
        if (program_bits[4] == 4'b1111) begin
            program_first = program_bits;
            program_time = longint'($realtime) - 2;
            program_have = 1'b1;
        end else if (program_have && program_bits[4] == 4'b0000) begin
            $fdisplay(words_file, "P %0d %08x", program_time, join_word(program_first, program_bits));
            program_have = 1'b0;
        end
    end

    always @(posedge clk_right) begin
        #2;
        if (clean_bits[4] == 4'b1111) begin
            clean_first = clean_bits;
            clean_time = longint'($realtime) - 2;
            clean_have = 1'b1;
        end else if (clean_have && clean_bits[4] == 4'b0000) begin
            $fdisplay(words_file, "C %0d %08x", clean_time, join_word(clean_first, clean_bits));
            clean_have = 1'b0;
        end
        if (clean_underflow) $fdisplay(words_file, "U %0d", longint'($realtime));
    end

    // Count the pixel clocks that sample the reset
    int reset_clocks = 0;
    always @(posedge clk_pixel) if (reset_pixel) reset_clocks++;

    task automatic pixel_reset_at(int at_position, int clocks);
        wait (position == 12'(at_position));
        @(posedge clk_pixel);
        #(500 + $urandom % (PIXEL_PS - 1000));
        reset_clocks = 0;
        $fdisplay(words_file, "E pixel %0d %0d", longint'($realtime), at_position);
        reset_pixel = 1'b1;
        repeat (clocks) @(posedge clk_pixel);
        #1 reset_pixel = 1'b0;
        $fdisplay(words_file, "R %0d %0d", longint'($realtime), reset_clocks);
        $display("clean_reset: pixel reset at line position %0d for %0d clocks", at_position, reset_clocks);
    endtask

    task automatic run_lines(int lines);
        repeat (lines * 2200) @(posedge clk_pixel);
    endtask

    initial begin
        void'($urandom(seed));
        words_file = $fopen(words_path, "w");
        if (words_file == 0) $fatal(1, "clean_reset: cannot write %s", words_path);

        // Power up, the pixel reset ending with, before (order 1) or after (order 2) the right SCLK reset
        repeat (20) @(posedge clk_pixel);
        #1 reset_left = 1'b0;
        if (order != 2) begin
            @(posedge clk_pixel);
            #1 reset_pixel = 1'b0;
        end
        if (order != 0) repeat (gap) @(posedge clk_pixel);
        if (order == 0) @(posedge clk_pixel);
        @(posedge clk_right);
        repeat (right_slip) @(posedge clk_right);
        #1 reset_right = 1'b0;
        $fdisplay(words_file, "E power %0d %0d", longint'($realtime), order);
        if (order == 2) begin
            repeat (gap) @(posedge clk_pixel);
            #1 reset_pixel = 1'b0;
        end
        $display("clean_reset: power-up order %0d, gap %0d, right SCLK %0d ps after the pixel clock",
                 order, gap, right_offset);
        run_lines(3);

        // Reset the pixel domain at points of a line
        pixel_reset_at(0, 4);
        run_lines(2);
        pixel_reset_at(2, 5);
        run_lines(2);
        pixel_reset_at(13, 1);
        run_lines(2);
        pixel_reset_at(26, 4);
        run_lines(2);
        pixel_reset_at(40, 5);
        run_lines(2);
        pixel_reset_at(700, 40);
        run_lines(2);
        pixel_reset_at(2150, 4);
        run_lines(2);

        // Reset the right SCLK domain alone
        @(posedge clk_pixel);
        #(3000 + $urandom % 5000);
        $fdisplay(words_file, "E right %0d 0", longint'($realtime));
        reset_right = 1'b1;
        repeat (3 + $urandom % 3) @(posedge clk_right);
        #1 reset_right = 1'b0;
        $display("clean_reset: right SCLK reset alone");
        run_lines(3);

        pixel_reset_at(1200, 5);
        run_lines(2);

        // Lose the left PLL lock: both left resets, clocks stopped, back at another phase
        wait (position == 12'd900);
        #2000;
        $fdisplay(words_file, "E left %0d 0", longint'($realtime));
        reset_pixel = 1'b1;
        reset_left = 1'b1;
        #3000;
        left_stopped = 1'b1;
        left_shift = 1000 + $urandom % PIXEL_PS;
        #700000;
        left_stopped = 1'b0;
        repeat (30) @(posedge clk_pixel);
        #1 reset_left = 1'b0;
        repeat (3) @(posedge clk_pixel);
        #1 reset_pixel = 1'b0;
        $display("clean_reset: left clocks stopped and back %0d ps later", left_shift);
        run_lines(3);

        $fclose(words_file);
        $display("clean_reset: done");
        $finish;
    end

endmodule
