// Top-level chroma key cases

    import "DPI-C" function int chroma_setup(int active_lines);
    import "DPI-C" function int chroma_clip_base(int clip);
    import "DPI-C" function int chroma_run_count();
    import "DPI-C" function void chroma_run(int index, output int address, output int length);
    import "DPI-C" function int chroma_run_word(int run, int offset, int channel);
    import "DPI-C" function void chroma_stage(int player, int source, int key_cb, int key_cr);
    import "DPI-C" function void chroma_save_settings();
    import "DPI-C" function void chroma_restore_settings();
    import "DPI-C" function void model_key_source(int player, int source, int key_cb, int key_cr);

    localparam int CLIP_KEYGREEN = 0, CLIP_KEYSKIN = 1;
    localparam int GREEN_CB = 167, GREEN_CR = 105, SKIN_CB = 450, SKIN_CR = 590;

    // Program delay of release 1.0 at 59.94, from the top-level testbench runs, and the
    // spread allowed around it
    localparam real RELEASE_1_0_DELAY_PS = 3460401.0;
    localparam real DELAY_SPREAD_PS = 500.0;

    // Stage a layer's key source and colour in the card and the model
    task automatic stage_key(int p, int source, int key_cb, int key_cr);
        register_write(12'h019 + 16 * p, 32'(source));
        register_write(12'h01A + 16 * p, (32'(key_cr) << 16) | 32'(key_cb));

        // Plant 21 gives the model a key colour one code off the card's on layer 1
        chroma_stage(p, source, plant == 21 && p == 1 ? key_cb + 1 : key_cb, key_cr);
    endtask

    task automatic preload_chroma_clips();
        int words;
        words = 0;
        for (int run = 0; run < chroma_run_count(); run++) begin
            int address, length;
            chroma_run(run, address, length);
            for (int i = 0; i < length; i++)
                for (int channel = 0; channel < 3; channel++)
                    sdram_store(channel, address + i, chroma_run_word(run, i, channel));
            words += length;
        end
        $display("tb_top:   %0d words of keyed clips written into the SDRAM models", words);
    endtask

    // Chroma keys on layers 0 and 2 for part of the acceptance run, stored keys elsewhere
    localparam int CHROMA_ON_FIELD = 20, CHROMA_OFF_FIELD = 104;

    task automatic acceptance_key_sources(int source);
        int boundary;
        logic [31:0] commit_state;

        // Commit in the middle third of a field, so that the next boundary takes the set
        while (!in_command_window()) wait_lines(8);
        boundary = next_field_start();
        register_write(12'h019, 32'(source));
        register_write(12'h01A, (32'(GREEN_CR) << 16) | 32'(GREEN_CB));
        register_write(12'h039, 32'(source));
        register_write(12'h03A, (32'd512 << 16) | 32'd512);
        register_write(12'h00A, 32'h1);
        $display("tb_top:   %s keys on layers 0 and 2 committed for input line %0d, input field %0d",
                 source ? "chroma" : "stored", boundary, input_fields);

        // Hand the model the set in the vertical blanking after that boundary
        wait_input_line(boundary + 2);
        model_key_source(0, source, GREEN_CB, GREEN_CR);
        model_key_source(2, source, 512, 512);
        register_read(12'h00A, commit_state, answered);
        check(answered && !commit_state[0],
              $sformatf("%s keys on layers 0 and 2 applied at their boundary (0x%08x)", source ? "chroma" : "stored",
                        commit_state));
    endtask

    task automatic acceptance_chroma_keys();
        wait (input_fields >= CHROMA_ON_FIELD);
        acceptance_key_sources(1);
        wait (input_fields >= CHROMA_OFF_FIELD);
        acceptance_key_sources(0);
    endtask

    // Keep the chroma groups out of the fast builds, which run only the acceptance keys
`ifndef TBTOP_FAST
    // Whole-sequence check over the words compared since `compared_before`
    task automatic check_sequence(string what, longint compared_before, longint mismatches_before);
        longint compared_after, mismatches_after;
        link_totals(compared_after, mismatches_after);
        check(compared_after > compared_before && mismatches_after == mismatches_before,
              $sformatf("%s: the whole sequence bit-exact at all three links (%0d of %0d words wrong)", what,
                        mismatches_after - mismatches_before, compared_after - compared_before));
    endtask

    // Program delay and the offset of each clean output's EAV from the program's, over one frame
    real clean_offset [2];

    task automatic measure_timing(string source, output real program_ps);
        real low [2], high [2];
        int lines [2];
        clean1_sink.eav_time.delete();
        clean2_sink.eav_time.delete();
        program_delay();
        program_ps = delays[$];
        for (int output_index = 0; output_index < 2; output_index++) begin
            low[output_index] = 1.0e12;
            high[output_index] = -1.0e12;
            lines[output_index] = 0;
        end
        for (int line = 1; line <= FRAME_LINES; line++) begin
            if (!program_sink.eav_time.exists(line)) continue;
            for (int output_index = 0; output_index < 2; output_index++) begin
                real offset;
                if (output_index == 0 ? !clean1_sink.eav_time.exists(line) : !clean2_sink.eav_time.exists(line))
                    continue;
                offset = (output_index == 0 ? clean1_sink.eav_time[line] : clean2_sink.eav_time[line])
                         - program_sink.eav_time[line];
                lines[output_index]++;
                if (offset < low[output_index]) low[output_index] = offset;
                if (offset > high[output_index]) high[output_index] = offset;
            end
        end
        for (int output_index = 0; output_index < 2; output_index++) begin
            clean_offset[output_index] = (low[output_index] + high[output_index]) / 2.0;
            $display("tb_top:   %s keys: clean %0d EAV %0.0f to %0.0f ps from the program's over %0d lines", source,
                     output_index + 1, low[output_index], high[output_index], lines[output_index]);
            check(lines[output_index] > FRAME_LINES / 2 && high[output_index] - low[output_index] < 1684.0,
                  $sformatf("%s keys: clean %0d offset measured and steady", source, output_index + 1));
            check(clean_offset[output_index] < PIXEL_PS && clean_offset[output_index] > -PIXEL_PS,
                  $sformatf("%s keys: clean %0d aligned with the program within a pixel clock (%0.0f ps)", source,
                            output_index + 1, clean_offset[output_index]));
        end
        check(program_ps - RELEASE_1_0_DELAY_PS < DELAY_SPREAD_PS && RELEASE_1_0_DELAY_PS - program_ps < DELAY_SPREAD_PS,
              $sformatf("%s keys: program delay %0.0f ps, release 1.0 gave %0.0f ps", source, program_ps,
                        RELEASE_1_0_DELAY_PS));
    endtask

    // Chroma keys on every layer over the background, each clip on a key colour of its own
    task automatic chroma_four_layers();
        int start_failures;
        longint compared_before, mismatches_before;
        real stored_delay, chroma_delay, stored_offset [2];
        start_failures = failures.size();
        $display("tb_top: chroma keys on all four layers");
        bridge.stall_percent = 0;
        note_underruns();

        // Measure the stored keys' timing first
        measure_timing("stored", stored_delay);
        stored_offset = clean_offset;
        link_totals(compared_before, mismatches_before);

        // Key green and skin backings, the yellow bar and mid grey in the zone plate
        wait_input_line(8);
        stage_layer(0, 40, 512, 1024, 1);
        stage_key(0, 1, GREEN_CB, GREEN_CR);
        stage_layer(1, 30, 768, 1024, 1);
        stage_key(1, 1, SKIN_CB, SKIN_CR);
        stage_layer(2, 100, 300, 900, 1);
        stage_key(2, 1, 176, 543);
        stage_layer(3, 200, 256, 800, 1);
        stage_key(3, 1, 512, 512);
        stage_clean_outputs(0, 1);
        commit();

        compare_fields(2, "chroma keys on four layers");
        measure_timing("chroma", chroma_delay);
        check(chroma_delay - stored_delay < DELAY_SPREAD_PS && stored_delay - chroma_delay < DELAY_SPREAD_PS,
              $sformatf("program delay with chroma keys the same as with stored keys (%0.0f and %0.0f ps)",
                        chroma_delay, stored_delay));
        for (int output_index = 0; output_index < 2; output_index++)
            check(clean_offset[output_index] - stored_offset[output_index] < 100.0
                      && stored_offset[output_index] - clean_offset[output_index] < 100.0,
                  $sformatf("clean %0d alignment with chroma keys the same as with stored keys", output_index + 1));
        check_sequence("chroma keys on four layers", compared_before, mismatches_before);
        check_underruns(0, 0, "chroma keys on four layers");
        scenario_end("chroma keys on four layers", start_failures);
    endtask

    // Stored and chroma keys side by side, and source switches at field boundaries
    task automatic chroma_switch();
        int start_failures;
        longint compared_before, mismatches_before;
        logic [31:0] read_back;
        real target;
        start_failures = failures.size();
        $display("tb_top: stored and chroma keys mixed, source switches at field boundaries");
        note_underruns();
        link_totals(compared_before, mismatches_before);

        // Stored keys on layers 0 and 2, and the raw noise clip under a chroma key on layer 3
        wait_input_line(8);
        stage_key(0, 0, GREEN_CB, GREEN_CR);
        stage_key(2, 0, 176, 543);
        stage_layer(3, 300, 400, 1024, 1);
        stage_key(3, 1, 1023, 0);
        case_command(3, 1, clip_base(3));
        case_command(3, 3);
        stage_clean_outputs(3, 2);
        commit();
        wait_lines(FRAME_LINES / 2 + 4);

        // Swap every layer's source with a commit a few clocks before a boundary
        stage_key(0, 1, GREEN_CB, GREEN_CR);
        stage_key(1, 0, SKIN_CB, SKIN_CR);
        stage_key(2, 1, 176, 543);
        stage_key(3, 0, 1023, 0);
        commit_before_boundary(6);
        wait_lines(FRAME_LINES / 2 + 4);

        // A source and colour written a few clocks before a boundary stay staged
        @(card.core.timing.line iff card.core.timing.line == 11'(FIELD_TWO_LINE - 1)
                                    || card.core.timing.line == 11'(FRAME_LINES));
        target = LINE_PS - 4.0 * MEMORY_PS - write_latency;
        if (target > 0.0) #(longint'(target));
        stage_key(1, 1, 0, 1023);
        wait_lines(FRAME_LINES / 2 + 4);
        register_read(12'h019 + 16, read_back, answered);
        check(answered && read_back == 32'h1, $sformatf("KEY_SOURCE reads the staged source (0x%08x)", read_back));
        register_read(12'h01A + 16, read_back, answered);
        check(answered && read_back == 32'h03FF_0000, $sformatf("KEY_COLOUR reads the staged colour (0x%08x)",
                                                                read_back));

        // Commit it mid-field, with a cue of the keyed clip on player 1
        wait_input_line(FIELD_TWO_LINE + 2);
        stage_layer(1, 0, 1024, 1024, 1);
        case_command(1, 1, chroma_clip_base(CLIP_KEYGREEN), 1'b1, 1'b1);
        case_command(1, 3, -1, 1'b0, 1'b1);
        commit();
        wait_lines(FRAME_LINES + 4);

        run_and_check(2, "mixed sources", longint'(1100) * FRAME_LINES);
        check_sequence("source switches at field boundaries", compared_before, mismatches_before);
        check(commands_split == 0, $sformatf("held commands at the boundary of their commit (%0d split)",
                                             commands_split));
        check_underruns(0, 0, "source switches");
        check_commands("source switches");
        scenario_end("stored and chroma keys mixed", start_failures);
    endtask

    // An underrun or stopped player under a chroma key must leave the layer below
    task automatic chroma_keyed_out();
        int start_failures;
        longint compared_before, mismatches_before;
        $display("tb_top: keyed-out players under chroma keys");

        // Black fill lies 579 from green, which clip 60 and gain 512 would make opaque
        wait_input_line(8);
        case_command(2, 1, chroma_clip_base(CLIP_KEYSKIN), 1'b1, 1'b1);
        case_command(2, 3, -1, 1'b0, 1'b1);
        for (int p = 0; p < 4; p++) begin
            stage_layer(p, 60, 512, 1024, 1);
            stage_key(p, 1, GREEN_CB, GREEN_CR);
        end
        commit();
        wait_lines(FRAME_LINES / 2 + 4);

        // An underrun in mid-line from a decode-domain reset, every player then keyed out
        case_underrun();

        // Stop player 0 and run a field of it keyed out
        start_failures = failures.size();
        note_underruns();
        link_totals(compared_before, mismatches_before);
        case_command(0, 5);
        wait_lines(FRAME_LINES + 4);
        run_and_check(1, "stopped player under a chroma key", longint'(1100) * FRAME_LINES * 9 / 10);
        check_sequence("stop under chroma keys", compared_before, mismatches_before);
        check_underruns(0, 0, "stop under chroma keys");
        scenario_end("stop under chroma keys", start_failures);
    endtask

    // The chroma keys through a rate change, in both directions
    task automatic chroma_rate_change(bit to_5994);
        int start_failures;
        logic [31:0] status;
        real changed;
        start_failures = failures.size();
        $display("tb_top: rate change to %s fields with chroma keys", to_5994 ? "59.94" : "50");
        note_underruns();
        follow_card();
        set_mixer_rate(to_5994, to_5994);
        changed = $realtime;

        // The model restarts at the new rate and keeps the committed keyer set
        chroma_save_settings();
        model_start();
        chroma_restore_settings();
        wait_lines(8);
        register_read(12'h002, status, answered);
        check(answered && !status[0] && status[3], $sformatf("link lost and holdover (STATUS 0x%08x)", status));
        poll_status(0, 60000, ready, status);
        check(ready && status[2] == to_5994 && vcxo_rate_select == to_5994,
              $sformatf("relocked at the new rate after %0.2f ms (STATUS 0x%08x)", ($realtime - changed) * 1.0e-9,
                        status));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, $sformatf("chroma keys at %s fields", to_5994 ? "59.94" : "50"));
        scenario_end($sformatf("rate change to %s with chroma keys", to_5994 ? "59.94" : "50"), start_failures);
    endtask

    // Groups
    task automatic run_chroma();
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0 || chroma_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("chroma clips could not be built");
            return;
        end
        cases_bring_up();
        preload_chroma_clips();
        start_model();

        // Keyed clips on players 0 and 1, bars on 2 and the zone plate on 3
        loop_players(chroma_clip_base(CLIP_KEYGREEN), chroma_clip_base(CLIP_KEYSKIN), clip_base(1),
                     cases_clip_base(CLIP_ODD));
        wait_lines(FRAME_LINES + 4);
        chroma_four_layers();
        case (scenarios)
            "chroma": begin
                chroma_switch();
                chroma_keyed_out();
            end
            "chroma_links": begin
                chroma_rate_change(1'b0);
                chroma_rate_change(1'b1);
                case_return(real'($urandom_range(FRAME_LINES * 100 - 1)) / 100.0);
            end
            default: failures.push_back({"unknown chroma group ", scenarios});
        endcase
    endtask
`else
    task automatic run_chroma();
        int start_failures;
        start_failures = failures.size();
        check(1'b0, "chroma groups run on the bit-level build only");
        scenario_end("chroma group", start_failures);
    endtask
`endif
