// Clean output alignment

    import "DPI-C" function void model_pixel_reset_length(int clocks);

    // Take the shorter pixel clock of the two rates as the limit
    localparam real ALIGN_LIMIT_PS = 1.0e12 / 74.25e6;
    localparam int  ALIGN_SETTLE_LINES = 3;
    localparam int  ALIGN_LEAST_LINES = 8;

    // Start the power-up stretch once both resets of the outputs have ended
    bit    powered_up = 1'b0;
    string align_stretch = "";
    bit    align_open = 1'b0;
    int    align_first_eav = 0;
    int    align_lines [2];
    int    align_outside [2];
    real   align_low [2], align_high [2];
    int    paired_clean [2], paired_program [2];

    function automatic void open_alignment(string name);
        align_stretch = name;
        align_open = 1'b1;
        align_first_eav = program_sink.eav_count;
        for (int output_index = 0; output_index < 2; output_index++) begin
            align_lines[output_index] = 0;
            align_outside[output_index] = 0;
            align_low[output_index] = 1.0e12;
            align_high[output_index] = -1.0e12;
        end
    endfunction

    function automatic void close_alignment();
        if (!align_open) return;
        align_open = 1'b0;
        for (int output_index = 0; output_index < 2; output_index++) begin
            $display("tb_top:   %s: clean %0d EAV %0.0f to %0.0f ps from the program's over %0d lines", align_stretch,
                     output_index + 1, align_low[output_index], align_high[output_index], align_lines[output_index]);
            check(align_lines[output_index] >= ALIGN_LEAST_LINES && align_outside[output_index] == 0,
                  $sformatf("%s: every clean %0d EAV within a pixel clock of the program's (%0d of %0d lines outside)",
                            align_stretch, output_index + 1, align_outside[output_index], align_lines[output_index]));
        end
    endfunction

    always @(negedge card.pixel_reset or negedge card.right_sclk_reset)
        if (!powered_up && reset_n && !card.pixel_reset && !card.right_sclk_reset) begin
            powered_up = 1'b1;
            open_alignment("from power-up");
        end

    // Pair each clean EAV with the program's EAV of the same line
    // A pair is taken when the later of the two arrives, and the first lines of a
    // stretch are left out because a reset repeats line 1 in its 27-word line.
    function automatic void pair_eavs();
        for (int output_index = 0; output_index < 2; output_index++) begin
            int  count, line;
            real at, offset;
            count = output_index == 0 ? clean1_sink.eav_count : clean2_sink.eav_count;
            line = output_index == 0 ? clean1_sink.eav_line : clean2_sink.eav_line;
            at = output_index == 0 ? clean1_sink.eav_at : clean2_sink.eav_at;
            offset = at - program_sink.eav_at;
            if (count == paired_clean[output_index] || program_sink.eav_count == paired_program[output_index]
                || line != program_sink.eav_line || offset > LINE_PS / 2.0 || offset < -LINE_PS / 2.0)
                continue;
            paired_clean[output_index] = count;
            paired_program[output_index] = program_sink.eav_count;
            if (!align_open || program_sink.eav_count - align_first_eav <= ALIGN_SETTLE_LINES) continue;
            align_lines[output_index]++;
            if (offset < align_low[output_index]) align_low[output_index] = offset;
            if (offset > align_high[output_index]) align_high[output_index] = offset;
            if (offset >= ALIGN_LIMIT_PS || offset <= -ALIGN_LIMIT_PS) align_outside[output_index]++;
        end
    endfunction

    always @(program_sink.eav_count or clean1_sink.eav_count or clean2_sink.eav_count) pair_eavs();

    // Count the pixel clocks that a pixel reset spans, the one in which it ends
    // included. The transmitters' word registers hold the training word until the
    // first clock edge after the release, so that many words are due on every link.
    int pixel_resets = 0;
    int reset_clocks = 0;
    int runs_before [3];

    always @(posedge card.pixel_reset)
        if (powered_up) begin
            close_alignment();
            pixel_resets++;
            reset_clocks = 1;
            runs_before = '{program_sink.reset_runs, clean1_sink.reset_runs, clean2_sink.reset_runs};
        end

    always @(posedge card.pixel_clk)
        if (powered_up && card.pixel_reset) reset_clocks++;

    always @(negedge card.pixel_reset)
        if (powered_up && pixel_resets > 0) begin
            if (compare) model_pixel_reset_length(reset_clocks);
            open_alignment($sformatf("after pixel reset %0d", pixel_resets));
            fork check_training(pixel_resets, reset_clocks); join_none
        end

    // Check each link's training run once its 27-word line has had time to arrive
    // A run that may hold the cut line's own training word counts one word less.
    task automatic check_training(int reset, int due);
        int  runs [3], lengths [3];
        real ends [3];
        wait_lines(2);
        runs = '{program_sink.reset_runs, clean1_sink.reset_runs, clean2_sink.reset_runs};
        lengths = '{program_sink.reset_run_length, clean1_sink.reset_run_length, clean2_sink.reset_run_length};
        if (program_sink.reset_run_shared && lengths[0] == due + 1) lengths[0]--;
        if (clean1_sink.reset_run_shared && lengths[1] == due + 2) lengths[1]--;
        if (clean2_sink.reset_run_shared && lengths[2] == due + 2) lengths[2]--;
        ends = '{program_sink.reset_run_end, clean1_sink.reset_run_end, clean2_sink.reset_run_end};
        $display("tb_top:   pixel reset %0d of %0d pixel clocks: training runs of %0d, %0d and %0d words", reset, due,
                 lengths[0], lengths[1], lengths[2]);
        check(runs[0] == runs_before[0] + 1 && lengths[0] == due,
              $sformatf("pixel reset %0d: program sends a training word for each of the %0d clocks (%0d)", reset, due,
                        lengths[0]));
        for (int link = 1; link < 3; link++) begin
            real offset;
            offset = ends[link] - ends[0];
            check(runs[link] == runs_before[link] + 1 && lengths[link] - lengths[0] <= 1
                      && lengths[0] - lengths[link] <= 1 && lengths[link] - due <= 1 && due - lengths[link] <= 1,
                  $sformatf("pixel reset %0d: clean %0d sends a training word for each of the %0d clocks (%0d)", reset,
                            link, due, lengths[link]));
            check(runs[link] == runs_before[link] + 1 && offset < ALIGN_LIMIT_PS && offset > -ALIGN_LIMIT_PS,
                  $sformatf("pixel reset %0d: clean %0d training run ends within a pixel clock of the program's (%0.0f ps)",
                            reset, link, offset));
        end
    endtask

    // Report the last stretch at the end of the run
    task automatic alignment_report();
        int start_failures;
        start_failures = failures.size();
        check(powered_up, "clean outputs measured from power-up");
        close_alignment();
        scenario_end("clean output alignment", start_failures);
    endtask

    // Lock the right PLL later than the left when asked, so that the pixel reset
    // ends before the right SCLK reset at power-up
    initial begin
        int cycles;
        if ($value$plusargs("right_pll_lock_cycles=%d", cycles)) begin
            #1;
            card.clocks.right_pll.lock_cycles = cycles;
            $display("tb_top: right PLL locks after %0d input periods", cycles);
        end
    end
