// Play and loop after a still, a stop and an ended play

    import "DPI-C" function int cases_state(int player);

    localparam int CLIP_EIGHT = 9, CLIP_TWO = 10, CLIP_THREE = 11, CLIP_FIVE = 12, CLIP_OTHER_EIGHT = 13;
    localparam int PLAYER_CUE = 1, PLAYER_PLAY = 2, PLAYER_LOOP = 3, PLAYER_STILL = 4, PLAYER_STOP = 5;

    // Raster fields are counted from the first one that a cue of the group plays, which has
    // parity 0. A command is written in the middle of its field and taken at the next boundary.
    typedef struct {
        int field;
        int player;
        int command;
        int clip;
    } player_step_t;

    typedef struct {
        int          field;
        logic [31:0] state [4];
    } player_reads_t;

    typedef struct {
        string name;
        int    first;
        int    last;
        int    clean [2];
        string label [4];
    } player_phase_t;

    player_step_t  player_steps [$];
    player_reads_t player_reads [$];
    player_phase_t player_phases [$];

    function automatic void player_step(int field, int player, int command, int clip = -1);
        player_steps.push_back('{field, player, command, clip});
    endfunction

    // Expected STATE of the four players in the active lines of a field: field shown last in
    // bits 31:16, mode in bits 2:0 (0 stopped, 1 play, 2 loop, 3 still, 4 cued). A field of
    // 0xFFFF leaves bits 31:16 unchecked. It is given where the interface guide leaves those
    // bits unspecified: a cued clip waiting for field 0, and a stop before field 0 went on air.
    function automatic void player_expect(int field, logic [31:0] s0, logic [31:0] s1, logic [31:0] s2,
                                          logic [31:0] s3);
        player_reads_t item;
        item.field = field;
        item.state = '{s0, s1, s2, s3};
        player_reads.push_back(item);
    endfunction

    function automatic int player_phase_of(int field);
        foreach (player_phases[i])
            if (field >= player_phases[i].first && field <= player_phases[i].last) return i;
        return -1;
    endfunction

    // Build the script of the group
    task automatic player_script();
        player_phase_t phase;

        // Still on frame 1 of an eight-field clip, then play and loop from either field
        phase.name = "after a still";
        phase.first = 0;
        phase.last = 12;
        phase.clean = '{0, 2};
        phase.label = '{"play after a still on field 3", "loop after a still on field 3",
                        "play after a still on field 2", "loop after a still on field 2"};
        player_phases.push_back(phase);
        for (int p = 0; p < 4; p++) begin
            player_step(-1, p, PLAYER_CUE, CLIP_EIGHT);
            player_step(-1, p, PLAYER_LOOP);
            player_step(2, p, PLAYER_STILL);
        end
        player_step(5, 0, PLAYER_PLAY);
        player_step(5, 1, PLAYER_LOOP);
        player_step(6, 2, PLAYER_PLAY);
        player_step(6, 3, PLAYER_LOOP);
        player_expect(3, 'h30003, 'h30003, 'h30003, 'h30003);
        player_expect(4, 'h20003, 'h20003, 'h20003, 'h20003);
        player_expect(6, 'h40001, 'h40002, 'h20003, 'h20003);
        player_expect(7, 'h50001, 'h50002, 'h30001, 'h30002);
        player_expect(10, 'h70000, 'h00002, 'h60001, 'h60002);
        player_expect(12, 'h70000, 'h20002, 'h70000, 'h00002);

        // Players 0 and 1 are cued again, so that every case of this stretch starts from a
        // state that the card reached by the rule
        phase.name = "after a stop";
        phase.first = 13;
        phase.last = 21;
        phase.clean = '{0, 1};
        phase.label = '{"play after a stop", "loop after a still and a stop",
                        "play and loop after an ended play of 8 fields", "loop after a stop"};
        player_phases.push_back(phase);
        player_step(12, 0, PLAYER_CUE, CLIP_EIGHT);
        player_step(12, 1, PLAYER_CUE, CLIP_EIGHT);
        player_step(12, 1, PLAYER_LOOP);
        player_step(13, 2, PLAYER_PLAY);
        player_step(13, 3, PLAYER_STOP);
        player_step(14, 2, PLAYER_LOOP);
        player_step(14, 3, PLAYER_LOOP);
        player_step(15, 1, PLAYER_STILL);
        player_step(16, 0, PLAYER_STOP);
        player_step(17, 0, PLAYER_PLAY);
        player_step(17, 1, PLAYER_STOP);
        player_step(18, 1, PLAYER_LOOP);
        player_expect(13, 'hFFFF0004, 'hFFFF0004, 'h70000, 'h10002);
        player_expect(14, 'h00001, 'h00002, 'h70000, 'h10000);
        player_expect(15, 'h10001, 'h10002, 'h70002, 'h10002);
        player_expect(16, 'h20001, 'h00003, 'h00002, 'h20002);
        player_expect(18, 'h20001, 'h10000, 'h20002, 'h40002);
        player_expect(19, 'h30001, 'h10002, 'h30002, 'h50002);
        player_expect(20, 'h40001, 'h20002, 'h40002, 'h60002);

        // Short clips played to their end, then looped on either parity
        phase.name = "after an ended play";
        phase.first = 22;
        phase.last = 31;
        phase.clean = '{0, 3};
        phase.label = '{"loop after an ended play of 2 fields", "loop after an ended play of 3 fields",
                        "play and loop after an ended play of 5 fields",
                        "loop after an ended play of 3 fields on the parity of field 0"};
        player_phases.push_back(phase);
        player_step(21, 0, PLAYER_CUE, CLIP_TWO);
        player_step(21, 1, PLAYER_CUE, CLIP_THREE);
        player_step(21, 2, PLAYER_CUE, CLIP_FIVE);
        player_step(21, 3, PLAYER_CUE, CLIP_THREE);
        player_step(24, 0, PLAYER_LOOP);
        player_step(25, 3, PLAYER_LOOP);
        player_step(26, 1, PLAYER_LOOP);
        player_step(27, 2, PLAYER_PLAY);
        player_step(28, 2, PLAYER_LOOP);
        player_expect(22, 'h00001, 'h00001, 'h00001, 'h00001);
        player_expect(24, 'h10000, 'h20001, 'h20001, 'h20001);
        player_expect(25, 'h10002, 'h20000, 'h30001, 'h20000);
        player_expect(26, 'h00002, 'h20000, 'h40001, 'h00002);
        player_expect(27, 'h10002, 'h20002, 'h40000, 'h10002);
        player_expect(28, 'h00002, 'h00002, 'h40000, 'h20002);
        player_expect(29, 'h10002, 'h10002, 'h40002, 'h10002);
        player_expect(30, 'h00002, 'h20002, 'h00002, 'h00002);
        player_expect(31, 'h10002, 'h10002, 'h10002, 'h10002);

        // Cues taken on parity 1 wait for field 0, and a stop comes before it goes on air.
        // Players 0 and 1 are started on parity 1 and wait one more field, players 2 and 3
        // start on parity 0.
        phase.name = "after a stop before field 0";
        phase.first = 32;
        phase.last = 36;
        phase.clean = '{0, 3};
        phase.label = '{"play on parity 1 after a stop before field 0", "loop on parity 1 after a stop before field 0",
                        "play on parity 0 after a stop before field 0", "loop on parity 0 after a stop before field 0"};
        player_phases.push_back(phase);
        for (int p = 0; p < 4; p++) begin
            player_step(32, p, PLAYER_CUE, CLIP_EIGHT);
            player_step(33, p, PLAYER_STOP);
        end
        player_step(34, 0, PLAYER_PLAY);
        player_step(34, 1, PLAYER_LOOP);
        player_step(35, 2, PLAYER_PLAY);
        player_step(35, 3, PLAYER_LOOP);
        player_expect(33, 'hFFFF0004, 'hFFFF0004, 'hFFFF0004, 'hFFFF0004);
        player_expect(34, 'hFFFF0000, 'hFFFF0000, 'hFFFF0000, 'hFFFF0000);
        player_expect(35, 'hFFFF0001, 'hFFFF0002, 'hFFFF0000, 'hFFFF0000);
        player_expect(36, 'h00001, 'h00002, 'h00001, 'h00002);

        // Player 0 plays the eight-field clip to its end, and the other eight-field clip is
        // then cued and stopped before its field 0 goes on air. The still that follows must
        // show frame 0 of the new clip, not the frame of the old clip's last field.
        phase.name = "still after a stop before field 0";
        phase.first = 37;
        phase.last = 54;
        phase.clean = '{0, 1};
        phase.label = '{"still after a stop before a cued clip's field 0", "loop beside the still",
                        "play to its end beside the still", "loop beside the still"};
        player_phases.push_back(phase);
        player_step(36, 0, PLAYER_CUE, CLIP_EIGHT);
        player_step(46, 0, PLAYER_CUE, CLIP_OTHER_EIGHT);
        player_step(47, 0, PLAYER_STOP);
        player_step(48, 0, PLAYER_STILL);
        player_expect(37, 'hFFFF0004, 'h10002, 'h10001, 'h10002);
        player_expect(38, 'h00001, 'h20002, 'h20001, 'h20002);
        player_expect(45, 'h70001, 'h10002, 'h70000, 'h10002);
        player_expect(46, 'h70000, 'h20002, 'h70000, 'h20002);
        player_expect(47, 'hFFFF0004, 'h30002, 'h70000, 'h30002);
        player_expect(48, 'hFFFF0000, 'h40002, 'h70000, 'h40002);
        player_expect(49, 'h10003, 'h50002, 'h70000, 'h50002);
        player_expect(50, 'h00003, 'h60002, 'h70000, 'h60002);
        player_expect(51, 'h10003, 'h70002, 'h70000, 'h70002);
        player_expect(52, 'h00003, 'h00002, 'h70000, 'h00002);
        player_expect(53, 'h10003, 'h10002, 'h70000, 'h10002);
        player_expect(54, 'h00003, 'h20002, 'h70000, 'h20002);
    endtask

    // Read STATE of every player in the active lines of a field
    int player_reads_outside = 0;
    int player_model_differs = 0;

    task automatic player_read_states(int field, player_reads_t expected);
        logic [31:0] state [4];
        int model [4];
        int first_line, line_after, phase;
        phase = player_phase_of(field);
        first_line = int'(card.core.timing.line);
        for (int p = 0; p < 4; p++) begin
            model[p] = cases_state(p);
            register_read(12'h012 + 16 * p, state[p], answered);
            if (!answered) state[p] = 'x;
        end
        line_after = int'(card.core.timing.line);
        if (!is_active_line(line_after) || field_of(line_after) != field_of(first_line)) begin
            player_reads_outside++;
            $display("tb_top:   STATE of field %0d read from line %0d to line %0d", field, first_line, line_after);
        end
        for (int p = 0; p < 4; p++) begin
            if (expected.state[p][31:16] == 16'hFFFF) model[p][31:16] = 16'hFFFF;
            if (32'(model[p]) != expected.state[p]) begin
                player_model_differs++;
                $display("tb_top:   model STATE of player %0d in field %0d is 0x%08x, the rule gives 0x%08x",
                         p, field, model[p], expected.state[p]);
            end
            if (expected.state[p][31:16] == 16'hFFFF) state[p][31:16] = 16'hFFFF;
            check(state[p] === expected.state[p],
                  $sformatf("%s: STATE of player %0d in field %0d is 0x%08x (read 0x%08x)",
                            player_phases[phase].label[p], p, field, expected.state[p], state[p]));
        end
    endtask

    task automatic case_players();
        int start_failures, last_field, first_line;
        longint compared [3], wrong [3], field_compared [64][3], field_wrong [64][3];
        start_failures = failures.size();
        $display("tb_top: play and loop after a still, a stop and an ended play");
        bridge.stall_percent = 0;
        note_underruns();
        player_script();
        last_field = player_phases[$].last;

        // Start in the middle of a field of parity 1, so that field 0 has parity 0
        wait_input_line(FIELD_TWO_LINE + 10);
        for (int link = 0; link < 3; link++) scoreboard_totals(link, compared[link], wrong[link]);
        for (int field = -1; field <= last_field + 1; field++) begin
            int phase;
            if (field >= 0) wait_input_line(field % 2 == 0 ? 8 : FIELD_TWO_LINE + 10);

            // Count the words of the field before
            for (int link = 0; link < 3; link++) begin
                longint now_compared, now_wrong;
                scoreboard_totals(link, now_compared, now_wrong);
                if (field > 0) begin
                    field_compared[field - 1][link] = now_compared - compared[link];
                    field_wrong[field - 1][link] = now_wrong - wrong[link];
                end
                compared[link] = now_compared;
                wrong[link] = now_wrong;
            end
            if (field > last_field) break;

            // Write the commands of this field, and the clean outputs of the next phase
            phase = player_phase_of(field + 1);
            if (phase >= 0 && player_phases[phase].first == field + 1) begin
                stage_clean_outputs(player_phases[phase].clean[0], player_phases[phase].clean[1]);
                commit();
            end
            foreach (player_steps[i])
                if (player_steps[i].field == field)
                    case_command(player_steps[i].player, player_steps[i].command,
                                 player_steps[i].clip < 0 ? -1 : cases_clip_base(player_steps[i].clip));
            if (field < 0) continue;

            // Show the fields on air, and read STATE where the script asks
            first_line = field % 2 == 0 ? 21 : ACTIVE_LINES + 44;
            while (int'(card.core.timing.line) != first_line) @(card.core.timing.line);
            #(longint'(LINE_PS / 4.0));
            $display("tb_top:   field %0d (parity %0d): card shows %0d %0d %0d %0d, model %0d %0d %0d %0d",
                     field, field % 2,
                     card.core.deadlines.player_on_air[0] ? int'(card.core.deadlines.player_field[0]) : -1,
                     card.core.deadlines.player_on_air[1] ? int'(card.core.deadlines.player_field[1]) : -1,
                     card.core.deadlines.player_on_air[2] ? int'(card.core.deadlines.player_field[2]) : -1,
                     card.core.deadlines.player_on_air[3] ? int'(card.core.deadlines.player_field[3]) : -1,
                     cases_shown(0), cases_shown(1), cases_shown(2), cases_shown(3));
            foreach (player_reads[i])
                if (player_reads[i].field == field) player_read_states(field, player_reads[i]);
        end

        // Every word of each phase on every link
        foreach (player_phases[i]) begin
            string carried [3];
            carried = '{"program", $sformatf("clean 1, player %0d", player_phases[i].clean[0]),
                        $sformatf("clean 2, player %0d", player_phases[i].clean[1])};
            for (int link = 0; link < 3; link++) begin
                longint phase_compared, phase_wrong;
                phase_compared = 0;
                phase_wrong = 0;
                for (int field = player_phases[i].first; field <= player_phases[i].last; field++) begin
                    phase_compared += field_compared[field][link];
                    phase_wrong += field_wrong[field][link];
                    if (field_wrong[field][link] != 0)
                        $display("tb_top:   field %0d: link %0d has %0d of %0d words wrong", field, link,
                                 field_wrong[field][link], field_compared[field][link]);
                end
                check(phase_compared >= longint'(990) * FRAME_LINES * (player_phases[i].last - player_phases[i].first + 1)
                      && phase_wrong == 0,
                      $sformatf("%s: link %0d (%s) as the model in fields %0d to %0d (%0d of %0d words wrong)",
                                player_phases[i].name, link, carried[link], player_phases[i].first,
                                player_phases[i].last, phase_wrong, phase_compared));
            end
        end

        check(player_reads_outside == 0,
              $sformatf("every STATE read inside the active lines of its field (%0d outside)", player_reads_outside));
        check(player_model_differs == 0,
              $sformatf("the model's STATE as the rule gives at every read (%0d differ)", player_model_differs));
        check_underruns(0, 0, "players");
        check_commands("players");
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end("play and loop after a still, a stop and an ended play", start_failures);
    endtask
