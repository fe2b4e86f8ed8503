// Re-phase points

    import "DPI-C" function void mixer_hide_line_numbers(int hide);

    // Pull the link, move the input and return it, and place the raster's first line
    // check after the lock exactly: from output line `target`, after word `position`,
    // onto the input line `back` lines earlier. The input carries line numbers above
    // the frame from the pull until the line before that check. The receiver locks on
    // them, because it checks only that they follow on, and the raster waits for a
    // number inside the frame.
    // Points of the group to run, as a range (`+points=first:last`, counted from 1)
    int point_index = 0, point_first = 1, point_last = 100;

    task automatic rephase_point(string label, int target, int position, int back);
        int start_failures, to_line;
        real restored;
        logic [31:0] status, slack;
        bit placed;
        string where;
        longint start_compared [3], start_mismatches [3], start_unknown [3];
        point_index++;
        if (point_index < point_first || point_index > point_last) return;
        start_failures = failures.size();
        to_line = (target - back - 1 + FRAME_LINES) % FRAME_LINES + 1;
        $display("tb_top: re-phase %s: from line %0d after word %0d onto line %0d", label, target, position, to_line);
        note_underruns();
        for (int p = 0; p < 4; p++) register_read(12'h014 + 16 * p, slack, answered);
        for (int link = 0; link < 3; link++) begin
            scoreboard_totals(link, start_compared[link], start_mismatches[link]);
            start_unknown[link] = scoreboard_unknown(link);
        end

        // Pull the link in the middle of a line and let the players follow the card
        wait_input_line(to_line < 30 ? to_line + 20 : to_line - 20);
        #(longint'(1000.0 * PIXEL_PS));
        follow_card();
        return_seen = 1'b0;
        link_returned = 1'b0;
        link_away = 1'b1;
        link_connected = 1'b0;
        mixer_hide_line_numbers(1);
        model_link_pull();

        // Move the input so that each line check falls `position` words into a raster
        // line, `back` lines late
        wait_lines(2);
        mixer.jump_ps = real'(back * 2200 + position + 1) * PIXEL_PS;
        wait_lines(4);
        register_read(12'h002, status, answered);
        check(answered && !status[0] && status[3], $sformatf("%s: link lost and holdover (STATUS 0x%08x)", label, status));

        // Return the link, wait for the lock and send the real numbers from the line
        // whose check is to re-phase the raster
        wait_lines(6);
        link_connected = 1'b1;
        link_returned = 1'b1;
        restored = $realtime;
        poll_status(0, 40000, ready, status);
        check(ready, $sformatf("%s: relocked after %0.2f ms", label, ($realtime - restored) * 1.0e-9));
        // Wait for the start of the input line before that one, because the lock can
        // come in any line
        wait_input_line((to_line + FRAME_LINES - 3) % FRAME_LINES + 1);
        wait_input_line((to_line + FRAME_LINES - 2) % FRAME_LINES + 1);
        #(longint'(LINE_PS / 4.0));
        mixer_hide_line_numbers(0);
        for (int wait_count = 0; wait_count < 300 && !return_seen; wait_count++)
            #(longint'(LINE_PS / 100.0));
        check(return_seen, $sformatf("%s: line check after the lock", label));

        // Hand the players back to the model: at a jump from the re-phase line, else
        // from the next line of the card
        wait_lines(2);
        link_away = 1'b0;
        if (!case_rephased) begin
            following = 1'b0;
            cases_card_in_step();
        end
        where = $sformatf("from line %0d after word %0d onto line %0d", return_from_line, return_from_position,
                          return_to_line);
        if (return_in_step) where = $sformatf("in step at line %0d", return_to_line);
        placed = return_seen && !return_in_step && return_from_line == target && return_to_line == to_line &&
                 return_from_position >= position - 12 && return_from_position <= position + 12;
        check(placed, $sformatf("%s: re-phase %s", label, where));

        // Compare the rest of this field and the next two, and check the counts
        run_and_check(3, label, longint'(1100) * FRAME_LINES * 3 * 9 / 10);
        check_underruns(0, 0, label);
        for (int link = 0; link < 3; link++) begin
            longint compared, mismatches;
            scoreboard_totals(link, compared, mismatches);
            check(mismatches == start_mismatches[link],
                  $sformatf("%s: link %0d bit-exact from the pull on, %0d words (%0d wrong, %0d unknown)",
                            label, link, compared - start_compared[link], mismatches - start_mismatches[link],
                            scoreboard_unknown(link) - start_unknown[link]));
        end
        for (int p = 0; p < 4; p++) begin
            register_read(12'h014 + 16 * p, slack, answered);
            check(answered && $signed(slack[15:0]) >= 0,
                  $sformatf("%s: player %0d least slack %0d memory clocks", label, p, $signed(slack[15:0])));
        end
        scenario_end($sformatf("re-phase %s", label), start_failures);
    endtask

    // Reset the pixel domain alone, move the input against the raster that restarts from
    // line 1, and place the re-phase at the relock from output line `target` after word
    // `position` onto the same line, which the scheduler takes for a line step
    task automatic rephase_after_reset(string label, int target, int position);
        int start_failures, raster_line, input_line;
        real in_step_delay, raster_start, frame_ps, input_eav, wanted, jump;
        logic [31:0] status, slack;
        bit got, placed;
        string where;
        longint start_compared [3], start_mismatches [3];
        point_index++;
        if (point_index < point_first || point_index > point_last) return;
        start_failures = failures.size();
        $display("tb_top: re-phase %s: pixel reset, then from line %0d after word %0d onto the same line", label,
                 target, position);
        for (int p = 0; p < 4; p++) register_read(12'h014 + 16 * p, slack, answered);
        for (int link = 0; link < 3; link++) scoreboard_totals(link, start_compared[link], start_mismatches[link]);

        // Measure the raster's delay behind the input's EAV at the pins while in step
        @(card.core.timing.line iff card.core.timing.line == 11'd10);
        in_step_delay = $realtime - mixer.eav_time[10];

        // Reset the pixel domain with the players following the card
        wait_input_line(30);
        follow_card();
        register_write(12'h009, 32'h1);
        status_after_loss(status, got);
        check(got, $sformatf("%s: STATUS answered after the reset (0x%08x)", label, status));
        return_seen = 1'b0;
        link_returned = 1'b1;
        link_away = 1'b1;
        underruns_seen = '{0, 0, 0, 0};
        wait_lines(4);

        // Move the input so that its line n starts `position` words after the free
        // raster's line n, and hide its line numbers until the placed line
        mixer_hide_line_numbers(1);
        @(card.core.timing.line);
        raster_start = $realtime;
        raster_line = int'(card.core.timing.line);
        input_line = mixer.current_line;
        input_eav = mixer.eav_time[input_line];
        frame_ps = real'(FRAME_LINES) * LINE_PS;
        wanted = raster_start + real'((input_line - raster_line + FRAME_LINES) % FRAME_LINES) * LINE_PS
                 + real'(position + 1) * PIXEL_PS - in_step_delay;
        jump = wanted - input_eav;
        while (jump < 0.0) jump += frame_ps;
        while (jump >= frame_ps) jump -= frame_ps;
        mixer.jump_ps = jump;
        $display("tb_top:   input moved by %0.1f lines after the reset", jump / LINE_PS);

        // Wait for the lock and send the real numbers from the placed line
        poll_status(0, 40000, ready, status);
        check(ready, $sformatf("%s: link locked again (STATUS 0x%08x)", label, status));
        wait_input_line((target + FRAME_LINES - 3) % FRAME_LINES + 1);
        wait_input_line((target + FRAME_LINES - 2) % FRAME_LINES + 1);
        #(longint'(LINE_PS / 4.0));
        mixer_hide_line_numbers(0);
        for (int wait_count = 0; wait_count < 300 && !return_seen; wait_count++)
            #(longint'(LINE_PS / 100.0));
        check(return_seen, $sformatf("%s: line check after the lock", label));
        wait_lines(2);
        link_away = 1'b0;
        if (!case_rephased) begin
            following = 1'b0;
            cases_card_in_step();
        end
        where = $sformatf("from line %0d after word %0d onto line %0d", return_from_line, return_from_position,
                          return_to_line);
        if (return_in_step) where = $sformatf("in step at line %0d", return_to_line);
        placed = return_seen && !return_in_step && return_from_line == target && return_to_line == target &&
                 return_from_position >= position - 12 && return_from_position <= position + 12;
        check(placed, $sformatf("%s: re-phase %s", label, where));

        // Compare the next three fields, and every word from before the reset on
        run_and_check(3, label, longint'(1100) * FRAME_LINES * 3 * 9 / 10);
        check_underruns(0, 0, label);
        for (int link = 0; link < 3; link++) begin
            longint compared, mismatches;
            scoreboard_totals(link, compared, mismatches);
            check(mismatches == start_mismatches[link],
                  $sformatf("%s: link %0d bit-exact from before the reset on, %0d words (%0d wrong, %0d cuts)", label,
                            link, compared - start_compared[link], mismatches - start_mismatches[link],
                            scoreboard_cuts(link)));
        end
        for (int p = 0; p < 4; p++) begin
            register_read(12'h014 + 16 * p, slack, answered);
            check(answered && $signed(slack[15:0]) >= 0,
                  $sformatf("%s: player %0d least slack %0d memory clocks", label, p, $signed(slack[15:0])));
        end
        scenario_end($sformatf("re-phase %s", label), start_failures);
    endtask

    task automatic run_rephase_points();
        int field_two;
        string points;
        case_group = 1'b1;
        if (scenarios == "rephase_first") point_last = 1;
        if ($value$plusargs("points=%s", points)) void'($sscanf(points, "%d:%d", point_first, point_last));
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end
        cases_bring_up();
        start_model();
        loop_players();
        wait_lines(FRAME_LINES + 4);

        // Same line inside the first active line of each field after its first active
        // pixel, the next line from there, the same line in the blanking, in a later
        // active line and in the last active line, then one line back into the first
        // and into the last active line. Going one line on, the input is moved by a
        // frame less a line. A cut after word 283 comes after the first samples of
        // players 0 and 1, while the windows of players 2 and 3 reach the first active
        // pixel in the keyed-out tail.
        field_two = ACTIVE_LINES + 44;
        rephase_point("same line, first active line", 21, 1100, 0);
        rephase_point("same line, first active line between the players' first samples", 21, 283, 0);
        rephase_point("same line, first active line of field 2", field_two, 1500, 0);
        rephase_point("next line from the first active line", 21, 1100, FRAME_LINES - 1);
        rephase_point("same line, blanking of the first active line", 21, 150, 0);
        rephase_point("same line, second active line", 22, 1000, 0);
        rephase_point("same line, last active line", ACTIVE_LINES + 20, 1000, 0);
        rephase_point("one line back into the first active line", 22, 1000, 1);
        rephase_point("one line back into the last active line", ACTIVE_LINES + 21, 700, 1);
        rephase_after_reset("same line after a pixel reset, first active line", 21, 1100);
    endtask
