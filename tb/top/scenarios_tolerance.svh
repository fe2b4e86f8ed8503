// Input link tolerance cases

    // Mixer and VCXO corners, in ppm from nominal, and the usable skew ends
    localparam real TOLERANCE_MIXER_PPM = 10.0;
    localparam real TOLERANCE_CENTRE_PPM = 20.0;
    localparam real TOLERANCE_WANDER_PPM = 3.0;
    localparam real TOLERANCE_JITTER_PS = 300.0;
    localparam real TOLERANCE_ISI_PS = 250.0;

    // Close the data eyes further by the receiver budget's items that the bench does not
    // model (sampler setup and hold 250 ps, ECLK jitter 100 ps, DELAYF drift 100 ps), so
    // that the bench's eye is the budget's
    localparam real UNMODELLED_EYE_PS = 450.0;

    task automatic tolerance_link_on();
        mixer.jitter_ps = TOLERANCE_JITTER_PS;
        mixer.isi_ps = TOLERANCE_ISI_PS;
        mixer.closure_ps = UNMODELLED_EYE_PS;
    endtask
    localparam int  USABLE_SKEW_PS = 180;

    // Relock budget from the link's return: 2 ms to qualify, 10 ms and a line
    function automatic real relock_budget_ps(bit fields5994);
        return fields5994 ? 12.03e9 : 12.04e9;
    endfunction

    // Apply the link settings at time zero, before the receiver first qualifies
    initial begin
        real setting;
        string text, group;
        int skew [5];
        group = "";
        void'($value$plusargs("scenarios=%s", group));
        if (group == "tolerance_corner") begin
            mixer.offset_ppm = -TOLERANCE_MIXER_PPM;
            card_vcxo.centre_ppm = TOLERANCE_CENTRE_PPM;
            mixer.drift_ppm = TOLERANCE_WANDER_PPM;
            mixer.drift_period_us = 3000.0;
            tolerance_link_on();
            link_skew = '{USABLE_SKEW_PS, -USABLE_SKEW_PS, 120, -60, 0};
        end
        if ($value$plusargs("mixer_offset_ppm=%f", setting)) mixer.offset_ppm = setting;
        if ($value$plusargs("vcxo_centre_ppm=%f", setting)) card_vcxo.centre_ppm = setting;
        if ($value$plusargs("link_jitter_ps=%f", setting)) mixer.jitter_ps = setting;
        if ($value$plusargs("link_isi_ps=%f", setting)) mixer.isi_ps = setting;
        if ($value$plusargs("link_closure_ps=%f", setting)) mixer.closure_ps = setting;
        if ($value$plusargs("link_skew_ps=%s", text)) begin
            skew = link_skew;
            void'($sscanf(text, "%d,%d,%d,%d,%d", skew[0], skew[1], skew[2], skew[3], skew[4]));
            link_skew = skew;
        end
`ifdef TBTOP_FAST
        if ($value$plusargs("mixer_drift_ppm=%f", setting)) mixer.drift_ppm = setting;
        if ($value$plusargs("mixer_drift_period_us=%f", setting)) mixer.drift_period_us = setting;
`endif
        $display("tb_top: mixer %0.1f ppm with %0.1f ppm of wander over %0.0f us, VCXO centre %0.1f ppm, %0.0f ps of jitter, %0.0f ps of ISI, %0.0f ps more on the data eyes, skews %0d %0d %0d %0d %0d ps",
                 mixer.offset_ppm, mixer.drift_ppm, mixer.drift_period_us, card_vcxo.centre_ppm, mixer.jitter_ps,
                 mixer.isi_ps, mixer.closure_ps,
                 link_skew[0], link_skew[1], link_skew[2], link_skew[3], link_skew[4]);
    end

    // Time the relock from every return of the link
    real link_back_at = 0.0;

    always @(posedge link_connected) link_back_at = $realtime;

    // Link counts as the registers give them
    localparam string COUNT_NAMES [6] = '{"line checks", "parity", "timing", "losses", "failed attempts",
                                          "re-phases"};

    function automatic string counts_text(int counts [6]);
        string text;
        text = "";
        for (int i = 0; i < 6; i++) text = {text, i == 0 ? "" : ", ", $sformatf("%0s %0d", COUNT_NAMES[i], counts[i])};
        return text;
    endfunction

    task automatic read_register(int address, output logic [31:0] value, output bit got);
        register_read(address, value, got);
        for (int attempt = 0; attempt < 3 && !got; attempt++) begin
            bridge.to_host.delete();
            resynchronize();
            register_read(address, value, got);
        end
    endtask

    task automatic read_link_counts(output int counts [6], output bit got);
        logic [31:0] value;
        bit answered;
        got = 1'b1;
        for (int register_index = 0; register_index < 3; register_index++) begin
            read_register(12'h00B + register_index, value, answered);
            got &= answered;
            counts[2 * register_index] = answered ? int'(value[15:0]) : -1;
            counts[2 * register_index + 1] = answered ? int'(value[31:16]) : -1;
        end
    endtask

    // Clear the counts and wait the 32 memory clocks after which a read shows no earlier event
    task automatic clear_link_counts();
        register_write(12'h00E, 32'h1);
        drain_host();
        #(40 * 8000);
        losses_at_zero = losses_seen;
        rephases_at_zero = rephases_seen;
    endtask

    // Losses and re-phases seen at the card's pins and raster, since the last clear or pixel reset
    int losses_seen = 0, rephases_seen = 0, losses_at_zero = 0, rephases_at_zero = 0;
    int unsupported_seen = 0;

    always @(negedge card.core.rx_locked)
        if (!card.pixel_reset) losses_seen++;

    always @(negedge card.pixel_clk)
        if (!card.pixel_reset && card.core.timing.check && !card.core.timing.in_step) rephases_seen++;

    always @(posedge card.pixel_reset) begin
        losses_at_zero = losses_seen;
        rephases_at_zero = rephases_seen;
    end

    always @(posedge card.core.rate_unsupported) unsupported_seen++;

    // Time the relock of a pull from the link's return against the budget
    task automatic check_relock_budget(string what);
        check(lock_at > link_back_at && lock_at - link_back_at < relock_budget_ps(vcxo_rate_select),
              $sformatf("%0s: locked %0.2f ms after the link's return (budget %0.2f ms)", what,
                        (lock_at - link_back_at) * 1.0e-9, relock_budget_ps(vcxo_rate_select) * 1.0e-9));
    endtask

    // Counts of a run with link pulls and no other fault. Each pull counts one loss, and the
    // words that it tears before the loss can count parity, line check and timing errors.
    task automatic acceptance_link_counts(int pulls);
        int counts [6];
        bit got;
        read_link_counts(counts, got);
        $display("tb_top:   link counts: %0s", counts_text(counts));
        check(got && counts[3] == pulls && counts[4] == 0 && counts[5] == rephases_seen - rephases_at_zero,
              $sformatf("link counts: %0d losses, no failed attempt, %0d re-phases as the raster saw them", pulls,
                        rephases_seen - rephases_at_zero));
        check(got && counts[0] <= pulls && counts[2] <= pulls && counts[1] <= pulls * (LOSS_CLOCKS + 8),
              $sformatf("link counts: line check, timing and parity errors only from the torn words of the pulls"));
    endtask

`ifndef TBTOP_FAST
    // Watch every data tap move from the start of verification: only in filler words 260
    // to T-1923 of the line at the pair's pin, and at most 3 taps in one input line
    bit tap_watch = 1'b0;
    int tap_moves = 0, moves_outside = 0, moves_over_cap = 0, most_moves_in_line = 0;

    task automatic tap_watch_start();
        tap_moves = 0;
        moves_outside = 0;
        moves_over_cap = 0;
        most_moves_in_line = 0;
        tap_watch = 1'b1;
    endtask

    for (genvar pair = 0; pair < 4; pair++) begin : follower_watch
        int last_tap = 0, line_of_moves = -1, moves_in_line = 0;

        always @(card.link_rx_pads.pair[pair].delay.tap) begin
            int line, position, step, last_filler;
            step = card.link_rx_pads.pair[pair].delay.tap - last_tap;
            last_tap = card.link_rx_pads.pair[pair].delay.tap;
            if (tap_watch && (card.core.rx_locked || card.core.receiver.state == 4'd7)) begin
                mixer.word_at(pair, $realtime, line, position);
                last_filler = program_sink.line_clocks - 1923;
                tap_moves++;
                if (line != line_of_moves) begin
                    line_of_moves = line;
                    moves_in_line = 0;
                end
                moves_in_line += step < 0 ? -step : step;
                if (moves_in_line > most_moves_in_line) most_moves_in_line = moves_in_line;
                if (moves_in_line > 3) moves_over_cap++;
                if (position < 260 || position > last_filler) begin
                    if (moves_outside < 4)
                        $display("tb_top:   pair %0d moved to tap %0d at word %0d of input line %0d", pair, last_tap,
                                 position, line);
                    moves_outside++;
                end
            end
        end
    end

    // Watch the phase error around every hop of the clock tracker. A hop moves the clock
    // tap by a bit, from tap 127 down or from tap 0 up, and the error must not jump with it.
    int hops_seen [2] = '{0, 0};
    int hop_error_step = 0;
    int error_before = 0, target_before = 0, after_hop = 0;
    bit valid_before = 1'b0;

    always @(posedge card.pixel_clk) begin
        int error_now, target_now, change;
        error_now = int'($signed(card.core.loop.phase_error));
        target_now = int'(card.core.receiver.clock_target);
        if (!card.pixel_reset && valid_before && card.core.receiver.track_valid) begin
            if (target_before - target_now > 30) begin
                hops_seen[0]++;
                after_hop = 8;
            end
            if (target_now - target_before > 30) begin
                hops_seen[1]++;
                after_hop = 8;
            end
            if (after_hop > 0) begin
                change = error_now - error_before;
                if (change < 0) change = -change;
                if (change > hop_error_step) hop_error_step = change;
                after_hop--;
            end
        end else after_hop = 0;
        error_before = error_now;
        target_before = target_now;
        valid_before = !card.pixel_reset && card.core.receiver.track_valid;
    end

    function automatic string signed_ppm(real ppm);
        if (ppm >= 0.0) return $sformatf("+%0.0f ppm", ppm);
        return $sformatf("%0.0f ppm", ppm);
    endfunction

    // Fields of the comparison that cover a number of wander periods
    function automatic int fields_for(real periods, real period_us);
        return int'($ceil(periods * period_us * 1.0e6 / (LINE_PS * real'(FRAME_LINES) / 2.0)));
    endfunction

    // Pull the link, move it to a corner and return it at a random phase of the wander
    task automatic move_link(real mixer_ppm, real centre_ppm, real wander_ppm, real period_us);
        link_connected = 1'b0;
        wait_lines(4);
        mixer.offset_ppm = mixer_ppm;
        mixer.extra_ppm = 0.0;
        card_vcxo.centre_ppm = centre_ppm;
        mixer.drift_ppm = wander_ppm;
        mixer.drift_period_us = period_us;
        mixer.start_phase = 6.2831853 * real'($urandom_range(1000)) / 1000.0;
        mixer.jump_ps = real'($urandom_range(13000));
        wait_lines(2);
        link_connected = 1'b1;
    endtask

    // Wait for the lock after a return and hand the model back to the input
    task automatic relock_after_return(string what, output real lock_ms, output bit locked, input real budget_ps = 0.0);
        logic [31:0] status;
        if (budget_ps == 0.0) budget_ps = relock_budget_ps(vcxo_rate_select);
        poll_status(0, 40000, locked, status);
        lock_ms = (lock_at - link_back_at) * 1.0e-9;
        check(locked && lock_at > link_back_at && lock_at - link_back_at < budget_ps,
              $sformatf("%0s: locked %0.2f ms after the return (budget %0.2f ms, STATUS 0x%08x)", what, lock_ms,
                        budget_ps * 1.0e-9, status));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
    endtask

    // One corner of the tolerance: the return locks at the first attempt within the
    // budget, and for the given wander periods every word is exact, no count moves,
    // no loss comes and every data tap move keeps to the follower's window and cap
    task automatic tolerance_corner(real mixer_ppm, real centre_ppm, real period_us, real periods,
                                    bit from_power_up = 1'b0);
        int start_failures, counts [6], losses_before, fields;
        bit got, locked;
        real lock_ms;
        string what;
        start_failures = failures.size();
        what = $sformatf("mixer %0s, VCXO centre %0s, %0.0f ms wander at %0s", signed_ppm(mixer_ppm),
                         signed_ppm(centre_ppm), period_us * 1.0e-3, vcxo_rate_select ? "59.94" : "50");
        $display("tb_top: tolerance corner: %0s, %0.0f ps of jitter, skews %0d %0d %0d %0d ps", what,
                 mixer.jitter_ps, link_skew[0], link_skew[1], link_skew[2], link_skew[3]);
        note_underruns();
        if (!from_power_up) begin
            clear_link_counts();
            follow_card();
            move_link(mixer_ppm, centre_ppm, TOLERANCE_WANDER_PPM, period_us);
            relock_after_return(what, lock_ms, locked);
        end
        read_link_counts(counts, got);
        $display("tb_top:   counts at the lock: %0s", counts_text(counts));
        check(got && counts[4] == 0, $sformatf("%0s: trained at the first attempt (%0d failed)", what, counts[4]));
        if (!from_power_up)
            check(got && counts[3] == 1, $sformatf("%0s: the pull counted as one loss (%0d)", what, counts[3]));
        check(got && counts[5] == rephases_seen - rephases_at_zero,
              $sformatf("%0s: re-phases counted as the raster saw them (%0d counted, %0d seen)", what, counts[5],
                        rephases_seen - rephases_at_zero));
        program_delay();
        if (vcxo_rate_select)
            check(delays[$] > 3_459_830.0 && delays[$] < 3_460_830.0,
                  $sformatf("%0s: program delay that of release 1.1 within 500 ps (%0.0f ps)", what, delays[$]));

        // Compare while the wander runs
        clear_link_counts();
        losses_before = losses_seen;
        tap_watch_start();
        fields = fields_for(periods, period_us);
        compare_fields(fields, what);
        tap_watch = 1'b0;
        read_link_counts(counts, got);
        $display("tb_top:   counts after %0d fields: %0s; %0d tap moves, at most %0d taps in a line", fields,
                 counts_text(counts), tap_moves, most_moves_in_line);
        check(got && counts[0] == 0 && counts[1] == 0 && counts[2] == 0 && counts[3] == 0 && counts[4] == 0 &&
              counts[5] == 0, $sformatf("%0s: every link count stays zero", what));
        check(losses_seen == losses_before, $sformatf("%0s: no loss declared (%0d)", what, losses_seen - losses_before));
        check(tap_moves > 0 && moves_outside == 0,
              $sformatf("%0s: data taps move only in the filler window (%0d of %0d outside)", what, moves_outside,
                        tap_moves));
        check(moves_over_cap == 0, $sformatf("%0s: data taps move at most 3 taps a line (%0d lines over)", what,
                                             moves_over_cap));
        scenario_end({"tolerance corner: ", what}, start_failures);
    endtask

    // All four corners at one wander period
    task automatic tolerance_corners(real period_us, real periods);
        tolerance_corner(TOLERANCE_MIXER_PPM, TOLERANCE_CENTRE_PPM, period_us, periods);
        tolerance_corner(TOLERANCE_MIXER_PPM, -TOLERANCE_CENTRE_PPM, period_us, periods);
        tolerance_corner(-TOLERANCE_MIXER_PPM, TOLERANCE_CENTRE_PPM, period_us, periods);
        tolerance_corner(-TOLERANCE_MIXER_PPM, -TOLERANCE_CENTRE_PPM, period_us, periods);
    endtask

    // Usable skew at both ends with the wander on, returned at several phases of it
    task automatic tolerance_skew(int returns);
        int start_failures, counts [6], failed_before;
        bit got, locked;
        real lock_ms, slowest;
        logic [31:0] status;
        start_failures = failures.size();
        slowest = 0.0;
        $display("tb_top: usable skew ends, pairs at %0d and -%0d ps, %0d returns at random phases of a 3 ms wander",
                 USABLE_SKEW_PS, USABLE_SKEW_PS, returns);
        tolerance_link_on();
        for (int index = 0; index < returns; index++) begin
            string what;
            if (index % 2 == 0) link_skew = '{USABLE_SKEW_PS, -USABLE_SKEW_PS, USABLE_SKEW_PS, -USABLE_SKEW_PS, 0};
            else                link_skew = '{-USABLE_SKEW_PS, USABLE_SKEW_PS, -USABLE_SKEW_PS, USABLE_SKEW_PS, 0};
            what = $sformatf("skew return %0d", index + 1);
            note_underruns();
            clear_link_counts();
            follow_card();
            move_link(index < returns / 2 ? TOLERANCE_MIXER_PPM : -TOLERANCE_MIXER_PPM, card_vcxo.centre_ppm,
                      TOLERANCE_WANDER_PPM, 3000.0);
            relock_after_return(what, lock_ms, locked);
            if (lock_ms > slowest) slowest = lock_ms;
            read_link_counts(counts, got);
            check(got && counts[4] == 0, $sformatf("%0s: trained at the first attempt (%0d failed)", what, counts[4]));
            wait_lines(45);
            compare_fields(1, what);
        end
        $display("tb_top:   slowest relock %0.2f ms", slowest);

        // A pair beyond half a bit never trains, and every attempt is counted
        link_skew = '{120, 900, -60, 0, 0};
        clear_link_counts();
        follow_card();
        move_link(0.0, card_vcxo.centre_ppm, TOLERANCE_WANDER_PPM, 3000.0);
        #(longint'(14.0e9));
        read_status(status);
        read_link_counts(counts, got);
        $display("tb_top:   pair 1 at +900 ps for 14 ms: STATUS 0x%08x, %0s", status, counts_text(counts));
        check(!status[0] && status[4], $sformatf("pair at +0.90 ns: no lock, training failed (STATUS 0x%08x)", status));
        check(got && counts[4] >= 2, $sformatf("pair at +0.90 ns: every failed attempt counted (%0d)", counts[4]));
        link_skew = '{120, -60, 60, 0, 0};
        link_back_at = $realtime;
        relock_after_return("pair back inside the usable skew", lock_ms, locked);
        wait_lines(45);
        compare_fields(1, "pair back inside the usable skew");
        scenario_end("usable skew ends with the wander on", start_failures);
    endtask

    // Beyond the tolerance: twice the wander, then steps of the input's phase
    task automatic tolerance_twice_wander();
        int start_failures, counts [6], losses_before, fields;
        bit got, locked;
        real lock_ms;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        start_failures = failures.size();
        $display("tb_top: twice the wander, 6 ppm at 3 ms, for three periods");
        note_underruns();
        clear_link_counts();
        losses_before = losses_seen;
        follow_card();
        link_totals(compared_before, mismatches_before);
        mixer.drift_ppm = 2.0 * TOLERANCE_WANDER_PPM;
        wait_lines(int'(9.0e9 / LINE_PS));
        link_totals(compared_after, mismatches_after);
        read_link_counts(counts, got);
        $display("tb_top:   %0d losses seen, %0d wrong words, counts %0s", losses_seen - losses_before,
                 mismatches_after - mismatches_before, counts_text(counts));
        if (losses_seen == losses_before)
            check(mismatches_after == mismatches_before, "twice the wander: no loss, so every word exact");
        check(got && counts[3] == losses_seen - losses_at_zero,
              $sformatf("twice the wander: every loss counted (%0d counted, %0d seen)", counts[3],
                        losses_seen - losses_at_zero));
        mixer.drift_ppm = TOLERANCE_WANDER_PPM;
        link_back_at = $realtime;
        if (!card.core.rx_locked) relock_after_return("wander back to 3 ppm", lock_ms, locked);
        else if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, "after twice the wander");
        scenario_end("twice the wander", start_failures);
    endtask

    task automatic tolerance_phase_step(int taps, bit must_lose);
        int start_failures, counts [6], losses_before;
        bit got, locked;
        real stepped, lock_ms;
        string what;
        start_failures = failures.size();
        what = $sformatf("phase step of %0d taps", taps);
        $display("tb_top: %0s (%0d ps) of the input", what, 25 * taps);
        note_underruns();
        clear_link_counts();
        losses_before = losses_seen;
        follow_card();
        wait_input_line(ACTIVE_LINES + 30);
        #(longint'($urandom_range(2199)) * longint'(PIXEL_PS));
        mixer.jump_ps = real'(25 * taps);
        stepped = $realtime;
        wait_lines(4);
        read_link_counts(counts, got);
        $display("tb_top:   counts 4 lines after the step: %0s", counts_text(counts));
        if (must_lose)
            check(losses_seen > losses_before && loss_at > stepped && loss_at - stepped < 2.0 * LINE_PS,
                  $sformatf("%0s: loss declared %0.2f lines after the step", what, (loss_at - stepped) / LINE_PS));
        check(got && counts[3] == losses_seen - losses_before,
              $sformatf("%0s: every loss counted (%0d counted, %0d seen)", what, counts[3], losses_seen - losses_before));
        link_back_at = stepped;
        if (!card.core.rx_locked) relock_after_return(what, lock_ms, locked);
        else if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, {"after the ", what});
        scenario_end(what, start_failures);
    endtask

    // Beyond the pull the error sweeps through the word and the tracker hops at one end of
    // its tap range, with the error continuous across every hop. The return to a link inside
    // the tolerance, without wander, relocks within the budget.
    task automatic tolerance_limit(real against_centre_ppm, real centre_ppm, real back_mixer_ppm);
        int start_failures, counts [6], hops_before [2];
        bit got, locked;
        real lock_ms;
        logic [31:0] status, steering;
        string what;
        start_failures = failures.size();
        what = $sformatf("%0s from a VCXO centre of %0s at %0s, back to mixer %0s", signed_ppm(against_centre_ppm),
                         signed_ppm(centre_ppm), vcxo_rate_select ? "59.94" : "50", signed_ppm(back_mixer_ppm));
        $display("tb_top: link %0s", what);
        note_underruns();
        follow_card();
        hops_before = hops_seen;
        hop_error_step = 0;
        move_link(centre_ppm + against_centre_ppm, centre_ppm, 0.0, 3000.0);
        clear_link_counts();
        #(longint'(16.0e9));
        read_status(status);
        read_register(12'h006, steering, got);
        read_link_counts(counts, got);
        $display("tb_top:   after 16 ms: STATUS 0x%08x, steering %0d, %0s, hops %0d down %0d up, error step at a hop %0d",
                 status, steering[15:0], counts_text(counts), hops_seen[0] - hops_before[0],
                 hops_seen[1] - hops_before[1], hop_error_step);
        check(!status[0] && status[4], $sformatf("%0s: no lock, training failed (STATUS 0x%08x)", what, status));
        check(steering[15:0] == (against_centre_ppm > 0.0 ? 16'd65535 : 16'd0),
              $sformatf("%0s: steering at its limit (%0d)", what, steering[15:0]));
        check(got && counts[4] >= 2 && counts[4] <= 5,
              $sformatf("%0s: a failed attempt about every 6 ms (%0d in 16 ms)", what, counts[4]));
        check(hops_seen[0] + hops_seen[1] > hops_before[0] + hops_before[1] && hop_error_step <= 1,
              $sformatf("%0s: error moves at most a tap across every hop (%0d hops, largest step %0d)", what,
                        hops_seen[0] + hops_seen[1] - hops_before[0] - hops_before[1], hop_error_step));

        // Return inside the tolerance
        move_link(back_mixer_ppm, centre_ppm, 0.0, 3000.0);
        relock_after_return(what, lock_ms, locked);
        wait_lines(45);
        compare_fields(2, what);
        scenario_end({"steering limit: ", what}, start_failures);
    endtask

    // Link counts with errors planted on the link, read at a loss and after each domain reset
    task automatic flip_words(int first, int last, int unsigned mask, int lines);
        wait_input_line(ACTIVE_LINES + 30);
        mixer.flip_first = first;
        mixer.flip_last = last;
        mixer.flip_mask = mask;
        mixer.flip_lines = lines;
        wait_lines(lines + 3);
    endtask

    function automatic bit same_counts(int counts [6], int expected [6]);
        for (int i = 0; i < 6; i++) if (counts[i] != expected[i]) return 1'b0;
        return 1'b1;
    endfunction

    task automatic expect_counts(string what, int expected [6]);
        int counts [6];
        bit got;
        read_link_counts(counts, got);
        check(got && same_counts(counts, expected), $sformatf("%0s: %0s (expected %0s)", what, counts_text(counts),
                                                   counts_text(expected)));
    endtask

    task automatic three_bad_lines(string what, int position, int unsigned mask, output int kept [6]);
        logic [31:0] status;
        bit got, locked;
        real lock_ms;
        follow_card();
        flip_words(position, position, mask, 3);
        read_status(status);
        check(!status[0], $sformatf("%0s: link lost (STATUS 0x%08x)", what, status));
        wait_lines(20);
        expect_counts({"at the loss after ", what}, '{0, 0, 3, 1, 0, 0});
        link_back_at = $realtime;
        if (!card.core.rx_locked) relock_after_return({"after ", what}, lock_ms, locked);
        read_link_counts(kept, got);
        $display("tb_top:   counts after the relock: %0s", counts_text(kept));
        check(got && kept[5] == rephases_seen - rephases_at_zero,
              $sformatf("%0s: re-phases counted as the raster saw them (%0d counted, %0d seen)", what, kept[5],
                        rephases_seen - rephases_at_zero));
        check(got && kept[4] == 0, $sformatf("%0s: relock at the first attempt counts no failed attempt (%0d)", what,
                                             kept[4]));
    endtask

    task automatic tolerance_counts();
        int start_failures, sav, kept [6];
        bit got, locked;
        real lock_ms;
        logic [31:0] status, value;
        start_failures = failures.size();
        $display("tb_top: link counts with errors planted on the link");
        sav = program_sink.line_clocks - 1921;
        clear_link_counts();
        expect_counts("after a clear", '{0, 0, 0, 0, 0, 0});

        // Flip single bits while locked, each from cleared counts
        flip_words(1000, 1000, 32'h0000_0001, 1);
        expect_counts("a data bit flipped in an active word", '{1, 1, 0, 0, 0, 0});
        clear_link_counts();
        flip_words(1000, 1000, 32'h8000_0000, 1);
        expect_counts("a parity bit flipped in an active word", '{0, 1, 0, 0, 0, 0});
        clear_link_counts();
        flip_words(2, 2, 32'h8000_0001, 1);
        expect_counts("a line check word changed with its parity", '{1, 0, 0, 0, 0, 0});
        clear_link_counts();
        flip_words(sav, sav, 32'h8400_0000, 1);
        expect_counts("a SAV with V flipped and its parity", '{0, 0, 1, 0, 0, 0});
        clear_link_counts();
        flip_words(sav, sav, 32'h8100_0000, 1);
        expect_counts("a SAV with bit 24 set and its parity", '{0, 0, 1, 0, 0, 0});
        clear_link_counts();
        flip_words(sav, sav, 32'h8200_0000, 1);
        expect_counts("a SAV with H cleared and its parity", '{0, 0, 1, 0, 0, 0});
        clear_link_counts();
        flip_words(1, 1, 32'h8000_0001, 1);
        read_link_counts(kept, got);
        check(got && kept[0] == 0 && kept[1] == 0 && (kept[2] == 1 || kept[2] == 2) && kept[3] == 0 && kept[4] == 0,
              $sformatf("a line number changed with its parity: one or two bad timing lines (%0s)", counts_text(kept)));
        check(got && kept[5] == 0, $sformatf("a line number changed with its parity: no re-phase while locked (%0d)",
                                             kept[5]));

        // A write without bit 0 leaves the counts, a write with it clears them
        clear_link_counts();
        flip_words(1000, 1000, 32'h0000_0001, 1);
        register_write(12'h00E, 32'h0);
        drain_host();
        #(40 * 8000);
        expect_counts("a clear write with bit 0 low", '{1, 1, 0, 0, 0, 0});
        clear_link_counts();
        expect_counts("a clear write", '{0, 0, 0, 0, 0, 0});

        // Three bad lines in a row declare the loss, and no line after it counts
        three_bad_lines("three SAVs with V flipped", sav, 32'h8400_0000, kept);
        clear_link_counts();
        three_bad_lines("three SAVs with H cleared", sav, 32'h8200_0000, kept);
        check(kept[2] + kept[3] > 0, "counts to keep through the resets are not zero");

        // Decode and bridge resets leave the counts, a memory reset keeps them too
        for (int domain = 3; domain >= 1; domain--) begin
            string names [4] = '{"pixel", "memory", "decode", "bridge"};
            int counts [6];
            $display("tb_top:   reset of the %0s domain", names[domain]);
            register_write(12'h009, 32'(1) << domain);
            status_after_loss(status, got);
            if (domain == 1) poll_status(8, 400, ready, status);
            read_link_counts(counts, got);
            check(got && same_counts(counts, kept), $sformatf("after a %0s reset: %0s", names[domain], counts_text(counts)));
        end

        // A pixel reset clears them
        register_write(12'h009, 32'h1);
        status_after_loss(status, got);
        expect_counts("after a pixel reset", '{0, 0, 0, 0, 0, 0});
        link_back_at = $realtime;
        poll_status(0, 40000, locked, status);
        read_link_counts(kept, got);
        $display("tb_top:   counts after the relock from the pixel reset: %0s", counts_text(kept));
        check(got && kept[3] == 0 && kept[4] == 0 && kept[5] == rephases_seen - rephases_at_zero,
              $sformatf("after the relock from the pixel reset: no loss or failed attempt, %0d re-phases as seen",
                        rephases_seen - rephases_at_zero));
        scenario_end("link counts", start_failures);
    endtask

    // A flapping clock pair and an unsupported rate that comes and goes
    task automatic tolerance_sticky();
        int start_failures, counts [6], losses_before, unsupported_before;
        bit got, locked;
        real lock_ms;
        logic [31:0] status;
        start_failures = failures.size();
        $display("tb_top: flapping clock pair and an unsupported rate that comes and goes");
        clear_link_counts();
        losses_before = losses_seen;

        // Flap the clock pair
        for (int flap = 0; flap < 4; flap++) begin
            mixer.clock_stopped = 1'b1;
            wait_lines(1);
            mixer.clock_stopped = 1'b0;
            wait_lines(1);
        end
        wait_lines(4);
        read_link_counts(counts, got);
        $display("tb_top:   after four flaps: %0s", counts_text(counts));
        check(got && counts[3] == 1 && losses_seen - losses_before == 1,
              $sformatf("flapping clock pair: one loss of the locked link (%0d counted)", counts[3]));

        // Send 60.00 fields until the receiver reports them, and clear bit 12 while bit 11 holds
        unsupported_before = unsupported_seen;
        set_mixer_rate(1'b0, 1'b1);
        poll_status(11, 10000, got, status);
        check(got && status[12], $sformatf("60.00 fields: STATUS bits 11 and 12 set (0x%08x)", status));
        register_write(12'h003, 32'h1000);
        read_status(status);
        check(status[11] && status[12], $sformatf("STICKY_CLEAR bit 12 while bit 11 is set: set again (0x%08x)", status));

        // Back to 59.94: bit 12 holds what bit 11 saw until it is cleared
        set_mixer_rate(1'b1, 1'b1);
        link_back_at = $realtime;
        relock_after_return("back to 59.94 fields", lock_ms, locked, 33.4e9);
        read_status(status);
        check(!status[11] && status[12], $sformatf("locked again: bit 11 clear, bit 12 still set (0x%08x)", status));
        register_write(12'h003, 32'h1000);
        read_status(status);
        check(!status[12], $sformatf("STICKY_CLEAR bit 12 clears it (0x%08x)", status));

        // A short unsupported stretch that no read sees, then a memory reset clears bit 12
        unsupported_before = unsupported_seen;
        set_mixer_rate(1'b0, 1'b1);
        while (unsupported_seen == unsupported_before) wait_lines(8);
        set_mixer_rate(1'b1, 1'b1);
        while (card.core.rate_unsupported) wait_lines(4);
        read_status(status);
        check(!status[11] && status[12], $sformatf("unsupported rate seen by no read: bit 12 set (0x%08x)", status));
        read_link_counts(counts, got);
        register_write(12'h009, 32'h2);
        status_after_loss(status, got);
        poll_status(8, 400, ready, status);
        check(!status[12], $sformatf("memory reset clears bit 12 (0x%08x)", status));
        begin
            int after [6];
            read_link_counts(after, got);
            check(got && after[0] == counts[0] && after[1] == counts[1] && after[2] == counts[2] && after[3] == counts[3],
                  $sformatf("memory reset keeps the counts (%0s)", counts_text(after)));
        end
        link_back_at = $realtime;
        relock_after_return("after the second unsupported stretch", lock_ms, locked, 33.4e9);
        scenario_end("flapping clock and sticky unsupported rate", start_failures);
    endtask

    // Groups
    task automatic run_tolerance();
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end
        cases_bring_up();
        case (scenarios)
            "tolerance_counts": tolerance_counts();
            "tolerance_sticky": tolerance_sticky();
            default: begin
                start_model();
                loop_players();
                wait_lines(FRAME_LINES + 4);
                tolerance_link_on();
                if (scenarios == "tolerance_50_3ms" || scenarios == "tolerance_50_30ms" ||
                    scenarios == "tolerance_skew_50" || scenarios == "tolerance_limits_50")
                    case_rate_change(1'b0);
                case (scenarios)
                    "tolerance_corner": tolerance_corner(mixer.offset_ppm, card_vcxo.centre_ppm, 3000.0, 3.0, 1'b1);
                    "tolerance_5994_3ms", "tolerance_50_3ms": begin
                        link_skew = '{120, -USABLE_SKEW_PS, USABLE_SKEW_PS, -60, 0};
                        tolerance_corners(3000.0, 3.0);
                    end
                    "tolerance_5994_30ms", "tolerance_50_30ms": begin
                        link_skew = '{120, -USABLE_SKEW_PS, USABLE_SKEW_PS, -60, 0};
                        tolerance_corners(30000.0, 1.0);
                    end
                    "tolerance_skew_5994", "tolerance_skew_50": tolerance_skew(4);
                    "tolerance_beyond": begin
                        link_skew = '{120, -USABLE_SKEW_PS, USABLE_SKEW_PS, -60, 0};
                        tolerance_twice_wander();
                        tolerance_phase_step(10, 1'b0);
                        tolerance_phase_step(40, 1'b1);
                    end
                    "tolerance_limits_5994", "tolerance_limits_50": begin
                        mixer.jitter_ps = 0.0;
                        mixer.isi_ps = 0.0;
                        mixer.closure_ps = 0.0;
                        tolerance_limit(56.0, TOLERANCE_CENTRE_PPM, -TOLERANCE_MIXER_PPM);
                        tolerance_limit(-56.0, -TOLERANCE_CENTRE_PPM, TOLERANCE_MIXER_PPM);
                        tolerance_limit(56.0, 0.0, 0.0);
                        tolerance_limit(-56.0, 0.0, 0.0);
                    end
                    default: failures.push_back({"unknown tolerance group ", scenarios});
                endcase
            end
        endcase
    endtask
`else
    task automatic run_tolerance();
        run_cases();
    endtask
`endif
