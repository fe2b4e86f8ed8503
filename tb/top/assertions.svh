// Register bus, lane flush and keyer set assertions

    // Count memory clocks on the falling edge, where every register is settled
    longint memory_cycle = 0;
    always @(negedge card.memory_clk) memory_cycle++;

    bit assertion_reported [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int assertion_plant = 0;
    initial void'($value$plusargs("plant=%d", assertion_plant));

    function automatic void assertion_failed(int which, string what);
        $display("tb_top: assertion failed at %0.3f ms: %s", $realtime * 1.0e-9, what);
        $fflush();
        if (!assertion_reported[which]) failures.push_back({"assertion: ", what});
        assertion_reported[which] = 1'b1;

        // End a planted run at its first catch, because the rest of its scenarios prove nothing
        if (assertion_plant >= 31 && assertion_plant <= 34) begin
            foreach (failures[i]) $display("tb_top: failed check: %s", failures[i]);
            $display("tb_top: planted fault %0d caught, run ended", assertion_plant);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
    endfunction

    // Register writes from the packet decoder at least four memory clocks apart
    longint register_writes = 0;
    longint writes_at_least_spacing = 0;
    longint last_write_cycle = -1;
    longint write_spacing_least = -1;

    always @(negedge card.memory_clk) begin
        if (card.memory_reset) begin
            last_write_cycle = -1;
        end else if (card.core.register_write) begin
            register_writes++;
            if (last_write_cycle >= 0) begin
                if (write_spacing_least < 0 || memory_cycle - last_write_cycle < write_spacing_least)
                    write_spacing_least = memory_cycle - last_write_cycle;
                if (memory_cycle - last_write_cycle == 4) writes_at_least_spacing++;
                if (memory_cycle - last_write_cycle < 4)
                    assertion_failed(0, $sformatf("register writes %0d memory clocks apart, at least 4 expected",
                                                  memory_cycle - last_write_cycle));
            end
            last_write_cycle = memory_cycle;
        end
    end

    // Direct command queue of the register bus never holding more than one command.
    // The room is the number of clocks from the queue's emptying to the next direct
    // command, which is zero when that command comes in the first clock it could be sent.
    longint commands_queued = 0;
    longint queued_first_tail_clock = 0;
    longint queued_with_commit = 0;
    int     queue_most = 0;
    longint tail_start_cycle = -1;
    longint queue_empty_cycle = -1;
    longint queue_room_least = -1;
    int     queue_count_before = 0;
    bit     tail_before = 1'b0;

    always @(negedge card.memory_clk) begin
        if (card.memory_reset) begin
            queue_empty_cycle = -1;
            queue_count_before = 0;
            tail_before = 1'b0;
        end else begin
            if (card.core.registers.window_tail && !tail_before) tail_start_cycle = memory_cycle;
            tail_before = card.core.registers.window_tail;
            if (card.core.registers.waiting_count == 2'd0 && queue_count_before != 0) queue_empty_cycle = memory_cycle;
            queue_count_before = int'(card.core.registers.waiting_count);

            // Measure the room left to a direct command behind a queued one
            if (card.core.registers.write_is_command && !card.core.registers.write_is_held
                    && queue_empty_cycle >= 0) begin
                if (queue_room_least < 0 || memory_cycle - queue_empty_cycle < queue_room_least)
                    queue_room_least = memory_cycle - queue_empty_cycle;
                queue_empty_cycle = -1;
            end

            if (card.core.registers.waiting_push && card.core.register_write) begin
                commands_queued++;
                if (card.core.registers.window_tail && memory_cycle == tail_start_cycle) queued_first_tail_clock++;
                if (card.core.registers.commit_waiting) queued_with_commit++;
            end
            if (int'(card.core.registers.waiting_count) > queue_most)
                queue_most = int'(card.core.registers.waiting_count);
            if (card.core.registers.waiting_count > 2'd1)
                assertion_failed(1, $sformatf("register bus command queue holds %0d commands, at most 1 expected",
                                              card.core.registers.waiting_count));
        end
    end

    // Reads issued before a raster jump all landed in their buffers before the lane flush.
    // A read's last word is counted in the clock after it returns and written to its buffer
    // in the clock after that, so the flush must come at least two clocks after the count.
    bit          jump_tracked = 1'b0;
    bit          jump_landed = 1'b0;
    logic [4:0]  jump_mark;
    logic [4:0]  return_read_seen = '0;
    longint      return_cycle = 0;
    longint      landed_cycle = 0;
    longint      lane_flushes = 0;
    int          reads_at_jump_most = 0;
    int          reads_at_jump_last = 0;
    int          jump_lanes_last = 0;
    int          jump_whole_players = 0;
    int          reads_in_flight_most = 0;
    longint      flush_margin_least = -1;

    // Name the lanes whose row reads are in flight, from the return queue and the entry
    // pushed in this clock
    function automatic logic [11:0] lanes_in_flight();
        logic [11:0] lanes;
        lanes = '0;
        for (logic [4:0] i = return_read_seen; i != card.core.deadlines.return_write; i++)
            if (card.core.deadlines.return_queue[i[3:0]].kind == 2'd0)
                lanes[card.core.deadlines.return_queue[i[3:0]].lane] = 1'b1;
        if (card.core.deadlines.return_push && card.core.deadlines.return_push_entry.kind == 2'd0)
            lanes[card.core.deadlines.return_push_entry.lane] = 1'b1;
        return lanes;
    endfunction

    function automatic bit whole_player(logic [11:0] lanes);
        for (int p = 0; p < 4; p++)
            if (lanes[3 * p +: 3] == 3'b111) return 1'b1;
        return 1'b0;
    endfunction

    always @(negedge card.memory_clk) begin
        if (card.memory_reset) begin
            jump_tracked = 1'b0;
            return_read_seen = '0;
        end else begin
            int in_flight;
            if (card.core.deadlines.return_read != return_read_seen) begin
                return_read_seen = card.core.deadlines.return_read;
                return_cycle = memory_cycle;
            end
            in_flight = int'(5'(card.core.deadlines.return_write + 5'(card.core.deadlines.return_push)
                                - return_read_seen));
            if (in_flight > reads_in_flight_most) reads_in_flight_most = in_flight;

            // Note the reads in flight at the jump
            if (card.core.deadlines.rephase) begin
                logic [11:0] lanes;
                jump_mark = card.core.deadlines.return_write + 5'(card.core.deadlines.return_push);
                jump_tracked = 1'b1;
                jump_landed = jump_mark == return_read_seen;
                landed_cycle = return_cycle;
                reads_at_jump_last = int'(5'(jump_mark - return_read_seen));
                if (reads_at_jump_last > reads_at_jump_most) reads_at_jump_most = reads_at_jump_last;
                lanes = lanes_in_flight();
                jump_lanes_last = $countones(lanes);
                if (whole_player(lanes)) jump_whole_players++;
                $display("tb_top:   raster jump with %0d reads in flight, row reads of lanes 0x%03x", reads_at_jump_last,
                         lanes);
            end else if (jump_tracked && !jump_landed && return_read_seen == jump_mark) begin
                jump_landed = 1'b1;
                landed_cycle = memory_cycle;
            end

            // Judge the flush
            if (card.core.deadlines.lane_flush) begin
                lane_flushes++;
                if (!jump_tracked)
                    assertion_failed(2, "lane flush without a raster jump before it");
                else if (!jump_landed)
                    assertion_failed(2, $sformatf("lane flush with %0d reads from before the jump in flight",
                                                  5'(jump_mark - return_read_seen)));
                else begin
                    if (flush_margin_least < 0 || memory_cycle - landed_cycle - 2 < flush_margin_least)
                        flush_margin_least = memory_cycle - landed_cycle - 2;
                    if (memory_cycle - landed_cycle < 2)
                        assertion_failed(2, $sformatf("lane flush %0d memory clocks after the last read from before the jump returned, at least 2 expected",
                                                      memory_cycle - landed_cycle));
                end
                jump_tracked = 1'b0;
            end
        end
    end

    // Applied keyer set constant while a layer holds active video. A layer's set may
    // change only in a clock in which neither its player window, its input nor its
    // output is active, so every sample of a line meets one set. The background and the
    // clean selects may change only while no stage of the pixel path is active.
    `define LAYER_SET(p) {card.core.video.layers[p].layer.enable, card.core.video.layers[p].layer.clip, \
        card.core.video.layers[p].layer.gain, card.core.video.layers[p].layer.opacity, \
        card.core.video.layers[p].layer.key_source, card.core.video.layers[p].layer.key_cb, \
        card.core.video.layers[p].layer.key_cr}
    `define LAYER_BUSY(p) (card.core.video.layers[p].layer.player_active || card.core.video.layers[p].layer.below_active \
        || card.core.video.layers[p].layer.out_active)

    logic [58:0] layer_set_before [4];
    logic [4:0]  path_set_before;
    bit          set_seen = 1'b0;
    longint      set_changes = 0;

    always @(negedge card.pixel_clk) begin
        logic [58:0] layer_set [4];
        logic [3:0]  layer_busy;
        logic [4:0]  path_set;
        bit          path_busy;
        layer_set = '{`LAYER_SET(0), `LAYER_SET(1), `LAYER_SET(2), `LAYER_SET(3)};
        layer_busy = {`LAYER_BUSY(3), `LAYER_BUSY(2), `LAYER_BUSY(1), `LAYER_BUSY(0)};
        path_set = {card.core.video.settings_applied.background_enable, card.core.video.settings_applied.clean_1_select,
                    card.core.video.settings_applied.clean_2_select};
        path_busy = card.core.video.raster_active || card.core.video.background_active
                    || card.core.video.mix_active != '0 || card.core.video.decimator_active
                    || card.core.video.program_active;
        if (card.pixel_reset) begin
            set_seen = 1'b0;
        end else begin
            if (set_seen) begin
                for (int p = 0; p < 4; p++)
                    if (layer_set[p] != layer_set_before[p]) begin
                        set_changes++;
                        if (layer_busy[p])
                            assertion_failed(3, $sformatf("keyer set of layer %0d changed during active video of line %0d",
                                                          p, card.core.video.raster_line));
                    end
                if (path_set != path_set_before) begin
                    set_changes++;
                    if (path_busy)
                        assertion_failed(3, $sformatf("background or clean select changed during active video of line %0d",
                                                      card.core.video.raster_line));
                end
            end
            layer_set_before = layer_set;
            path_set_before = path_set;
            set_seen = 1'b1;
        end
    end

    // Count commits that the register bus performs while a layer holds active video,
    // which only a set held to the next boundary keeps off the air
    longint commits_in_active = 0;

    always @(negedge card.memory_clk)
        if (!card.memory_reset && card.core.registers.perform && card.core.video.mix_active != '0)
            commits_in_active++;

    `undef LAYER_SET
    `undef LAYER_BUSY

    function automatic void assertions_report();
        $display("tb_top: assertions: %0d register writes, least spacing %0d memory clocks (at least 4), %0d at 4",
                 register_writes, write_spacing_least, writes_at_least_spacing);
        $display("tb_top: assertions: %0d direct commands queued (%0d in the tail's first clock, %0d beside a held commit), queue held at most %0d (at most 1), least room %0d memory clocks",
                 commands_queued, queued_first_tail_clock, queued_with_commit, queue_most, queue_room_least);
        $display("tb_top: assertions: %0d lane flushes, at most %0d reads in flight at a jump (%0d at any time), %0d jumps with every lane of a player in flight, least margin %0d memory clocks",
                 lane_flushes, reads_at_jump_most, reads_in_flight_most, jump_whole_players, flush_margin_least);
        $display("tb_top: assertions: %0d keyer set changes, %0d commits performed during active video",
                 set_changes, commits_in_active);
    endfunction
