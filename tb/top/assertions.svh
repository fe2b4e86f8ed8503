// Register bus and lane flush assertions

    // Count memory clocks on the falling edge, where every register is settled
    longint memory_cycle = 0;
    always @(negedge card.memory_clk) memory_cycle++;

    bit assertion_reported [3] = '{1'b0, 1'b0, 1'b0};
    int assertion_plant = 0;
    initial void'($value$plusargs("plant=%d", assertion_plant));

    function automatic void assertion_failed(int which, string what);
        $display("tb_top: assertion failed at %0.3f ms: %s", $realtime * 1.0e-9, what);
        $fflush();
        if (!assertion_reported[which]) failures.push_back({"assertion: ", what});
        assertion_reported[which] = 1'b1;

        // End a planted run at its first catch, because the rest of its scenarios prove nothing
        if (assertion_plant >= 31 && assertion_plant <= 33) begin
            foreach (failures[i]) $display("tb_top: failed check: %s", failures[i]);
            $display("tb_top: planted fault %0d caught, run ended", assertion_plant);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
    endfunction

    // Register writes from the packet decoder at least four memory clocks apart
    longint register_writes = 0;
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
                if (memory_cycle - last_write_cycle < 4)
                    assertion_failed(0, $sformatf("register writes %0d memory clocks apart, at least 4 expected",
                                                  memory_cycle - last_write_cycle));
            end
            last_write_cycle = memory_cycle;
        end
    end

    // Direct command queue of the register bus never holding more than one command
    longint commands_queued = 0;
    int     queue_most = 0;

    always @(negedge card.memory_clk) begin
        if (!card.memory_reset) begin
            if (card.core.registers.waiting_push && card.core.register_write) commands_queued++;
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
    longint      flush_margin_least = -1;

    always @(negedge card.memory_clk) begin
        if (card.memory_reset) begin
            jump_tracked = 1'b0;
            return_read_seen = '0;
        end else begin
            if (card.core.deadlines.return_read != return_read_seen) begin
                return_read_seen = card.core.deadlines.return_read;
                return_cycle = memory_cycle;
            end

            // Note the reads in flight at the jump
            if (card.core.deadlines.rephase) begin
                jump_mark = card.core.deadlines.return_write + 5'(card.core.deadlines.return_push);
                jump_tracked = 1'b1;
                jump_landed = jump_mark == return_read_seen;
                landed_cycle = return_cycle;
                if (int'(5'(jump_mark - return_read_seen)) > reads_at_jump_most)
                    reads_at_jump_most = int'(5'(jump_mark - return_read_seen));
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

    function automatic void assertions_report();
        $display("tb_top: assertions: %0d register writes, least spacing %0d memory clocks (at least 4)",
                 register_writes, write_spacing_least);
        $display("tb_top: assertions: %0d direct commands queued, queue held at most %0d (at most 1)",
                 commands_queued, queue_most);
        $display("tb_top: assertions: %0d lane flushes, at most %0d reads in flight at a jump, least margin %0d memory clocks",
                 lane_flushes, reads_at_jump_most, flush_margin_least);
    endfunction

    // Plant 21 takes a raster jump while reads are in flight and flushes the lanes in the
    // clock after it. Plant 22 holds every register write for a second memory clock. Plant 23
    // holds the guard window's tail open for 256 memory clocks from the first direct command,
    // so that the commands written behind it queue. Each force starts just after a falling
    // edge, so that the checks above see it on the next one.
    initial begin
        if (assertion_plant == 31) begin
            wait (card.core.deadlines.player_on_air != 4'd0);
            @(negedge card.memory_clk iff card.core.deadlines.return_write != card.core.deadlines.return_read);
            #1 force card.core.deadlines.rephase = 1'b1;
            @(negedge card.memory_clk);
            #1 force card.core.deadlines.rephase = 1'b0;
            force card.core.deadlines.lane_flush = 1'b1;
            @(negedge card.memory_clk);
            #1 force card.core.deadlines.lane_flush = 1'b0;
            @(posedge card.memory_clk);
            #1 release card.core.deadlines.rephase;
            release card.core.deadlines.lane_flush;
        end
        if (assertion_plant == 33) begin
            @(negedge card.memory_clk iff card.core.register_write && card.core.registers.write_is_command
                                         && !card.core.registers.write_is_held);
            #1 force card.core.registers.window_tail = 1'b1;
            repeat (256) @(negedge card.memory_clk);
            #1 release card.core.registers.window_tail;
        end
        if (assertion_plant == 32) forever begin
            @(negedge card.memory_clk iff card.core.register_write);
            #1 force card.core.register_write = 1'b1;
            @(posedge card.memory_clk);
            @(posedge card.memory_clk);
            #1 force card.core.register_write = 1'b0;
            @(posedge card.memory_clk);
            #1 release card.core.register_write;
        end
    end
