// Bounds at their limits

    // Register writes back to back: the first write of the train waits at the packet
    // decoder's fence behind a memory write, so every later one is already in the
    // receive FIFO and leaves at the decoder's own pace
    task automatic limit_write_spacing(int writes);
        int start_failures;
        longint writes_before, at_limit_before;
        start_failures = failures.size();
        $display("tb_top: %0d register writes as dense as the bridge allows", writes);
        bridge.stall_percent = 0;
        writes_before = register_writes;
        at_limit_before = writes_at_least_spacing;

        // Queue a memory write and the train behind it
        send_word(16'h3000 | 16'd63);
        send_data(16'(SCRATCH_BASE));
        send_data(16'(SCRATCH_BASE >> 16));
        for (int i = 0; i < 64 * 6; i++) send_data(16'(i));
        for (int i = 0; i < writes; i++) register_write(12'h000, 32'(i));
        drain_host();
        wait_lines(1);

        $display("tb_top:   %0d writes, %0d of them 4 memory clocks after the one before",
                 register_writes - writes_before, writes_at_least_spacing - at_limit_before);
        check(register_writes - writes_before == longint'(writes),
              $sformatf("every write of the train reached the register bus (%0d)", register_writes - writes_before));
        check(writes_at_least_spacing - at_limit_before >= longint'(writes - 1),
              $sformatf("the train's writes 4 memory clocks apart, the decoder's least spacing (%0d of %0d)",
                        writes_at_least_spacing - at_limit_before, writes - 1));
        scenario_end("register writes at the least spacing", start_failures);
    endtask

    // A direct command written in the first clock of the guard window's tail waits in
    // the queue beside a commit held in the window, and the next command of the train
    // comes four clocks later, in the first clock after the queue has sent it. The
    // train is moved by the clocks that it missed by and sent again at the next field
    // boundary until it lands there.
    task automatic limit_command_queue(int attempts);
        int start_failures, commands, lead;
        longint queued_before, first_clock_before, with_commit_before, compared_before, mismatches_before;
        longint compared_after, mismatches_after;
        real shift_ps;
        bit reached;
        start_failures = failures.size();
        $display("tb_top: direct command queued in the first clock of the window's tail beside a held commit");
        bridge.stall_percent = 0;
        note_underruns();
        link_totals(compared_before, mismatches_before);
        queued_before = commands_queued;
        first_clock_before = queued_first_tail_clock;
        with_commit_before = queued_with_commit;
        commands = 16;
        lead = 8;
        shift_ps = 0.0;
        reached = 1'b0;

        for (int attempt = 1; attempt <= attempts && !reached; attempt++) begin
            real opened, send_at;
            longint tail_cycle, write_cycles [$];
            int offset;

            // Hold a commit in the window, then aim the train's ninth command at the tail
            @(posedge card.core.registers.last_line);
            opened = $realtime;
            commit();
            send_at = opened + LINE_PS - write_latency - real'(4 * lead) * MEMORY_PS + shift_ps;
            if (send_at > $realtime) #(longint'(send_at - $realtime));
            for (int i = 0; i < commands; i++) case_command(i % 4, 3);

            // Watch the writes around the tail
            tail_cycle = -1;
            for (int clock = 0; clock < int'(write_latency / MEMORY_PS) + 4 * commands + 16; clock++) begin
                @(negedge card.memory_clk);
                if (card.core.registers.window_tail && tail_cycle < 0) tail_cycle = memory_cycle;
                if (card.core.registers.write_is_command) write_cycles.push_back(memory_cycle);
            end

            // Find the first command at or after the tail's first clock
            offset = -1;
            foreach (write_cycles[i])
                if (offset < 0 && tail_cycle >= 0 && write_cycles[i] >= tail_cycle)
                    offset = int'(write_cycles[i] - tail_cycle);
            reached = queued_first_tail_clock > first_clock_before && queued_with_commit > with_commit_before;
            $display("tb_top:   attempt %0d: a command %0d clocks after the tail opened%s", attempt, offset,
                     reached ? ", queued beside the held commit" : "");
            if (offset > 0) shift_ps -= real'(offset) * MEMORY_PS;
            else if (offset < 0) shift_ps += real'(2 * lead) * MEMORY_PS;
            wait_lines(2);
        end

        check(reached, $sformatf("a command queued in the tail's first clock beside a held commit (%0d queued, %0d in the first clock)",
                                 commands_queued - queued_before, queued_first_tail_clock - first_clock_before));
        check(queue_most == 1 && queue_room_least == 0,
              $sformatf("queue held one command and the next came in the first clock after it left (room %0d)",
                        queue_room_least));

        // Compare the fields that the trains and commits reached
        wait_lines(FRAME_LINES / 2);
        compare_fields(2, "after the queued commands");
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("queued commands and held commits bit-exact (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check_commands("queued commands");
        scenario_end("command queue at its limit", start_failures);
    endtask

    // A commit performed in the middle of an active line: the set must wait for the next
    // field boundary, and the layers must see it change only outside active video
    task automatic limit_commit_in_active_line();
        int start_failures;
        longint changes_before, in_active_before;
        start_failures = failures.size();
        $display("tb_top: commit performed in the middle of an active line");
        note_underruns();
        changes_before = set_changes;
        in_active_before = commits_in_active;

        wait_input_line(8);
        for (int p = 0; p < 4; p++) stage_layer(p, 60 + 30 * p, 320 - 16 * p, 900 - 60 * p, 1);
        drain_host();
        @(card.core.timing.line iff card.core.timing.line == 11'd22);
        #(longint'(PIXEL_PS * 1000.0 - write_latency));
        commit();
        wait_lines(FRAME_LINES);

        check(commits_in_active > in_active_before,
              $sformatf("commit performed while a layer held active video (%0d)", commits_in_active - in_active_before));
        check(set_changes > changes_before,
              $sformatf("the applied set changed at the layers (%0d settings)", set_changes - changes_before));
        compare_fields(2, "after a commit in an active line");
        scenario_end("commit in an active line", start_failures);
    endtask

    // A raster jump that meets the most reads in flight. The reads of one frame are
    // watched first to find the longest stretch with the most reads in flight, among them
    // row reads of all three lanes of a player when `whole` is set, and the re-phase of a
    // link return is placed in the middle of that stretch.
    task automatic limit_flush_in_flight(int back, bit whole, string label);
        int start_failures, stretch_line, stretch_position, best_length, length, most, jumps_before;
        int line_at_start, position_at_start;
        start_failures = failures.size();
        $display("tb_top: raster jump with %s", label);
        jumps_before = jump_whole_players;

        // Find the most reads in flight in one frame, then the longest stretch with that many
        most = 0;
        for (int pass = 0; pass < 2; pass++) begin
            best_length = 0;
            length = 0;
            wait_input_line(1);
            repeat (int'(LINE_PS * real'(FRAME_LINES) / MEMORY_PS)) begin
                int in_flight;
                bit wanted;
                @(negedge card.memory_clk);
                in_flight = int'(5'(card.core.deadlines.return_write + 5'(card.core.deadlines.return_push)
                                    - card.core.deadlines.return_read));
                wanted = !whole || whole_player(lanes_in_flight());
                if (pass == 0) begin
                    if (wanted && in_flight > most) most = in_flight;
                end else if (wanted && in_flight == most) begin
                    if (length == 0) begin
                        line_at_start = int'(card.core.timing.line);
                        position_at_start = int'(card.core.timing.position);
                    end
                    length++;
                    if (length > best_length) begin
                        best_length = length;
                        stretch_line = line_at_start;
                        stretch_position = position_at_start;
                    end
                end else begin
                    length = 0;
                end
            end
        end
        $display("tb_top:   %0d reads in flight at most%s, for %0d memory clocks from line %0d word %0d", most,
                 whole ? " with a whole player" : "", best_length, stretch_line, stretch_position);
        check(most >= 3 && best_length > 0, $sformatf("%s: %0d reads in flight together", label, most));

        // Place the re-phase in the middle of that stretch, with the scheduler's few clocks of lag
        stretch_position += int'(real'(best_length) * MEMORY_PS / PIXEL_PS / 2.0) - 4;
        if (stretch_position >= 2200) begin
            stretch_position -= 2200;
            stretch_line = stretch_line % FRAME_LINES + 1;
        end
        rephase_point($sformatf("jump of %0d lines back with %s", back, label), stretch_line, stretch_position, back);

        check(reads_at_jump_last >= most && (!whole || jump_whole_players > jumps_before),
              $sformatf("%s: jump met %0d reads in flight, row reads of %0d lanes (%0d expected)", label,
                        reads_at_jump_last, jump_lanes_last, most));
        check(lane_flushes > 0 && flush_margin_least >= 0,
              $sformatf("%s: lane flush after every read from before the jump landed (margin %0d memory clocks)",
                        label, flush_margin_least));
        scenario_end($sformatf("lane flush with %s", label), start_failures);
    endtask

    task automatic run_limits();
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end
        cases_bring_up();
        start_model();
        loop_players(cases_clip_base(CLIP_RAW), cases_clip_base(CLIP_RAW + 1), cases_clip_base(CLIP_RAW + 2),
                     cases_clip_base(CLIP_RAW + 3));
        wait_lines(FRAME_LINES + 4);
        limit_write_spacing(64);
        limit_command_queue(12);
        limit_commit_in_active_line();
        limit_flush_in_flight(5, 1'b1, "reads in flight on every lane of a player");
    endtask
