// Link pull and return

    import "DPI-C" function void model_link_pull();
    import "DPI-C" function void model_in_step(int line);
    import "DPI-C" function longint scoreboard_unknown(int link);

    // The receiver must declare a pulled link lost within two 64-clock windows of its
    // clock-pair check, because the model opens the program's background for that long
    localparam int LOSS_CLOCKS = 128;

    bit  link_away = 1'b0, link_returned = 1'b0;
    real loss_at = 0.0, lock_at = 0.0, return_at = 0.0;
    int  return_from_line, return_from_position, return_to_line;
    bit  return_in_step, return_seen = 1'b0;

    always @(negedge card.core.rx_locked) loss_at = $realtime;
    always @(posedge card.core.rx_locked) lock_at = $realtime;

    // Catch the first line check after the return, in step or a re-phase, and hand an
    // in-step relock to the model. A re-phase goes to the model from the raster monitor.
    // A line check can still come in step after the pull, from a line number received
    // before it, until the loss is declared.
    always @(negedge card.pixel_clk) begin
        if (!card.pixel_reset && card.core.timing.check && (!link_away || link_returned)) begin
            if (link_away && !return_seen) begin
                return_from_line = int'(card.core.timing.line);
                return_from_position = int'(card.core.timing.position);
                return_to_line = int'(card.core.timing.pending_line);
                return_in_step = card.core.timing.in_step;
                return_at = $realtime;
                return_seen = 1'b1;
            end
            if (compare && card.core.timing.in_step) model_in_step(int'(card.core.timing.pending_line));
        end
    end

    function automatic bit active_raster_line(int line);
        return (line >= 21 && line < 21 + ACTIVE_LINES) || (line >= ACTIVE_LINES + 44 && line < 2 * ACTIVE_LINES + 44);
    endfunction

    function automatic string raster_place(int line, int position);
        string where;
        where = "blanking";
        if (active_raster_line(line) && position >= 280) where = "active video";
        return $sformatf("line %0d position %0d (field %0d, %s)", line, position, line >= ACTIVE_LINES + 24 ? 2 : 1,
                         where);
    endfunction

    // Pull the link at a random point of the frame for `away_lines` lines while the
    // players run, and return it at a random line and pixel of the frame, or within
    // 13 ns of its own timeline. Every word of all three links is compared across it.
    task automatic link_pull_return(int away_lines, bit in_phase, int after_fields = 2);
        int start_failures, cuts_before [3];
        logic [31:0] status, genlock_before, genlock_after;
        real pulled, restored, held_shortest, held_longest, pixel_ps, jump_pixels, silent_until;
        bit got;
        string how;
        longint start_compared [3], start_mismatches [3], start_unknown [3];
        longint pause_ps;
        longint middle_compared [3], middle_mismatches [3];
        start_failures = failures.size();
        pixel_ps = LINE_PS / 2200.0;
        how = "at a random phase";
        if (in_phase) how = "in step with its own timeline";
        $display("tb_top: link pull for %0d lines, returned %s", away_lines, how);
        for (int link = 0; link < 3; link++) begin
            scoreboard_totals(link, start_compared[link], start_mismatches[link]);
            start_unknown[link] = scoreboard_unknown(link);
            cuts_before[link] = scoreboard_cuts(link);
        end
        note_underruns();

        // Pull at a random line and pixel
        wait_input_line(1 + $urandom_range(FRAME_LINES - 1));
        pause_ps = longint'($urandom_range(2199) * pixel_ps);
        if (pause_ps > 0) #(pause_ps);
        clear_framing();
        return_seen = 1'b0;
        link_returned = 1'b0;
        link_away = 1'b1;
        loss_at = 0.0;
        link_connected = 1'b0;
        pulled = $realtime;
        model_link_pull();

        // Move the mixer's timeline while the link is away. Set at the return, the move
        // would keep the source silent after it and add itself to the relock time.
        jump_pixels = in_phase ? real'($urandom_range(13000)) / pixel_ps
                               : real'($urandom_range(FRAME_LINES - 1) * 2200 + $urandom_range(2199));
        mixer.jump_ps = jump_pixels * pixel_ps;
        $display("tb_top:   pulled in input line %0d, raster %s", mixer.current_line,
                 raster_place(int'(card.core.timing.line), int'(card.core.timing.position)));

        // Hold over on the local raster
        wait_lines(6);
        check(loss_at > pulled && loss_at - pulled <= LOSS_CLOCKS * pixel_ps,
              $sformatf("loss declared %0.0f pixel clocks after the pull (at most %0d)", (loss_at - pulled) / pixel_ps,
                        LOSS_CLOCKS));
        register_read(12'h002, status, got);
        check(got && !status[0] && status[3], $sformatf("link lost and holdover (STATUS 0x%08x)", status));
        register_read(12'h006, genlock_before, got);
        wait_lines(6);
        register_read(12'h006, genlock_after, got);
        check(genlock_before[15:0] == genlock_after[15:0],
              $sformatf("steering held (%0d, %0d)", genlock_before[15:0], genlock_after[15:0]));
        if (away_lines > 12) wait_lines(away_lines - 12);
        held_shortest = program_sink.shortest_period;
        held_longest = program_sink.longest_period;
        check(output_breaks() == 0, $sformatf("outputs keep their raster on holdover (%0d breaks)", output_breaks()));
        check(held_longest < 13468.0 * 1.001 * 1.0002 && held_shortest > 13468.0 * 1.001 * 0.9998,
              $sformatf("output clock within the VCXO pull (%0.1f to %0.1f ps)", held_shortest, held_longest));

        // Return on the moved timeline once its silence has passed
        silent_until = pulled + jump_pixels * pixel_ps + LINE_PS;
        if ($realtime < silent_until) #(longint'(silent_until - $realtime));
        link_connected = 1'b1;
        link_returned = 1'b1;
        restored = $realtime;
        $display("tb_top:   returned %0.2f ms after the pull, moved by %0.0f lines and %0.1f pixels",
                 (restored - pulled) * 1.0e-9, $floor(jump_pixels / 2200.0), jump_pixels - 2200.0 * $floor(jump_pixels / 2200.0));
        poll_status(0, 40000, ready, status);
        check(ready, $sformatf("relocked %0.2f ms after the return", (lock_at - restored) * 1.0e-9));
        for (int step = 0; step < 100 && !return_seen; step++) #(longint'(LINE_PS / 25.0));
        check(return_seen && return_at - restored < 33.4e9,
              $sformatf("raster re-phased %0.2f ms after the return (two product fields, 33.4 ms)",
                        (return_at - restored) * 1.0e-9));
        if (return_seen) begin
            string kind, to_kind;
            kind = "re-phased";
            if (return_in_step) kind = "in step";
            to_kind = "blanking";
            if (active_raster_line(return_to_line)) to_kind = "active";
            $display("tb_top:   %s from raster %s to line %0d (%s)", kind,
                     raster_place(return_from_line, return_from_position), return_to_line, to_kind);
        end
        link_away = 1'b0;
        check(output_breaks() <= (return_in_step ? 0 : 3),
              $sformatf("output lines broken only at the re-phase (%0d breaks)", output_breaks()));
        clear_framing();

        // Compare on through the players' resume, then every word since the pull
        for (int link = 0; link < 3; link++) scoreboard_totals(link, middle_compared[link], middle_mismatches[link]);
        for (int link = 0; link < 3; link++) begin
            checked_words[link] += middle_compared[link] - start_compared[link];
            checked_wrong[link] += middle_mismatches[link] - start_mismatches[link];
        end
        run_and_check(after_fields, "after the link return", longint'(1100) * FRAME_LINES * (after_fields - 1));
        check_underruns(0, 0, "through the link pull");
        for (int link = 0; link < 3; link++) begin
            longint compared, mismatches, unknown;
            int cuts;
            scoreboard_totals(link, compared, mismatches);
            unknown = scoreboard_unknown(link) - start_unknown[link];
            cuts = scoreboard_cuts(link) - cuts_before[link];
            $display("tb_top:   link %0d through the pull and the return: %0d words compared, %0d of them unknown",
                     link, compared - start_compared[link], unknown);
            check(compared - start_compared[link] > longint'(2200) * FRAME_LINES && mismatches == start_mismatches[link],
                  $sformatf("link %0d bit-exact through the pull and the return (%0d wrong)", link,
                            mismatches - start_mismatches[link]));
            check(cuts == (return_in_step ? 0 : 1), $sformatf("link %0d cut once at a re-phase (%0d cuts)", link, cuts));
            check(link == 0 ? unknown <= 2 * 1920 + 2 * (LOSS_CLOCKS + 8) : unknown == 0,
                  $sformatf("link %0d unknown words within the specified stretches (%0d)", link, unknown));
        end
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end(in_phase ? "link pull and in-step return" : "link pull and return at a random phase",
                     start_failures);
    endtask
