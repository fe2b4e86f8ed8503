// Top-level cases from the specification

    import "DPI-C" function int cases_setup(int active_lines);
    import "DPI-C" function int cases_clip_base(int clip);
    import "DPI-C" function int cases_run_count(int set);
    import "DPI-C" function void cases_run(int set, int index, output int address, output int length);
    import "DPI-C" function int cases_run_word(int set, int run, int offset, int channel);
    import "DPI-C" function int cases_image_word(int address, int channel);
    import "DPI-C" function int cases_row(int clip_base, int field, int row, int lane, output int length);
    import "DPI-C" function void cases_command(int player, int command, int clip_base, int line);
    import "DPI-C" function void cases_key_out(int player, int line);
    import "DPI-C" function void cases_mask_line(int line);
    import "DPI-C" function void cases_follow_card();
    import "DPI-C" function void cases_card_line(int line);
    import "DPI-C" function void cases_card_rephase(int line);
    import "DPI-C" function void cases_card_in_step();
    import "DPI-C" function void cases_rate(int fields50);
    import "DPI-C" function int cases_shown(int player);
    import "DPI-C" function void cases_stage_layer(int player, int clip, int gain, int opacity, int enable);
    import "DPI-C" function void cases_stage_clean(int output_index, int player);
    import "DPI-C" function void cases_commit_at(int line);

    // Clips of the cases, by their place in cases_setup
    localparam int CLIP_ODD = 0, CLIP_STILL = 1, CLIP_RAW = 2, CLIP_FENCED = 6, CLIP_BRIDGE_RESET = 8;
    localparam int FIELD_TWO_LINE = ACTIVE_LINES + 24;
    localparam real PIXEL_PS = LINE_PS / 2200.0;
    localparam real MEMORY_PS = 8000.0;

    bit case_group = 1'b0;

    function automatic bit is_boundary_line(int line);
        return line == 1 || line == FIELD_TWO_LINE;
    endfunction

    function automatic bit is_active_line(int line);
        return (line >= 21 && line <= ACTIVE_LINES + 20) || (line >= ACTIVE_LINES + 44 && line <= 2 * ACTIVE_LINES + 43);
    endfunction

    function automatic int field_of(int line);
        return line >= FIELD_TWO_LINE ? 2 : 1;
    endfunction

    // Lines from `line` to the next field start, counting the start itself as zero
    function automatic int lines_to_field_start(int line);
        return line < FIELD_TWO_LINE ? FIELD_TWO_LINE - line : FRAME_LINES + 1 - line;
    endfunction

    // Player commands as the scheduler takes them
    //
    // Every command is written to the card and queued here. The monitor stamps it when it
    // reaches the scheduler and hands it to the model at the boundary where the scheduler
    // latches it, after checking that the boundary is the one that the specification allows.
    typedef struct {
        int    player;
        int    command;
        int    clip_base;
        real   arrived;
        int    boundaries_missed;
        real   first_missed;
        int    commit_line;
    } case_command_t;

    case_command_t commands_sent [$];
    case_command_t commands_latched [$];
    int  command_window_early = 0;
    int  commands_misplaced = 0;
    int  commands_dropped = 0;
    int  commands_split = 0;
    real cue_arrival [4];

    task automatic case_command(int player, int command, int clip_base = -1, bit write_address = 1'b1,
                                bit held = 1'b0);
        case_command_t item;
        if (command == 1 && write_address) register_write(12'h010 + 16 * player, 32'(clip_base >> 1));
        item.player = player;
        item.command = command;
        item.clip_base = clip_base;
        item.arrived = -1.0;
        item.boundaries_missed = 0;
        item.first_missed = 0.0;
        item.commit_line = held ? -2 : -1;
        commands_sent.push_back(item);
        register_write(12'h011 + 16 * player, 32'(command) | (held ? 32'h8 : 32'h0));
    endtask

    initial begin
        wait (case_group);
        forever begin
            @(card.core.player_command_valid);
            for (int p = 0; p < 4; p++)
                if (card.core.player_command_valid[p]) begin
                    int found;
                    found = -1;
                    foreach (commands_sent[i])
                        if (found < 0 && commands_sent[i].player == p) found = i;

                    // A commit releases the held commands of a player as one command, so
                    // take every held command of that player that its commit has seen
                    while (found >= 0) begin
                        case_command_t item;
                        bit held;
                        item = commands_sent[found];
                        held = item.commit_line >= 0;
                        commands_sent.delete(found);
                        item.arrived = $realtime;
                        if (item.command == 1) cue_arrival[p] = $realtime;
                        commands_latched.push_back(item);
                        found = -1;
                        if (held)
                            foreach (commands_sent[i])
                                if (found < 0 && commands_sent[i].player == p && commands_sent[i].commit_line >= 0)
                                    found = i;
                    end
                end
        end
    end

    initial begin
        wait (case_group);
        forever begin
            @(posedge card.core.deadlines.boundary);
            if (card.core.deadlines.holding) begin
                foreach (commands_latched[i]) commands_latched[i].boundaries_missed++;
            end else begin
                int line;
                line = int'(card.core.deadlines.line);
                while (commands_latched.size() != 0) begin
                    case_command_t item;
                    real waited;
                    item = commands_latched.pop_front();
                    waited = ($realtime - item.arrived) / MEMORY_PS;
                    if (item.arrived >= $realtime - MEMORY_PS) begin
                        commands_dropped++;
                        $display("tb_top:   player %0d command %0d reached the scheduler in the boundary clock",
                                 item.player, item.command);
                    end
                    if (item.boundaries_missed == 0) begin
                        if (waited <= 64.0) command_window_early++;
                    end else begin
                        real missed;
                        missed = (item.first_missed - item.arrived) / MEMORY_PS;
                        if (missed > 64.0) begin
                            commands_misplaced++;
                            $display("tb_top:   player %0d command %0d taken %0d boundaries late, %0.0f clocks before the first",
                                     item.player, item.command, item.boundaries_missed, missed);
                        end
                    end
                    $display("tb_top:   player %0d command %0d at line %0d, %0.0f memory clocks after it arrived",
                             item.player, item.command, line, waited);
                    if (item.commit_line != -1 && item.commit_line != line) begin
                        commands_split++;
                        $display("tb_top:   held command of player %0d taken at line %0d, its commit at line %0d",
                                 item.player, line, item.commit_line);
                    end
                    cases_command(item.player, item.command, item.clip_base,
                                  plant == 11 ? (line == 1 ? FIELD_TWO_LINE : 1) : line);
                end
            end
            foreach (commands_latched[i])
                if (commands_latched[i].boundaries_missed == 1 && commands_latched[i].first_missed == 0.0)
                    commands_latched[i].first_missed = $realtime;
        end
    end

    // Time from a register write leaving the host to its arrival at the register bus
    real write_latency = 0.0;

    task automatic measure_write_latency();
        real sent;
        sent = $realtime;
        register_write(12'h004, 32'h1);
        @(posedge card.core.register_write);
        write_latency = $realtime - sent;
        $display("tb_top:   register write latency %0.0f ns", write_latency / 1000.0);
    endtask

    // Send a command so that it reaches the scheduler about `clocks` memory clocks before
    // the field boundary that follows the next one
    task automatic command_before_boundary(int player, int command, int clocks, int clip_base = -1);
        real target, wait_ps;
        int line;
        @(card.core.timing.line iff card.core.timing.line == 11'(FIELD_TWO_LINE - 1)
                                    || card.core.timing.line == 11'(FRAME_LINES));

        // The scheduler sees the raster line about five memory clocks after the pixel domain
        target = LINE_PS + 5.0 * MEMORY_PS - real'(clocks) * MEMORY_PS;
        wait_ps = target - write_latency;
        if (command == 1) register_write(12'h010 + 16 * player, 32'(clip_base >> 1));
        if (wait_ps > 0.0) #(longint'(wait_ps));
        case_command(player, command, clip_base, 1'b0);
        line = int'(card.core.timing.line);
        $display("tb_top:   command %0d for player %0d aimed %0d memory clocks before the start of line %0d",
                 command, player, clocks, line == FRAME_LINES ? 1 : FIELD_TWO_LINE);
    endtask

    // Underruns as the pixel path sees them: the model keys the player out for the rest of
    // the field, and the line of the underrun is left out of the comparison
    int underrun_lines [$];

    initial begin
        wait (case_group);
        forever begin
            @(card.core.video.underrun);
            for (int p = 0; p < 4; p++)
                if (card.core.video.underrun[p]) begin
                    int line;
                    line = int'(card.core.video.line);
                    if (underrun_lines.size() == 0 || underrun_lines[$] != line) begin
                        underrun_lines.push_back(line);
                        cases_mask_line(line);
                    end
                    cases_key_out(p, line == FRAME_LINES ? 1 : line + 1);
                    $display("tb_top:   player %0d underran at line %0d, position %0d", p, line,
                             card.core.timing.position);
                end
        end
    end

    // Raster lines of the card while the model's players follow it
    bit  following = 1'b0;
    int  rephase_from_line, rephase_from_position, rephase_to_line;
    bit  case_rephased = 1'b0;
    bit  case_stepped = 1'b0;
    real line_started = 0.0;

    initial begin
        wait (case_group);
        forever begin
            int previous;
            previous = int'(card.core.timing.line);
            @(card.core.timing.line);
            if (following) begin
                if (card.core.timing.restart) begin
                    rephase_from_line = previous;
                    rephase_from_position = int'(($realtime - line_started) / PIXEL_PS);
                    rephase_to_line = int'(card.core.timing.line);
                end

                // A re-phase onto the line after the cut one is a normal line step for the
                // scheduler, so only the pixel path keys the players out, up to the next
                // first active line.
                if (card.core.timing.restart && rephase_to_line != previous % FRAME_LINES + 1) begin
                    case_rephased = 1'b1;
                    following = 1'b0;
                    cases_card_rephase(rephase_to_line);
                end else begin
                    if (card.core.timing.restart) begin
                        case_stepped = 1'b1;
                        $display("tb_top:   re-phase from line %0d position %0d onto the next line, not a jump",
                                 rephase_from_line, rephase_from_position);
                        if (rephase_to_line > (field_of(rephase_to_line) == 1 ? 21 : ACTIVE_LINES + 44))
                            for (int p = 0; p < 4; p++) cases_key_out(p, rephase_to_line);
                    end
                    cases_card_line(int'(card.core.timing.line));
                end
            end
            line_started = $realtime;
        end
    end

    task automatic follow_card();
        case_rephased = 1'b0;
        case_stepped = 1'b0;
        following = 1'b1;
        cases_follow_card();
        cases_card_line(int'(card.core.timing.line));
    endtask

    // Write a set of case clips straight into the SDRAM models
    task automatic preload_set(int set);
        int words;
        words = 0;
        for (int run = 0; run < cases_run_count(set); run++) begin
            int address, length;
            cases_run(set, run, address, length);
            for (int i = 0; i < length; i++)
                for (int channel = 0; channel < 3; channel++)
                    sdram_store(channel, address + i, cases_run_word(set, run, i, channel));
            words += length;
        end
        $display("tb_top:   %0d words of clip set %0d written into the SDRAM models", words, set);
    endtask

    // Send one memory word array through the bridge, stuffing every 0xF5A5 after the header
    bit stuffing = 1'b1;

    function automatic void send_data(logic [15:0] word);
        send_word(word);
        if (stuffing && word == 16'hF5A5) send_word(16'h0000);
    endfunction

    // Packets of a set are its runs cut into 256-word writes, numbered from zero
    task automatic send_set(int set, int first_packet = 0, int last_packet = 1 << 30);
        int packet;
        packet = 0;
        for (int run = 0; run < cases_run_count(set); run++) begin
            int address, length;
            cases_run(set, run, address, length);
            for (int offset = 0; offset < length; offset += 256) begin
                int count, word_address;
                count = length - offset > 256 ? 256 : length - offset;
                word_address = address + offset;
                if (packet >= first_packet && packet <= last_packet) begin
                    send_word(16'h3000 | 16'(count - 1));
                    send_data(word_address[15:0]);
                    send_data(16'(word_address[24:16]));
                    for (int i = 0; i < count; i++)
                        for (int channel = 0; channel < 3; channel++) begin
                            int value;
                            value = cases_run_word(set, run, offset + i, channel);
                            send_data(value[15:0]);
                            send_data(value[31:16]);
                        end
                    while (bridge.to_card.size() > 4096) #20_000;
                end
                packet++;
            end
        end
    endtask

    function automatic int set_packets(int set);
        int packets;
        packets = 0;
        for (int run = 0; run < cases_run_count(set); run++) begin
            int address, length;
            cases_run(set, run, address, length);
            packets += (length + 255) / 256;
        end
        return packets;
    endfunction

    // Count the words of a set's packets that the parts hold as the set has them
    task automatic count_set(int set, int first_packet, int last_packet, output int matching, output int total);
        int packet;
        matching = 0;
        total = 0;
        packet = 0;
        for (int run = 0; run < cases_run_count(set); run++) begin
            int address, length;
            cases_run(set, run, address, length);
            for (int i = 0; i < length; i++) begin
                bit same;
                if (i % 256 == 0 && i != 0) packet++;
                if (packet < first_packet || packet > last_packet) continue;
                same = 1'b1;
                for (int channel = 0; channel < 3; channel++) begin
                    bit written;
                    int held;
                    held = sdram_word(channel, address + i, written);
                    same &= written && held == cases_run_word(set, run, i, channel);
                end
                matching += same;
                total++;
            end
            packet++;
        end
    endtask

    // Bring the card up with every clip in the parts and the link locked
    task automatic cases_bring_up();
        int start_failures;
        memory_bring_up();
        start_failures = failures.size();
        $display("tb_top: write the clips straight into the SDRAM models");
        for (int run = 0; run < image_run_count(); run++) begin
            int address, length;
            image_run(run, address, length);
            for (int i = 0; i < length; i++)
                for (int channel = 0; channel < 3; channel++)
                    sdram_store(channel, address + i, image_word(run, i, channel));
        end
        preload_set(0);
        scenario_end("preload clips", start_failures);
        link_lock();
        check(led[0], "link LED on while the link and genlock are locked");
        measure_write_latency();
    endtask

    // Start the model at the next input line and the card's layers and outputs with it
    task automatic start_model();
        write_settings();
        for (int p = 0; p < 4; p++) begin
            stage_clip[p] = 40 * p;
            stage_gain[p] = 256 + 64 * p;
            stage_opacity[p] = 1024 - 100 * p;
            stage_enable[p] = 1;
            cases_stage_layer(p, 40 * p, 256 + 64 * p, 1024 - 100 * p, 1);
        end
        stage_clean = '{2, 3};
        cases_stage_clean(0, 2);
        cases_stage_clean(1, 3);
        register_write(12'h00A, 32'h1);
        drain_host();
        wait_lines(FRAME_LINES / 2 + 2);
        wait_input_line(8);
        model_start();
        model_settings();
        compare = 1'b1;
        clear_framing();
    endtask

    // Compare whole fields from the next field start and check that nothing underran
    task automatic compare_fields(int fields, string what, int underruns_least = 0, int underruns_most = 0);
        restart_at(next_field_start());
        run_and_check(fields, what, longint'(1100) * FRAME_LINES * fields * 9 / 10);
        check_underruns(underruns_least, underruns_most, what);
    endtask

    task automatic check_commands(string what);
        check(commands_misplaced == 0,
              $sformatf("%s: every command taken at the first boundary after it, or in the 64-clock window", what));
        check(commands_dropped == 0, $sformatf("%s: no command lost in the boundary clock (%0d)", what, commands_dropped));
        check(commands_sent.size() == 0, $sformatf("%s: every command reached the scheduler (%0d left)", what,
                                                  commands_sent.size()));
    endtask

    // Check the underruns that each player added since the last note
    task automatic check_player_underruns(int expected [4], string what);
        logic [31:0] count;
        for (int p = 0; p < 4; p++) begin
            int added;
            register_read(12'h013 + 16 * p, count, answered);
            added = int'(count[15:0]) - underruns_seen[p];
            underruns_seen[p] = int'(count[15:0]);
            check(answered && added == expected[p], $sformatf("%s: player %0d underruns %0d", what, p, added));
        end
    endtask

    // Whole-run totals of every link, for a check over a sequence of fields
    task automatic link_totals(output longint compared, output longint mismatches);
        compared = 0;
        mismatches = 0;
        for (int link = 0; link < 3; link++) begin
            longint link_compared, link_mismatches;
            scoreboard_totals(link, link_compared, link_mismatches);
            compared += link_compared;
            mismatches += link_mismatches;
        end
    endtask

    // R9 and S2: commands at field boundaries
    task automatic case_commands();
        int start_failures;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        start_failures = failures.size();
        $display("tb_top: cue, cut, still, loop and stop at field boundaries");
        bridge.stall_percent = 0;
        note_underruns();
        link_totals(compared_before, mismatches_before);

        // Cue in raster field 1: a play that keys out after its last field, and an odd loop
        case_command(0, 1, clip_base(0));
        case_command(1, 1, cases_clip_base(CLIP_ODD));
        case_command(1, 3);
        case_command(2, 1, clip_base(2));
        case_command(2, 3);

        // Cue in raster field 2
        wait_input_line(FIELD_TWO_LINE + 10);
        case_command(3, 1, clip_base(3));
        case_command(3, 3);
        wait_lines(FRAME_LINES);

        // Still on the text player and a cut from noise to the odd clip
        wait_input_line(8);
        case_command(2, 4);
        case_command(3, 1, cases_clip_base(CLIP_ODD));
        wait_input_line(FIELD_TWO_LINE + 10);
        case_command(3, 3);

        // One command 100 memory clocks before a boundary and others a few clocks before
        command_before_boundary(0, 1, 100, cases_clip_base(CLIP_STILL));
        command_before_boundary(0, 4, 10);
        command_before_boundary(2, 5, 4);
        command_before_boundary(1, 5, 30);
        wait_lines(FRAME_LINES / 2 + 4);

        run_and_check(2, "commands at boundaries", longint'(1100) * FRAME_LINES);
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("the whole command sequence bit-exact (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check_underruns(0, 0, "commands at boundaries");
        check_commands("commands at boundaries");
        $display("tb_top:   %0d commands arrived within 64 memory clocks of the boundary that took them",
                 command_window_early);
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        check(!led[1], "activity LED off with no underrun and no host write burst");
        scenario_end("commands at field boundaries", start_failures);
    endtask

    // Cue and loop every player on its own clip, in the card and the model
    task automatic loop_players(int base0 = -1, int base1 = -1, int base2 = -1, int base3 = -1);
        int bases [4];
        bases = '{base0, base1, base2, base3};
        for (int p = 0; p < 4; p++) begin
            case_command(p, 1, bases[p] < 0 ? clip_base(p) : bases[p]);
            case_command(p, 3);
        end
    endtask

    // R4: an underrun in mid-line from a decode-domain reset
    task automatic case_underrun();
        int start_failures;
        start_failures = failures.size();
        $display("tb_top: lane underrun in mid-line from a decode-domain reset");
        note_underruns();

        // Aim the reset at the middle of the second active line of field 2
        wait_input_line(FIELD_TWO_LINE + 8);
        @(card.core.timing.line iff card.core.timing.line == 11'(ACTIVE_LINES + 44));
        #(longint'(PIXEL_PS * 1200.0 - write_latency));
        register_write(12'h009, 32'h4);
        wait_lines(3);
        check(underrun_lines.size() != 0 && is_active_line(underrun_lines[$]),
              $sformatf("underrun inside an active line (line %0d)", underrun_lines.size() ? underrun_lines[$] : 0));

        // The rest of the field is keyed out and compared with the model
        run_and_check(1, "keyed out after the underrun", longint'(1100) * FRAME_LINES * 9 / 10);
        check_underruns(1, 3, "decode reset in mid-line");
        check(led[1], "activity LED starts its underrun blink on");
        compare_fields(2, "after the underrun");
        scenario_end("underrun in mid-line", start_failures);
    endtask

    // R6: overwrite a playing row through the bridge with a row of another length
    task automatic case_overwrite();
        int start_failures, address, length, row, field, underran;
        logic [31:0] header;
        start_failures = failures.size();
        $display("tb_top: overwrite of a playing row with a row of another length");
        note_underruns();
        underran = underrun_lines.size();

        // Overwrite row 2 of luma in the field that the noise player shows next, while it plays
        wait_input_line(FIELD_TWO_LINE + 6);
        field = (cases_shown(3) + 1) % 4;
        row = 2;
        address = cases_row(clip_base(3), field, row, 0, length);
        header = {8'hB7, 8'd2, 2'b00, 1'b0, 2'd0, 1'(field & 1), 10'(row)};
        $display("tb_top:   row %0d of field %0d at 0x%06x, %0d words, rewritten as 2 words", row, field, address,
                 length);
        send_word(16'h3000 | 16'd1);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        send_data(header[15:0]);
        send_data(header[31:16]);
        repeat (10) send_data(16'h0000);
        drain_host();

        // Row 2 plays on line 23 or line ACTIVE_LINES + 46 of the next frame
        wait_lines(FRAME_LINES / 2);
        wait_input_line(FIELD_TWO_LINE - 2);
        if (field & 1) wait_input_line(FRAME_LINES);
        check(underrun_lines.size() == underran + 1, $sformatf("one underrun from the header check (%0d)",
                                                               underrun_lines.size() - underran));
        check_player_underruns('{0, 0, 0, 1}, "row of another length");

        // Put the row back, so that the clip plays whole again
        send_word(16'h3000 | 16'd1);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        for (int i = 0; i < 2; i++)
            for (int channel = 0; channel < 3; channel++) begin
                int value;
                value = cases_image_word(address + i, channel);
                send_data(value[15:0]);
                send_data(value[31:16]);
            end
        drain_host();
        compare_fields(2, "after the overwrite");
        scenario_end("overwrite of a playing row", start_failures);
    endtask

    // Host rate counters on the card's bridge and memory clocks
    bit     rate_watch = 1'b0;
    longint bus_clocks, bus_words, bus_strobes, bus_room_short, bus_chip_empty;
    longint bus_in_state [8];
    longint read_ends_empty, read_ends_room, read_ends_answer;
    longint memory_clocks, receive_empty, decoder_held, decoder_on_dma, dma_level_sum, bursts_waiting;
    int     receive_level_most, dma_level_most;
    int     burst_wait_run = 0, burst_wait_line = 0;

    task automatic rate_counters_clear();
        {bus_clocks, bus_words, bus_strobes, bus_room_short, bus_chip_empty} = '0;
        foreach (bus_in_state[i]) bus_in_state[i] = 0;
        {read_ends_empty, read_ends_room, read_ends_answer} = '0;
        {memory_clocks, receive_empty, decoder_held, decoder_on_dma, dma_level_sum, bursts_waiting} = '0;
        receive_level_most = 0;
        dma_level_most = 0;
    endtask

    always @(posedge card.core.clk_bridge) begin
        if (rate_watch) begin
            bus_clocks++;
            if (card.core.bridge.rx_write) bus_words++;
            if (card.core.bridge.read_strobe) bus_strobes++;
            if (!card.core.bridge.rx_room) bus_room_short++;
            if (card.core.bridge.bridge_rxf_n) bus_chip_empty++;
            bus_in_state[int'(card.core.bridge.bus_state)]++;
            if (int'(card.core.bridge.rx_level) > receive_level_most)
                receive_level_most = int'(card.core.bridge.rx_level);

            // Tell why each read burst ends
            if (card.core.bridge.bus_state == 3'd2) begin
                if (card.core.bridge.bridge_rxf_n) read_ends_empty++;
                else if (!card.core.bridge.rx_room) read_ends_room++;
                else if ((card.core.bridge.answer_full || card.core.bridge.tx_word_valid)
                         && card.core.bridge.burst_count >= 8'd64) read_ends_answer++;
            end
        end
    end

    always @(posedge card.core.clk_memory) begin
        if (rate_watch) begin
            int level;
            memory_clocks++;
            if (!card.core.rx_valid) receive_empty++;
            if (card.core.rx_valid && !card.core.rx_ready) decoder_held++;
            if (card.core.packets.part_held) decoder_on_dma++;
            level = int'(10'(card.core.host_import.buffer_write - card.core.host_import.buffer_read));
            dma_level_sum += level;
            if (level > dma_level_most) dma_level_most = level;
            if (card.core.host_write_valid && !card.core.host_write_ready) bursts_waiting++;

            // Log every long stretch without a host burst taken
            if (card.core.host_write_valid && !card.core.host_write_ready) begin
                if (burst_wait_run == 0) burst_wait_line = int'(card.core.deadlines.line);
                burst_wait_run++;
            end else begin
                if (burst_wait_run > 1000)
                    $display("tb_top:     host burst waited %0d memory clocks from scheduler line %0d to %0d, DMA %0d words",
                             burst_wait_run, burst_wait_line, card.core.deadlines.line, level);
                burst_wait_run = 0;
            end
        end
    end

    function automatic void rate_counters_report();
        $display("tb_top:   bridge bus: %0d clocks, words in %0.2f%%, RD_N low %0.2f%%, RXF_N high %0.2f%%, room short %0.2f%%",
                 bus_clocks, 100.0 * bus_words / bus_clocks, 100.0 * bus_strobes / bus_clocks,
                 100.0 * bus_chip_empty / bus_clocks, 100.0 * bus_room_short / bus_clocks);
        $display("tb_top:   bus states: idle %0d, open %0d, read %0d, turn %0d, write %0d, write wait %0d",
                 bus_in_state[0], bus_in_state[1], bus_in_state[2], bus_in_state[3], bus_in_state[4],
                 bus_in_state[5]);
        $display("tb_top:   read bursts ended by RXF_N %0d, by FIFO room %0d, by a waiting answer %0d",
                 read_ends_empty, read_ends_room, read_ends_answer);
        $display("tb_top:   receive FIFO level at most %0d words", receive_level_most);
        $display("tb_top:   memory side: %0d clocks, decoder starved %0.2f%%, held %0.2f%% (%0.2f%% on the DMA)",
                 memory_clocks, 100.0 * receive_empty / memory_clocks, 100.0 * decoder_held / memory_clocks,
                 100.0 * decoder_on_dma / memory_clocks);
        $display("tb_top:   DMA buffer %0.1f words on average, %0d at most, a burst waits on the scheduler %0.2f%%",
                 real'(dma_level_sum) / memory_clocks, dma_level_most, 100.0 * bursts_waiting / memory_clocks);
    endfunction

    // R11: four raw players, a page crossing in every row, host writes at the bridge's rate
    task automatic case_worst_case();
        int start_failures;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        logic [31:0] words_before, words_after, slack;
        int address, sent;
        real started, lines;
        start_failures = failures.size();
        $display("tb_top: four raw players with a page crossing in every row and host writes at full rate");
        link_totals(compared_before, mismatches_before);
        loop_players(cases_clip_base(CLIP_RAW), cases_clip_base(CLIP_RAW + 1), cases_clip_base(CLIP_RAW + 2),
                     cases_clip_base(CLIP_RAW + 3));
        wait_lines(FRAME_LINES + 4);
        note_underruns();

        // Start a new least-slack period where a read does so
        for (int p = 0; p < 4; p++) register_read(12'h014 + 16 * p, slack, answered);

        // Keep the bridge queue full of 256-word writes to the scratch area
        register_read(12'h007, words_before, answered);
        sent = 0;
        started = $realtime;
        rate_counters_clear();
        rate_watch = 1'b1;
        address = SCRATCH_BASE;
        while (longint'($realtime - started) < longint'(LINE_PS * FRAME_LINES * 1.5)) begin
            if (bridge.to_card.size() < 3000) begin
                send_word(16'h3000 | 16'd255);
                send_data(address[15:0]);
                send_data(16'(address[24:16]));
                for (int i = 0; i < 256 * 6; i++) send_data(16'(i & 16'h0FFF));
                sent += 256;
                address = address + 256 >= SCRATCH_BASE + 16384 ? SCRATCH_BASE : address + 256;
            end
            #1_000_000;
        end

        // Time the intake until the chip has handed over its last word
        // The count register is read only later, because words still in the
        // card's buffers have not reached the scheduler yet.
        while (bridge.to_card.size() != 0) #10_000;
        lines = ($realtime - started) / LINE_PS;
        rate_watch = 1'b0;
        rate_counters_report();
        $display("tb_top:   %0d host words in %0.2f lines, %0.1f words a line", sent, lines, real'(sent) / lines);
        check(real'(sent) / lines >= 492.0,
              $sformatf("host writes at the bridge's 200 MB/s, 492 words a line after packet headers (%0.1f)",
                        real'(sent) / lines));

        // Check that every word reached the scheduler
        wait_lines(4);
        register_read(12'h007, words_after, answered);
        check(answered && words_after - words_before == sent,
              $sformatf("every host word taken by the scheduler (%0d of %0d)", words_after - words_before, sent));
        for (int p = 0; p < 4; p++) begin
            register_read(12'h014 + 16 * p, slack, answered);
            $display("tb_top:   player %0d least slack %0d memory clocks", p, $signed(slack[15:0]));
            check(answered && $signed(slack[15:0]) > 0, $sformatf("player %0d least slack above zero (%0d)", p,
                                                                 $signed(slack[15:0])));
        end
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("raw players bit-exact (%0d of %0d words wrong)", mismatches_after - mismatches_before,
                        compared_after - compared_before));
        check_underruns(0, 0, "raw players at full host rate");
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end("raw players with page crossings and host writes", start_failures);
    endtask

    // S1: the link returns at a random phase and the outputs restart as planned
    int rephase_index = 0;

    task automatic case_return(real jump_lines);
        int start_failures;
        logic [31:0] status;
        real restored, relocked;
        string where;
        longint start_compared [3], start_mismatches [3], start_unknown [3];
        start_failures = failures.size();
        rephase_index++;
        $display("tb_top: link return %0d, the input %0.2f lines later than before", rephase_index, jump_lines);
        note_underruns();
        for (int link = 0; link < 3; link++) begin
            scoreboard_totals(link, start_compared[link], start_mismatches[link]);
            start_unknown[link] = scoreboard_unknown(link);
        end

        // Pull the link at a random point of a line and let the players follow the card.
        // The model runs its raster on holdover and is compared word for word.
        wait_input_line(1 + $urandom_range(FRAME_LINES - 1));
        #(longint'($urandom_range(29000)) * 1000);
        follow_card();
        link_returned = 1'b0;
        link_away = 1'b1;
        link_connected = 1'b0;
        model_link_pull();
        wait_lines(2);
        mixer.jump_ps = jump_lines * LINE_PS;
        wait_lines(6);
        register_read(12'h002, status, answered);
        check(answered && !status[0] && status[3], $sformatf("link lost and holdover (STATUS 0x%08x)", status));
        check(led[0], "link LED starts its holdover blink on");
        link_connected = 1'b1;
        link_returned = 1'b1;
        restored = $realtime;
        poll_status(0, 40000, ready, status);
        relocked = $realtime;
        check(ready, $sformatf("relocked after %0.2f ms", (relocked - restored) * 1.0e-9));
        wait_lines(2);
        link_away = 1'b0;
        if (!case_rephased) begin
            following = 1'b0;
            cases_card_in_step();
            where = case_stepped ? "onto the next line, not a jump" : "in step, no re-phase";
        end else begin
            where = $sformatf("output line %0d position %0d (%s) to input line %0d (%s)", rephase_from_line,
                              rephase_from_position, is_active_line(rephase_from_line) ? "active" : "blanking",
                              rephase_to_line, is_active_line(rephase_to_line) ? "active" : "blanking");
            if (field_of(rephase_from_line) != field_of(rephase_to_line)) where = {where, ", other field"};
            if (lines_to_field_start(rephase_to_line) <= 5) where = {where, ", input a few lines before a field start"};
        end
        $display("tb_top:   re-phase %0d: %s", rephase_index, where);
        wait_lines(45);
        run_and_check(4, $sformatf("after return %0d", rephase_index), longint'(1100) * FRAME_LINES * 4 * 9 / 10);
        check_underruns(0, 0, $sformatf("after return %0d", rephase_index));
        for (int link = 0; link < 3; link++) begin
            longint compared, mismatches;
            scoreboard_totals(link, compared, mismatches);
            check(mismatches == start_mismatches[link],
                  $sformatf("return %0d: link %0d bit-exact from the pull on, %0d words (%0d wrong, %0d unknown)",
                            rephase_index, link, compared - start_compared[link], mismatches - start_mismatches[link],
                            scoreboard_unknown(link) - start_unknown[link]));
        end
        for (int p = 0; p < 4; p++) begin
            logic [31:0] slack;
            register_read(12'h014 + 16 * p, slack, answered);
            $display("tb_top:   player %0d least slack %0d memory clocks", p, $signed(slack[15:0]));
        end
        scenario_end($sformatf("link return %0d", rephase_index), start_failures);
    endtask

    // R3: a rate change from 59.94 to 50 and back, the outputs exact after each relock
    task automatic set_mixer_rate(bit fields5994, bit framing5994);
        wait_input_line(FRAME_LINES);
        mixer_rate = fields5994;
        cases_rate(!framing5994);
        program_sink.line_clocks = framing5994 ? 2200 : 2640;
        clean1_sink.line_clocks = program_sink.line_clocks;
        clean2_sink.line_clocks = program_sink.line_clocks;
    endtask

    task automatic case_rate_change(bit to_5994);
        int start_failures;
        logic [31:0] status;
        real changed;
        start_failures = failures.size();
        $display("tb_top: rate change to %s fields", to_5994 ? "59.94" : "50");
        note_underruns();
        follow_card();
        set_mixer_rate(to_5994, to_5994);
        changed = $realtime;
        model_start();
        model_settings();
        wait_lines(8);
        register_read(12'h002, status, answered);
        check(answered && !status[0] && status[3], $sformatf("link lost and holdover (STATUS 0x%08x)", status));
        poll_status(0, 60000, ready, status);
        check(ready && status[2] == to_5994 && vcxo_rate_select == to_5994,
              $sformatf("relocked at the new rate after %0.2f ms (STATUS 0x%08x)", ($realtime - changed) * 1.0e-9,
                        status));
        check($realtime - changed < (to_5994 ? 33.4e9 : 40.0e9), "relock within two fields of the new rate");
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, $sformatf("at %s fields", to_5994 ? "59.94" : "50"));
        scenario_end($sformatf("rate change to %s", to_5994 ? "59.94" : "50"), start_failures);
    endtask

    // A 60.00-field input is reported and never taken for 50
    task automatic case_unsupported_rate(real hold_ms);
        int start_failures, taken_for_50;
        logic [31:0] status, steering_before, steering_after;
        real started;
        start_failures = failures.size();
        $display("tb_top: a 60.00-field input for %0.1f ms", hold_ms);
        if (compare) follow_card();
        set_mixer_rate(1'b0, 1'b1);
        started = $realtime;
        clear_framing();
        taken_for_50 = 0;
        wait_lines(20);
        register_read(12'h006, steering_before, answered);
        while ($realtime - started < hold_ms * 1.0e9) begin
            wait_lines(20);
            register_read(12'h002, status, answered);
            if (answered && (!status[2] || !vcxo_rate_select)) taken_for_50++;
        end
        register_read(12'h006, steering_after, answered);
        check(answered && steering_after[15:0] == steering_before[15:0],
              $sformatf("VCXO steering held (%0d, %0d, VCXO %0.1f ppm)", steering_before[15:0], steering_after[15:0],
                        vcxo_ppm));
        check(answered && status[11], $sformatf("unsupported rate reported in STATUS bit 11 (0x%08x)", status));
        check(answered && !status[0] && status[3], $sformatf("link not locked and genlock on holdover (0x%08x)", status));
        check(taken_for_50 == 0, $sformatf("never taken for 50 fields (%0d reads showed 50)", taken_for_50));
        check(output_breaks() == 0, $sformatf("outputs kept on the local raster (%0d breaks)", output_breaks()));
        if (!compare) check(!led[0], "link LED off, the link never locked");
        check(program_sink.longest_period < 13468.0 * 1.001 * 1.0003 && program_sink.shortest_period > 13468.0 * 1.001 * 0.9997,
              $sformatf("output clock within 300 ppm of the 59.94 rate (%0.1f to %0.1f ps)", program_sink.shortest_period,
                        program_sink.longest_period));
        scenario_end("60.00-field input reported", start_failures);
    endtask

    // S4: the clock pair returns long before valid data
    task automatic case_clock_before_data(real early_ms);
        int start_failures;
        logic [31:0] status;
        real returned;
        bit failed_seen;
        start_failures = failures.size();
        $display("tb_top: clock pair back %0.1f ms before the data", early_ms);
        note_underruns();
        follow_card();
        link_connected = 1'b0;
        wait_lines(8);
        force link_rx_data = 4'h0;
        link_connected = 1'b1;
        failed_seen = 1'b0;
        for (int i = 0; i < int'(early_ms); i++) begin
            #1_000_000_000;
            register_read(12'h002, status, answered);
            failed_seen |= answered && status[4];
        end
        check(failed_seen, "training failed reported while the data pairs are dead");
        release link_rx_data;
        returned = $realtime;
        poll_status(0, 40000, ready, status);
        check(ready && $realtime - returned < 33.4e9,
              $sformatf("locked %0.2f ms after the data returned", ($realtime - returned) * 1.0e-9));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, "after the data returned");
        scenario_end("clock before data", start_failures);
    endtask

    // PC2: a cue right behind the last write of its clip, close before a boundary
    //
    // The clip goes in over stale content. Its first luma data word is then made stale again
    // in the parts and written once more through the bridge, just ahead of the cue, so that
    // the row fetched after the boundary shows the stale word unless the fence holds the cue.
    real last_host_done = 0.0;

    initial begin
        wait (case_group);
        forever begin
            @(posedge card.core.host_write_done);
            last_host_done = $realtime;
        end
    end

    task automatic case_fenced_cue();
        int start_failures, matching, total, address, length;
        real wait_ps, done_before;
        start_failures = failures.size();
        $display("tb_top: PC2, cue behind the writes of its clip, over stale content");
        preload_set(1);
        bridge.stall_percent = 0;
        send_set(2);
        drain_host();
        register_write(12'h004, 32'h1);
        register_read(12'h004, value, answered);
        count_set(2, 0, 1 << 30, matching, total);
        check(matching == total, $sformatf("fenced clip whole in the parts (%0d of %0d words)", matching, total));
        check(led[1], "activity LED on after host write bursts");

        // Make the first luma data word of field 0 stale and send it again ahead of the cue
        address = cases_row(cases_clip_base(CLIP_FENCED), 0, 0, 0, length) + 1;
        for (int channel = 0; channel < 3; channel++) sdram_store(channel, address, ~cases_image_word(address, channel));
        register_write(12'h010 + 16 * 1, 32'(cases_clip_base(CLIP_FENCED) >> 1));
        wait_input_line(8);
        @(card.core.timing.line iff card.core.timing.line == 11'(FIELD_TWO_LINE - 1));
        wait_ps = LINE_PS + 5.0 * MEMORY_PS - 30.0 * MEMORY_PS - 2.0 * write_latency;
        if (wait_ps > 0.0) #(longint'(wait_ps));
        done_before = last_host_done;
        if (plant == 12) address = address + 2;
        send_word(16'h3000);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        for (int channel = 0; channel < 3; channel++) begin
            int word;
            word = cases_image_word(address, channel);
            send_data(word[15:0]);
            send_data(word[31:16]);
        end
        case_command(1, 1, cases_clip_base(CLIP_FENCED), 1'b0);
        case_command(1, 3);
        wait (commands_sent.size() == 0);
        $display("tb_top:   last host write done %0.0f memory clocks before the cue reached the scheduler",
                 (cue_arrival[1] - last_host_done) / MEMORY_PS);
        check(last_host_done > done_before && last_host_done < cue_arrival[1],
              "the cue passed the fence only after its clip's last write was done");
        wait_lines(FRAME_LINES);
        compare_fields(2, "fenced clip");
        scenario_end("PC2 fenced cue", start_failures);
    endtask

    // PC9: a bridge-domain reset with writes in the crossing, then the rest without a resync
    task automatic case_bridge_reset_import();
        int start_failures, matching, total, runs;
        logic [31:0] status, state;
        start_failures = failures.size();
        $display("tb_top: PC9, bridge reset with clip writes in the crossing");
        runs = set_packets(3);
        bridge.stall_percent = 0;
        register_read(12'h002, status, answered);

        // First half of the clip, the reset, then the rest and its cue with no resync
        send_set(3, 0, runs / 2 - 1);
        register_write(12'h009, 32'h8);
        send_set(3, runs / 2, runs - 1);
        register_write(12'h010 + 16 * 2, 32'(cases_clip_base(CLIP_BRIDGE_RESET) >> 1));
        register_write(12'h011 + 16 * 2, 32'd1);
        drain_host();
        wait_lines(4);
        count_set(3, runs / 2, runs - 1, matching, total);
        check(matching == 0, $sformatf("no word behind the reset written (%0d of %0d)", matching, total));
        status_after_loss(status, answered);
        check(answered && status[5], $sformatf("import lost set (STATUS 0x%08x)", status));
        register_read(12'h012 + 16 * 2, state, answered);
        check(answered && state[2:0] == 3'd2, $sformatf("the cue never reached player 2 (STATE 0x%08x)", state));

        // Recover: reload, clear with the new count, cue
        send_set(3);
        register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));
        register_read(12'h002, status, answered);
        count_set(3, 0, 1 << 30, matching, total);
        check(matching == total, $sformatf("clip whole after the reload (%0d of %0d)", matching, total));
        wait_input_line(8);
        case_command(2, 1, cases_clip_base(CLIP_BRIDGE_RESET));
        case_command(2, 3);
        register_read(12'h002, status, answered);
        check(answered && !status[5] && !status[6], $sformatf("loss cleared and cue taken (STATUS 0x%08x)", status));
        wait_lines(FRAME_LINES);
        compare_fields(2, "clip after the bridge reset");
        scenario_end("PC9 bridge reset in mid-import", start_failures);
    endtask

    // Settings commit
    //
    // The testbench mirrors the staged keyer set. At each commit write that reaches the
    // register bus it works out the boundary from the memory domain's line: the next one,
    // or the one after when the line is the last of a field (the guard window). The model
    // takes the mirrored set there, and every held command must be latched there too.
    int stage_clip [4], stage_gain [4], stage_opacity [4], stage_enable [4], stage_clean [2];
    int commits_written = 0;

    task automatic stage_layer(int p, int clip, int gain, int opacity, int enable);
        stage_clip[p] = clip;
        stage_gain[p] = gain;
        stage_opacity[p] = opacity;
        stage_enable[p] = enable;
        register_write(12'h015 + 16 * p, 32'(clip));
        register_write(12'h016 + 16 * p, 32'(gain));
        register_write(12'h017 + 16 * p, 32'(opacity));
        register_write(12'h018 + 16 * p, 32'(enable));
        cases_stage_layer(p, clip, gain, opacity, enable);
    endtask

    task automatic stage_clean_outputs(int first, int second);
        stage_clean = '{first, second};
        register_write(12'h005, 32'(first) | (32'(second) << 4));
        cases_stage_clean(0, first);
        cases_stage_clean(1, second);
    endtask

    initial begin
        wait (case_group);
        forever begin
            @(posedge card.core.register_write);
            if (card.core.register_address == 10'h00A && card.core.register_write_data[0]) begin
                int line, boundary;
                line = int'(card.core.deadlines.line);
                if (line == FIELD_TWO_LINE - 1) boundary = 1;
                else if (line == FRAME_LINES) boundary = FIELD_TWO_LINE;
                else boundary = line >= FIELD_TWO_LINE ? 1 : FIELD_TWO_LINE;
                commits_written++;
                cases_commit_at(boundary);
                foreach (commands_sent[i])
                    if (commands_sent[i].commit_line == -2) commands_sent[i].commit_line = boundary;
                $display("tb_top:   commit %0d written at memory-domain line %0d, due at line %0d", commits_written,
                         line, boundary);
            end
        end
    end

    task automatic commit();
        register_write(12'h00A, 32'h1);
    endtask

    // Commit a given number of memory clocks before the next field boundary, counted from
    // where the memory domain sees it
    task automatic commit_before_boundary(int clocks);
        real wait_ps;
        int lines;
        lines = 1 + clocks / 3707;
        @(card.core.timing.line iff card.core.timing.line == 11'(FIELD_TWO_LINE - lines)
                                    || card.core.timing.line == 11'(FRAME_LINES + 1 - lines));
        wait_ps = real'(lines) * LINE_PS + 5.0 * MEMORY_PS - real'(clocks) * MEMORY_PS - write_latency;
        if (wait_ps > 0.0) #(longint'(wait_ps));
        commit();
    endtask

    task automatic read_commit(output logic [31:0] value);
        register_read(12'h00A, value, answered);
    endtask

    task automatic case_commit();
        int start_failures, applied_before, written_before;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        logic [31:0] commit_state, read_back;
        start_failures = failures.size();
        $display("tb_top: settings commit with held commands, writes that straddle boundaries");
        bridge.stall_percent = 0;
        note_underruns();
        link_totals(compared_before, mismatches_before);
        read_commit(commit_state);
        applied_before = int'(commit_state[15:8]);
        written_before = commits_written;

        // Mid-field: new layers and clean outputs with a held cue and a held stop
        wait_input_line(8);
        for (int p = 0; p < 4; p++) stage_layer(p, 100 + 20 * p, 300 - 10 * p, 700 + 50 * p, 1);
        stage_clean_outputs(1, 0);
        register_read(12'h015 + 16 * 2, read_back, answered);
        check(answered && read_back == 32'(stage_clip[2]), $sformatf("KEY_CLIP reads the staged value (%0d)", read_back));
        case_command(1, 1, cases_clip_base(CLIP_STILL), 1'b1, 1'b1);
        case_command(1, 4, -1, 1'b0, 1'b1);
        case_command(2, 5, -1, 1'b0, 1'b1);
        commit();
        read_commit(commit_state);
        check(answered && commit_state[0], $sformatf("commit pending after the write (0x%08x)", commit_state));
        wait_lines(FRAME_LINES / 2 + 2);
        read_commit(commit_state);
        check(answered && !commit_state[0] && int'(commit_state[15:8]) == applied_before + 1,
              $sformatf("commit applied and counted (0x%08x)", commit_state));

        // Staged writes that straddle a boundary, then a commit mid-field
        wait_input_line(FIELD_TWO_LINE - 2);
        stage_layer(0, 10, 512, 1024, 1);
        stage_layer(1, 0, 256, 300, 0);
        wait_input_line(FIELD_TWO_LINE + 3);
        stage_layer(2, 60, 400, 900, 1);
        case_command(2, 1, clip_base(2), 1'b1, 1'b1);
        case_command(2, 3, -1, 1'b0, 1'b1);
        wait_input_line(FIELD_TWO_LINE + 10);
        commit();
        wait_lines(FRAME_LINES / 2);

        // A commit inside the guard window waits for the boundary after next
        stage_layer(3, 200, 256, 512, 1);
        stage_clean_outputs(3, 2);
        commit_before_boundary(1000);
        wait_lines(FRAME_LINES / 2 + 4);

        // A commit a few clocks before a boundary, and one just before the window opens
        stage_layer(1, 30, 256, 1024, 1);
        case_command(1, 3, -1, 1'b0, 1'b1);
        commit_before_boundary(6);
        wait_lines(FRAME_LINES);
        stage_layer(0, 0, 256, 1024, 1);
        commit_before_boundary(3707 + 40);
        wait_lines(FRAME_LINES / 2 + 4);

        // Two commits before one boundary: the later set wins, both commands are released
        wait_input_line(6);
        stage_layer(2, 5, 300, 1024, 1);
        case_command(2, 1, cases_clip_base(CLIP_ODD), 1'b1, 1'b1);
        commit();
        stage_layer(2, 15, 280, 800, 1);
        case_command(2, 3, -1, 1'b0, 1'b1);
        commit();
        wait_lines(FRAME_LINES + 4);

        run_and_check(2, "settings commit", longint'(1100) * FRAME_LINES);
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("every commit whole at one boundary, bit-exact (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check(commands_split == 0, $sformatf("held commands at the boundary of their commit (%0d split)", commands_split));
        read_commit(commit_state);
        check(answered && !commit_state[0] && int'(commit_state[15:8]) == (applied_before + commits_written - written_before) % 256,
              $sformatf("%0d commits counted (0x%08x)", commits_written - written_before, commit_state));
        check_underruns(0, 0, "settings commit");
        check_commands("settings commit");
        scenario_end("settings commit", start_failures);
    endtask

    // Packet stuffing: a stuffed 0xF5A5 in data, a 0xF5A5 0xC3C3 pair of data inside a memory
    // write during a discard, and a resynchronization inside a packet
    localparam int STUFF_BASE = SCRATCH_BASE + 24'h8000;

    task automatic send_memory_word(logic [31:0] channel [3]);
        for (int channel_index = 0; channel_index < 3; channel_index++) begin
            send_data(channel[channel_index][15:0]);
            send_data(channel[channel_index][31:16]);
        end
    endtask

    task automatic case_stuffing();
        int start_failures, address;
        logic [31:0] status, words_before, words_after, state, word [3], held;
        bit written;
        start_failures = failures.size();
        $display("tb_top: stuffed words and resynchronization inside packets");
        register_read(12'h007, words_before, answered);

        // A stuffed 0xF5A5 in the address and the data is data, and the stuffing word is dropped
        address = STUFF_BASE;
        word = '{32'h1234F5A5, 32'hF5A5C3C3, 32'h0000F5A5};
        send_word(16'h3000);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        send_memory_word(word);
        register_write(12'h004, 32'h1);
        register_read(12'h007, words_after, answered);
        check(answered && words_after == words_before + 1, $sformatf("one memory word counted (%0d)",
                                                                     words_after - words_before));
        for (int channel = 0; channel < 3; channel++) begin
            held = sdram_word(channel, address, written);
            check(written && held == word[channel], $sformatf("stuffed word in channel %0d written whole (0x%08x)",
                                                               channel, held));
        end

        // A data pair 0xF5A5 0xC3C3 inside a memory write during a discard does not end it. The
        // words after the pair would stop player 0 if it did.
        send_word(16'h7000);
        address = STUFF_BASE + 2;
        send_word(16'h3000);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        word = '{32'hC3C3F5A5, 32'h00051011, 32'h00000000};
        send_memory_word(word);
        resynchronize();
        register_read(12'h002, status, answered);
        check(answered && status[7], $sformatf("protocol error set by the unknown header (STATUS 0x%08x)", status));
        register_read(12'h012, state, answered);
        check(answered && state[2:0] == 3'd2, $sformatf("the discard ran to the real resynchronization (STATE 0x%08x)",
                                                        state));
        held = sdram_word(0, address, written);
        check(!written, "no word of the discarded memory write written");
        register_write(12'h003, 32'h80);

        // A resynchronization inside a memory write abandons it after the words already whole
        address = STUFF_BASE + 4;
        send_word(16'h3003);
        send_data(address[15:0]);
        send_data(16'(address[24:16]));
        word = '{32'h11111111, 32'h22222222, 32'h33333333};
        send_memory_word(word);
        send_memory_word(word);
        resynchronize();
        register_write(12'h004, 32'h1);
        register_read(12'h002, status, answered);
        check(answered && status[7], $sformatf("protocol error set by the resynchronization inside a packet (STATUS 0x%08x)",
                                               status));
        begin
            int whole, later;
            whole = 0;
            later = 0;
            for (int i = 0; i < 4; i++) begin
                held = sdram_word(0, address + i, written);
                if (i < 2 && written && held == 32'h11111111) whole++;
                if (i >= 2 && written) later++;
            end
            check(whole == 2 && later == 0, $sformatf("the two whole words written and none after (%0d, %0d)", whole,
                                                      later));
        end
        register_write(12'h003, 32'h80);
        register_read(12'h002, status, answered);
        check(answered && !status[7], $sformatf("protocol error cleared (STATUS 0x%08x)", status));
        scenario_end("stuffed words and resynchronization inside packets", start_failures);
    endtask

    // Groups
    task automatic run_cases();
        int returns;
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end
        returns = 2;
        void'($value$plusargs("returns=%d", returns));

        if (scenarios == "cases_unsupported") begin
            memory_bring_up();
            case_unsupported_rate(9.0);
            return;
        end

        cases_bring_up();
        start_model();
        case (scenarios)
            "cases_commands": case_commands();
            "cases_players": case_players();
            "cases_commit": begin
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_commit();
            end
            "cases_faults": begin
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_underrun();
                case_overwrite();
                case_worst_case();
            end
            "cases_protocol": begin
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_fenced_cue();
                case_bridge_reset_import();
                case_stuffing();
                case_partial_words();
            end
            "cases_rephase": begin
                loop_players();
                wait_lines(FRAME_LINES + 4);
                for (int i = 0; i < returns; i++)
                    case_return(real'($urandom_range(FRAME_LINES * 100 - 1)) / 100.0);
            end
            "cases_rate": begin
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_rate_change(1'b0);
                case_rate_change(1'b1);
                case_clock_before_data(9.0);
                case_unsupported_rate(9.0);
                case_rate_change(1'b1);
            end
            default: failures.push_back({"unknown case group ", scenarios});
        endcase
    endtask
