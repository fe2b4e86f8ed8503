// Acceptance run: 120 full fields

    import "DPI-C" function int acceptance_setup(int active_lines, int seed, int clip_fields, int noise_fields);
    import "DPI-C" function int upload_prepare(int index, output int base, output int words);
    import "DPI-C" function int upload_count();
    import "DPI-C" function int upload_intact(int upload);
    import "DPI-C" function int upload_base(int upload);
    import "DPI-C" function int upload_run_count(int upload);
    import "DPI-C" function void upload_run(int upload, int run, output int address, output int length);
    import "DPI-C" function int upload_word(int upload, int run, int offset, int channel);
    import "DPI-C" function void model_cue(int player, int base);

    // Fields from the first cue
    int  acceptance_fields = 120;
    initial void'($value$plusargs("acceptance_fields=%d", acceptance_fields));

    int  noise_fields = 23;
    int  input_fields = 0;
    bit  uploading = 1'b0;
    bit  raw_stretch = 1'b0;
    bit  cue_owed = 1'b0;
    int  owed_base = 0;
    int  owed_upload = 0;
    int  next_upload_player = 0;
    longint upload_words_sent = 0;
    int  uploads_sent = 0;
    int  uploads_cued = 0;
    int  last_cue_field = 0;

    // Count the input fields from the first field start after the comparison starts
    always @(mixer.current_line)
        if (compare && (mixer.current_line == 1 || mixer.current_line == ACTIVE_LINES + 24)) input_fields++;

    // Lines in the middle third of either field, where a command lands clear of both boundaries
    function automatic bit in_command_window();
        int field_lines, position;
        field_lines = ACTIVE_LINES + 23;
        position = mixer.current_line <= field_lines ? mixer.current_line : mixer.current_line - field_lines;
        return position > field_lines / 3 && position < 2 * field_lines / 3;
    endfunction

    // Send a loop command one field after a cue, in the middle of that field
    task automatic loop_later(int player);
        fork
            begin
                wait_lines(FRAME_LINES / 2 + 2);
                while (!in_command_window()) wait_lines(8);
                register_write(12'h011 + 16 * player, 32'd3);
            end
        join_none
    endtask

    // Cue a player to a clip in the card and the model at once
    task automatic cue_clip(int player, int base);
        register_write(12'h010 + 16 * player, 32'(base >> 1));
        register_write(12'h011 + 16 * player, 32'd1);
        model_cue(player, base);
        loop_later(player);
    endtask

    // Cue the newest complete upload, at most every other field, once the writes
    // ahead of the cue are few. The cue follows the upload's writes in the packet
    // stream, so the card takes it only after they are complete, well before the
    // next field boundary. No cue goes out while the link is away, because the input's
    // line numbers, which place the command window, need not match the raster's until
    // the re-phase.
    function automatic bit cue_due();
        return cue_owed && !raw_stretch && !link_away && input_fields >= last_cue_field + 2 && in_command_window();
    endfunction

    task automatic cue_owed_upload();
        if (!cue_due() || bridge.to_card.size() > 600) return;
        cue_clip(next_upload_player, owed_base);
        $display("tb_top:   upload %0d at 0x%06x cued on player %0d in input field %0d", owed_upload, owed_base,
                 next_upload_player, input_fields);
        cue_owed = 1'b0;
        last_cue_field = input_fields;
        uploads_cued++;
        next_upload_player = (next_upload_player + 1) % 3;
    endtask

    // Write two-field clips through the bridge, one after the other, and cue each
    // on players 0 to 2 in turn
    task automatic uploader();
        int index;
        index = 0;
        while (uploading) begin
            int base, words;
            if (upload_prepare(index, base, words) != 0) begin
                check(1'b0, $sformatf("upload %0d placed in free memory", index));
                return;
            end
            for (int run = 0; run < upload_run_count(index) && uploading; run++) begin
                int address, length;
                upload_run(index, run, address, length);
                for (int offset = 0; offset < length; offset += 256) begin
                    int count, word_address;
                    count = length - offset > 256 ? 256 : length - offset;
                    word_address = address + offset;
                    send_word(16'h3000 | 16'(count - 1));
                    send_packet_word(word_address[15:0]);
                    send_packet_word(16'(word_address[24:16]));
                    for (int i = 0; i < count; i++)
                        for (int channel = 0; channel < 3; channel++) begin
                            int value;
                            value = upload_word(index, run, offset + i, channel);
                            send_packet_word(value[15:0]);
                            send_packet_word(value[31:16]);
                        end
                    upload_words_sent += count;

                    // Keep the chip's queue short, and shorter still while a cue is due,
                    // so that the cue waits behind few writes
                    cue_owed_upload();
                    while (bridge.to_card.size() > 1200 || cue_due()) begin
                        #20_000;
                        cue_owed_upload();
                    end
                end
            end
            if (!uploading) break;
            uploads_sent++;
            cue_owed = 1'b1;
            owed_base = base;
            owed_upload = index;
            index++;
        end
    endtask

    // Compare every word of the uploads that no later upload covered
    task automatic check_uploads();
        longint checked, wrong, unwritten;
        int uploads;
        drain_host();
        register_write(12'h004, 32'h1);
        register_read(12'h004, value, answered);
        checked = 0;
        wrong = 0;
        unwritten = 0;
        uploads = 0;
        for (int upload = 0; upload < uploads_sent; upload++) begin
            if (upload_intact(upload) == 0) continue;
            uploads++;
            for (int run = 0; run < upload_run_count(upload); run++) begin
                int address, length;
                upload_run(upload, run, address, length);
                for (int i = 0; i < length; i++)
                    for (int channel = 0; channel < 3; channel++) begin
                        bit written;
                        int held;
                        held = sdram_word(channel, address + i, written);
                        checked++;
                        if (!written) unwritten++;
                        else if (held != upload_word(upload, run, i, channel)) wrong++;
                    end
            end
        end
        check(checked > 0 && wrong == 0 && unwritten == 0,
              $sformatf("%0d words of the %0d sent uploads left whole found in the parts (%0d unwritten, %0d wrong)",
                        checked / 3, uploads, unwritten, wrong));
    endtask

    task automatic acceptance();
        int start_failures, fields_left, raw_stretch_field, link_pull_field, in_step_field;
        logic [31:0] slack;
        longint compared [3], mismatches [3];
        start_failures = failures.size();

        // Place the raw stretch and both pulls at the same fractions of a shorter run
        raw_stretch_field = acceptance_fields / 3;
        link_pull_field = acceptance_fields * 11 / 15;
        in_step_field = acceptance_fields * 5 / 6;
        $display("tb_top: acceptance, %0d fields from the first cue, uploads through the bridge throughout",
                 acceptance_fields);
        write_settings();
        drain_host();
        wait_commit_applied();

        // Cue every player in the middle of a field, as in the playback scenario
        wait_input_line(8);
        model_start();
        model_settings();
        compare = 1'b1;
        cue_all();
        clear_framing();
        uploading = 1'b1;
        fork uploader(); join_none
        fork acceptance_chroma_keys(); join_none

        // Play clips and uploads, then every player raw for a stretch
        run_and_check(raw_stretch_field, "before the raw stretch", longint'(2200) * FRAME_LINES / 2 * (raw_stretch_field - 2));
        while (!in_command_window()) wait_lines(8);
        raw_stretch = 1'b1;
        $display("tb_top:   four raw players from input field %0d", input_fields);
        for (int p = 0; p < 3; p++) cue_clip(p, clip_base(4 + p));
        run_and_check(noise_fields + 1, "four raw players", longint'(2200) * FRAME_LINES / 2 * noise_fields);
        raw_stretch = 1'b0;

        // Uploads again, then a pull of two fields or more, returned at a random phase
        if (link_pull_field > input_fields) run_and_check(link_pull_field - input_fields, "after the raw stretch", 0);
        check_underruns(0, 0, "before the link pull");
        program_delay();
        link_pull_return(FRAME_LINES + $urandom_range(FRAME_LINES / 2), 1'b0);
        check_relock_budget("random-phase return");
        program_delay();

        // A short pull returned in step, then the rest of the fields
        if (in_step_field > input_fields) run_and_check(in_step_field - input_fields, "after the first return", 0);
        link_pull_return(12, 1'b1);
        check_relock_budget("in-step return");
        program_delay();
        fields_left = acceptance_fields - input_fields;
        if (fields_left > 0)
            run_and_check(fields_left, "to the last field", longint'(2200) * FRAME_LINES / 2 * (fields_left - 1));
        uploading = 1'b0;

        // Every word since the first cue, with the unknown ones counted apart
        for (int link = 0; link < 3; link++) begin
            scoreboard_totals(link, compared[link], mismatches[link]);
            $display("tb_top:   link %0d: %0d words compared in the checked fields, %0d wrong; %0d since the first cue, %0d wrong, %0d unknown",
                     link, checked_words[link], checked_wrong[link], compared[link], mismatches[link],
                     scoreboard_unknown(link));
            check(mismatches[link] == 0, $sformatf("link %0d: every word since the first cue as predicted (%0d wrong)",
                                                   link, mismatches[link]));
        end
        check_underruns(0, 0, "acceptance");
        acceptance_link_counts(2);
        for (int p = 0; p < 4; p++) begin
            register_read(12'h014 + 16 * p, slack, answered);
            $display("tb_top:   player %0d least slack %0d memory clocks", p, slack[15:0]);
        end
        $display("tb_top:   %0d uploads sent (%0d memory words), %0d cued, %0d input fields",
                 uploads_sent, upload_words_sent, uploads_cued, input_fields);
        check(uploads_cued >= 6, $sformatf("uploads cued and played (%0d)", uploads_cued));
        check_uploads();
        check(output_breaks() == 0, $sformatf("output lines unbroken since the last return (%0d breaks)", output_breaks()));
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end("acceptance", start_failures);
    endtask
