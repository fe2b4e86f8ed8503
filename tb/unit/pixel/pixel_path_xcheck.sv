// Pixel path four-state check

`timescale 1ps / 1ps

module pixel_path_xcheck;

    logic clk_pixel = 1'b0, clk_memory = 1'b0;
    logic reset_pixel = 1'b1, reset_memory = 1'b1;

    always #6734 clk_pixel = ~clk_pixel;
    always #4000 clk_memory = ~clk_memory;

    logic               active = 1'b0, line_start = 1'b0, field = 1'b0;
    logic [10:0]        line = 11'd1;
    logic               raster_restart = 1'b0;
    logic [9:0]         background_y = 10'd64, background_c = 10'd512, background_key = 10'd0;
    logic [11:0]        lane_valid = '0;
    logic [11:0][17:0]  lane_data = '0;
    logic [11:0]        lane_pop;
    logic [3:0]         player_playing = 4'b1111;
    logic [3:0]         player_restart;
    logic [3:0]         layer_enable = 4'b1111;
    logic [3:0][9:0]    layer_clip = '0;
    logic [3:0][15:0]   layer_gain = {4{16'd256}};
    logic [3:0][10:0]   layer_opacity = {4{11'd1024}};
    logic [3:0]         layer_key_source = 4'b1010;
    logic [3:0][19:0]   layer_key_colour = {4{10'd105, 10'd167}};
    logic               background_enable = 1'b1;
    logic [1:0]         clean_1_select = 2'd2, clean_2_select = 2'd3;
    logic [7:0]         committed_count = 8'd1;
    logic               field_latched = 1'b0;
    logic [7:0]         commits_applied;
    logic [3:0][15:0]   underrun_count;
    logic               program_active, program_line_start, program_field;
    logic [10:0]        program_line;
    logic [9:0]         program_y, program_c, program_key;
    logic [9:0]         clean_1_y, clean_1_c, clean_1_key, clean_2_y, clean_2_c, clean_2_key;

    pixel_path dut (.*);

    // Flag unknown bits on the outputs
    wire control_unknown = $isunknown({lane_pop, player_restart, program_active, program_line_start,
                                       program_field, program_line});
    wire memory_unknown = $isunknown(underrun_count);
    wire count_unknown = $isunknown(commits_applied);
    wire data_unknown = $isunknown({program_y, program_c, program_key, clean_1_y, clean_1_c, clean_1_key,
                                    clean_2_y, clean_2_c, clean_2_key});

    int passed = 0, failed = 0;
    bit corrupt;
    int control_errors = 0, memory_errors = 0, data_errors = 0;
    int pixel_clocks_since_reset = 0;
    int memory_clocks_since_reset = 0;

    always @(posedge clk_pixel) begin
        pixel_clocks_since_reset <= reset_pixel ? 0 : pixel_clocks_since_reset + 1;
        if (!reset_pixel && control_unknown) control_errors++;
        if (pixel_clocks_since_reset > 64 && data_unknown) data_errors++;
        if (!reset_pixel && count_unknown) control_errors++;
    end

    always @(posedge clk_memory) begin
        memory_clocks_since_reset <= reset_memory ? 0 : memory_clocks_since_reset + 1;
        if (!reset_memory && memory_unknown) memory_errors++;
    end

    task automatic check(input bit ok, input string name);
        if (ok) begin
            passed++;
            $display("pass: %s", name);
        end else begin
            failed++;
            $display("FAIL: %s", name);
        end
    endtask

    // Drive one raster line with random lane heads, valid or not
    task automatic run_line(input int number);
        for (int x = 0; x < 2200; x++) begin
            @(negedge clk_pixel);
            line = 11'(number);
            field = number >= 564;
            line_start = x == 0;
            raster_restart = number == 585 && x == 100;
            active = (number >= 21 && number <= 560 || number >= 584 && number <= 1123) && x >= 280;
            background_y = 10'($urandom);
            background_c = 10'($urandom);
            background_key = 10'($urandom);
            // Latch the committed set a little after each field start, as the scheduler does
            if ((number == 1 || number == 564) && x == 20)
                fork begin
                    @(negedge clk_memory) field_latched = 1'b1;
                    @(negedge clk_memory) field_latched = 1'b0;
                end join_none
            lane_valid = 12'($urandom);
            for (int l = 0; l < 12; l++) lane_data[l] = 18'($urandom);
            // Leave the lane flags unknown for a clock when asked, to show the check can fail
            if (corrupt && number == 22 && x == 1000) lane_valid = 'x;
        end
    endtask

    int lines [8] = '{1, 21, 22, 564, 584, 585, 1, 21};

    initial begin
        corrupt = $test$plusargs("corrupt");
        $display("xcheck: pixel path four-state run%s", corrupt ? " (one input left unknown)" : "");
        repeat (5) @(posedge clk_pixel);
        reset_pixel = 1'b0;
        reset_memory = 1'b0;
        for (int n = 0; n < 8; n++) begin
            $display("xcheck: line %0d", lines[n]);
            run_line(lines[n]);
            // Reset each domain alone in the middle of the run
            if (n == 2) begin
                $display("xcheck: pixel-domain reset");
                @(negedge clk_pixel) reset_pixel = 1'b1;
                repeat (3) @(negedge clk_pixel);
                reset_pixel = 1'b0;
            end
            if (n == 4) begin
                $display("xcheck: memory-domain reset");
                @(negedge clk_memory) reset_memory = 1'b1;
                repeat (3) @(negedge clk_memory);
                reset_memory = 1'b0;
            end
        end
        check(control_errors == 0, $sformatf("pixel-domain control outputs known after reset (%0d clocks with X)", control_errors));
        check(memory_errors == 0, $sformatf("underrun counts known after reset (%0d clocks with X)", memory_errors));
        check(data_errors == 0, $sformatf("video outputs known 64 clocks after reset (%0d clocks with X)", data_errors));
        check(|underrun_count, "random lane heads raised underruns");
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
