// Link, bridge and genlock limit cases

    // Count aligner slips
    int aligner_slips = 0;

    always @(posedge card.clocks.left_align.alignwd) aligner_slips++;

    // Log receiver and genlock lock
    always @(card.core.rx_locked)
        if (scenarios.substr(0, 4) == "links")
            $display("tb_top:   receiver %0s at %0.3f ms", card.core.rx_locked ? "locked" : "lost", $realtime * 1.0e-9);

    always @(card.core.phase_locked)
        if (scenarios.substr(0, 4) == "links")
            $display("tb_top:   genlock phase %0s at %0.3f ms, error %0d taps, steering %0d",
                     card.core.phase_locked ? "locked" : "unlocked", $realtime * 1.0e-9,
                     $signed(card.core.loop.phase_error), card.core.loop.steering);

    // Trace the receiver and genlock on request
    int trace_us = 0;
    localparam string STATE_NAMES [11] = '{"lost", "qualify", "rate wait", "rate hold", "pull-in", "sweep", "park",
                                           "verify", "locked", "retry wait", "settle"};

    function automatic string receiver_state();
        int state;
        state = int'(card.core.receiver.state);
        if (state > 10) return "unknown";
        return STATE_NAMES[state];
    endfunction

    initial begin
        real drift;
        void'($value$plusargs("genlock_trace=%d", trace_us));
        if ($value$plusargs("mixer_drift_ppm=%f", drift)) mixer.drift_ppm = drift;
        if ($value$plusargs("mixer_drift_period_us=%f", drift)) mixer.drift_period_us = drift;
        if (trace_us > 0) forever begin
            #(longint'(trace_us) * 1_000_000);
            $display("tb_top:   trace %0.3f ms %0s: error %0d taps, bit %0d tap %0d, steering %0d, data taps %0d %0d %0d %0d, VCXO %0.3f ppm, mixer %0.3f ppm",
                     $realtime * 1.0e-9, receiver_state(), $signed(card.core.loop.phase_error),
                     $signed(card.core.receiver.track_bit), card.core.receiver.clock_target, card.core.loop.steering,
                     card.core.receiver.delay_tap[0], card.core.receiver.delay_tap[1], card.core.receiver.delay_tap[2],
                     card.core.receiver.delay_tap[3], vcxo_ppm, mixer.ppm_now);
        end
    end

    // Log every state change, the sweep's passing steps and the parked taps
    always @(card.core.receiver.state)
        if (trace_us > 0) begin
            $display("tb_top:   trace %0.3f ms receiver %0s, error %0d taps, VCXO %0.3f ppm, mixer %0.3f ppm",
                     $realtime * 1.0e-9, receiver_state(), $signed(card.core.loop.phase_error), vcxo_ppm, mixer.ppm_now);
            if (receiver_state() == "park")
                for (int pair = 0; pair < 4; pair++)
                    $display("tb_top:   trace pair %0d passing steps %064b", pair, card.core.receiver.step_passed[pair]);
            if (receiver_state() == "verify")
                $display("tb_top:   trace parked at taps %0d %0d %0d %0d", card.core.receiver.data_target[0],
                         card.core.receiver.data_target[1], card.core.receiver.data_target[2],
                         card.core.receiver.data_target[3]);
        end

    // Log line errors while locked
    always @(posedge card.core.receiver.crc_error)
        if (trace_us > 0)
            $display("tb_top:   trace %0.3f ms line check error, error %0d taps", $realtime * 1.0e-9,
                     $signed(card.core.loop.phase_error));

    always @(posedge card.core.receiver.timing_error)
        if (trace_us > 0)
            $display("tb_top:   trace %0.3f ms timing word error, error %0d taps", $realtime * 1.0e-9,
                     $signed(card.core.loop.phase_error));

    // Read STATUS after any loss
    task automatic read_status(output logic [31:0] status);
        bit got;
        register_read(12'h002, status, got);
        if (!got) status_after_loss(status, got);
        if (!got) status = '0;
    endtask

    // Move the left SCLK one ECLK
    task automatic case_aligner_slip();
        int start_failures, slips_before;
        logic [31:0] status;
        longint start;
        start_failures = failures.size();
        $display("tb_top: left SCLK moved one ECLK off its phase, aligner slip");
        slips_before = aligner_slips;
        check(card.clocks.left_sclk_aligned, "left SCLK aligned before the move");

        // Hold the divider for one ECLK, as a divider released on the other edge would
        if (plant != 45) begin
            @(negedge card.clocks.left_eclk);
            card.clocks.left_divider.hold = 1'b1;
        end
        start = longint'($realtime);
        wait_lines(1);
        while (!card.clocks.left_sclk_aligned && longint'($realtime) - start < 100_000_000) #100_000;
        $display("tb_top:   %0d aligner slips, aligned again after %0.2f us", aligner_slips - slips_before,
                 real'(longint'($realtime) - start) * 1.0e-6);
        check(aligner_slips - slips_before == 1, $sformatf("aligner slipped CLKDIVF once (%0d)", aligner_slips - slips_before));
        check(card.clocks.left_sclk_aligned, "left SCLK aligned again within 100 us");

        // Allow a relock, because the receiver loses lines while the SCLK is off
        poll_status(0, 40000, ready, status);
        check(ready && status[9], $sformatf("link locked and SCLK phase aligned in STATUS (0x%08x)", status));
        scenario_end("SCLK aligner slip", start_failures);
    endtask

    // Partial host words
    //
    // A word with one byte enable low is malformed wherever it stands. The chip sends the last
    // word of a transfer with an odd number of bytes that way.
    localparam int PARTIAL_BASE = SCRATCH_BASE + 24'hA000;
    localparam int PARTIAL_REGISTER = 12'h015 + 16 * 3;

    function automatic void send_partial(logic [15:0] word, logic [1:0] enables);
        if (plant == 41) bridge.send(word);
        else             bridge.send_partial(word, enables);
    endfunction

    // Check and clear protocol error
    task automatic protocol_error_seen(string what);
        logic [31:0] status;
        read_status(status);
        check(status[7], $sformatf("%0s: protocol error set (STATUS 0x%08x)", what, status));
        register_write(12'h003, 32'h80);
        read_status(status);
        check(!status[7], $sformatf("%0s: protocol error cleared (STATUS 0x%08x)", what, status));
    endtask

    task automatic case_partial_words();
        int start_failures, whole, later;
        logic [31:0] kept, read_back, words_before, words_after, held;
        logic [31:0] word [3];
        bit written;
        start_failures = failures.size();
        $display("tb_top: partial host words in a register write, a memory write, a header and a discard");
        register_read(PARTIAL_REGISTER, kept, answered);

        // Send a partial high data word
        send_word(16'h1000 | 16'(PARTIAL_REGISTER));
        send_packet_word(16'h0123);
        send_partial(16'h0000, 2'b01);
        resynchronize();
        register_read(PARTIAL_REGISTER, read_back, answered);
        check(answered && read_back == kept,
              $sformatf("register write with a partial word not performed (0x%08x, was 0x%08x)", read_back, kept));
        protocol_error_seen("partial word in a register write");

        // Cut a memory write in its third word
        register_read(12'h007, words_before, answered);
        send_word(16'h3003);
        send_packet_word(16'(PARTIAL_BASE));
        send_packet_word(16'(PARTIAL_BASE >> 16));
        for (int i = 0; i < 4; i++)
            for (int part = 0; part < 6; part++) begin
                logic [15:0] value;
                value = 16'(16'h0A00 + 16 * i + part);
                if (i == 2 && part == 1) send_partial(value, 2'b10);
                else                     send_packet_word(value);
            end
        resynchronize();
        register_write(12'h004, 32'h1);
        register_read(12'h007, words_after, answered);
        check(answered && words_after - words_before == 2,
              $sformatf("memory write cut at the partial word: %0d words taken", words_after - words_before));
        whole = 0;
        later = 0;
        for (int i = 0; i < 4; i++)
            for (int channel = 0; channel < 3; channel++) begin
                logic [31:0] expected;
                expected = {16'(16'h0A00 + 16 * i + 2 * channel + 1), 16'(16'h0A00 + 16 * i + 2 * channel)};
                held = sdram_word(channel, PARTIAL_BASE + i, written);
                if (i < 2 && written && held == expected) whole++;
                if (i >= 2 && written) later++;
            end
        check(whole == 6 && later == 0,
              $sformatf("the two words before the partial word written, none after (%0d of 6, %0d)", whole, later));
        protocol_error_seen("partial word in a memory write");

        // Send a partial header
        send_partial(16'h1000 | 16'(PARTIAL_REGISTER), 2'b01);
        send_packet_word(16'h0456);
        send_packet_word(16'h0000);
        resynchronize();
        register_read(PARTIAL_REGISTER, read_back, answered);
        check(answered && read_back == kept, $sformatf("partial header: write discarded (0x%08x)", read_back));
        protocol_error_seen("partial header");

        // Send a partial 0xF5A5 in a discard
        send_word(16'h7000);
        send_partial(16'hF5A5, 2'b01);
        send_word(16'hC3C3);
        send_word(16'h1000 | 16'(PARTIAL_REGISTER));
        send_packet_word(16'h0789);
        send_packet_word(16'h0000);
        resynchronize();
        register_read(PARTIAL_REGISTER, read_back, answered);
        check(answered && read_back == kept, $sformatf("partial 0xF5A5 does not end a discard (0x%08x)", read_back));
        protocol_error_seen("discard with a partial 0xF5A5");

        // Send a whole packet after them
        register_write(PARTIAL_REGISTER, kept + 1);
        register_read(PARTIAL_REGISTER, read_back, answered);
        check(answered && read_back == kept + 1, $sformatf("whole register write taken after the resynchronization (0x%08x)",
                                                         read_back));
        register_write(PARTIAL_REGISTER, kept);
        check(bridge.errors == 0, "bridge bus cycles well formed");
        compare_fields(1, "around the partial words");
        scenario_end("partial host words", start_failures);
    endtask

    // Watch STATUS during a fault
    task automatic watch_fault(real hold_ms, output bit locked_seen, output bit failed_seen, output bit holdover_seen,
                               output logic [31:0] status);
        real started;
        started = $realtime;
        locked_seen = 1'b0;
        failed_seen = 1'b0;
        holdover_seen = 1'b0;
        while ($realtime - started < hold_ms * 1.0e9) begin
            #1_000_000_000;
            read_status(status);
            locked_seen |= status[0];
            failed_seen |= status[4];
            holdover_seen |= status[3];
        end
    endtask

    // Relock and compare two fields
    task automatic relock_and_compare(string what, real returned);
        logic [31:0] status;
        poll_status(0, 40000, ready, status);
        check(ready && $realtime - returned < 33.4e9,
              $sformatf("%0s: locked %0.2f ms after the change (STATUS 0x%08x)", what, ($realtime - returned) * 1.0e-9,
                        status));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        read_status(status);
        check(status[0], $sformatf("%0s: still locked before the comparison (STATUS 0x%08x)", what, status));
        compare_fields(2, what);
        read_status(status);
        check(status[0], $sformatf("%0s: still locked after the comparison (STATUS 0x%08x)", what, status));
    endtask

    // Check the loss after six lines
    task automatic loss_seen(string what, output bit lost);
        logic [31:0] status;
        wait_lines(6);
        read_status(status);
        lost = !status[0] && status[3];
        check(lost, $sformatf("%0s: link lost and holdover (STATUS 0x%08x)", what, status));
    endtask

    // A data pair that slips a whole bit either way has its eye centre more than half a
    // bit from the clock pair, so every training attempt fails until it is back in place
    task automatic case_pair_slip(int pair, int bits, real hold_ms);
        int start_failures;
        logic [31:0] status;
        bit locked_seen, failed_seen, holdover_seen, lost;
        string what, way;
        start_failures = failures.size();
        way = bits > 0 ? "late" : "early";
        what = $sformatf("pair %0d %0s by a bit", pair, way);
        $display("tb_top: data pair %0d slips one bit %0s for %0.1f ms, delay at tap %0d", pair, way, hold_ms,
                 card.core.receiver.delay_tap[pair]);

        // Start from a lock, so that a relock left by the case before does not end it
        poll_status(0, 40000, ready, status);
        if (!ready) $display("tb_top:   no lock before the slip (STATUS 0x%08x)", status);
        note_underruns();
        wait_input_line(ACTIVE_LINES + 30);
        follow_card();
        mixer.slip_bits[pair] = bits;
        loss_seen(what, lost);
        watch_fault(hold_ms, locked_seen, failed_seen, holdover_seen, status);
        check(!locked_seen, $sformatf("%0s: no lock while it slips", what));
        check(failed_seen, $sformatf("%0s: training failed reported (STATUS 0x%08x)", what, status));
        check(status[1] && !status[11], $sformatf("%0s: link present and rate supported (STATUS 0x%08x)", what, status));
        check(output_breaks() == 0, $sformatf("%0s: outputs keep their raster (%0d breaks)", what, output_breaks()));
        $display("tb_top:   pair %0d delay at tap %0d as it is put back", pair, card.core.receiver.delay_tap[pair]);

        // Put the pair back
        if (!(plant == 42 && bits > 0)) mixer.slip_bits[pair] = 0;
        relock_and_compare($sformatf("pair %0d back after slipping %0s", pair, way), $realtime);
        mixer.slip_bits[pair] = 0;
        scenario_end($sformatf("data pair %0d one bit %0s", pair, way), start_failures);
    endtask

    // Break one data pair
    task automatic case_broken_pair(int pair, real hold_ms);
        int start_failures;
        logic [31:0] status;
        bit locked_seen, failed_seen, holdover_seen, lost;
        real returned;
        start_failures = failures.size();
        $display("tb_top: data pair %0d broken for %0.1f ms with the clock pair running", pair, hold_ms);

        // Start from a lock, so that a relock left by the case before does not end it
        poll_status(0, 40000, ready, status);
        if (!ready) $display("tb_top:   no lock before the pair breaks (STATUS 0x%08x)", status);
        note_underruns();
        wait_input_line(12);
        follow_card();
        if (plant != 43) mixer.broken[pair] = 1'b1;
        loss_seen($sformatf("pair %0d broken", pair), lost);
        watch_fault(hold_ms, locked_seen, failed_seen, holdover_seen, status);
        check(!locked_seen, "no lock while the pair is broken");
        check(failed_seen, $sformatf("training failed reported while the pair is broken (STATUS 0x%08x)", status));
        check(status[1] && !status[11], $sformatf("link present and rate supported (STATUS 0x%08x)", status));
        check(output_breaks() == 0, $sformatf("outputs keep their raster (%0d breaks)", output_breaks()));
        mixer.broken[pair] = 1'b0;
        returned = $realtime;
        relock_and_compare("after the pair returned", returned);
        scenario_end($sformatf("broken data pair %0d", pair), start_failures);
    endtask

    // Genlock pull range
    //
    // The VCXO model pulls +-50 ppm around its own centre (+12 ppm), as the steering budget
    // assumes. Offsets below are the link's frequency against that centre, before the
    // mixer's own drift of +-3 ppm.
    localparam real VCXO_CENTRE_PPM = 12.0;
    localparam real VCXO_PULL_PPM = 50.0;
    localparam real MIXER_OWN_PPM = 7.0;

    function automatic string ppm_text(real ppm);
        if (ppm >= 0.0) return $sformatf("+%0.0f ppm", ppm);
        return $sformatf("%0.0f ppm", ppm);
    endfunction

    function automatic string rate_text(bit fields5994);
        if (fields5994) return "59.94";
        return "50";
    endfunction

    function automatic real mixer_ppm();
        return MIXER_OWN_PPM + mixer.extra_ppm;
    endfunction

    // Change to another source
    task automatic change_source(real against_centre_ppm);
        link_connected = 1'b0;
        wait_lines(4);
        mixer.extra_ppm = VCXO_CENTRE_PPM + against_centre_ppm - MIXER_OWN_PPM;
        mixer.jump_ps = real'($urandom_range(13000));
        wait_lines(2);
        link_connected = 1'b1;
    endtask

    task automatic case_pull_inside(real against_centre_ppm);
        int start_failures;
        logic [31:0] status, steering;
        real returned;
        string rate;
        start_failures = failures.size();
        rate = rate_text(vcxo_rate_select);
        $display("tb_top: link at %0s from the VCXO centre at %0s fields", ppm_text(against_centre_ppm), rate);
        note_underruns();
        follow_card();
        change_source(against_centre_ppm);
        returned = $realtime;
        poll_status(0, 40000, ready, status);
        register_read(12'h006, steering, answered);
        check(ready && $realtime - returned < 33.4e9,
              $sformatf("locked %0.2f ms after the return (STATUS 0x%08x, steering %0d)",
                        ($realtime - returned) * 1.0e-9, status, steering[15:0]));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        $display("tb_top:   VCXO %0.2f ppm, mixer %0.2f ppm before its drift, steering %0d", vcxo_ppm, mixer_ppm(),
                 steering[15:0]);
        check(vcxo_ppm - VCXO_CENTRE_PPM > against_centre_ppm - 4.0 && vcxo_ppm - VCXO_CENTRE_PPM < against_centre_ppm + 4.0,
              $sformatf("VCXO pulled to the link (%0.2f ppm from its centre)", vcxo_ppm - VCXO_CENTRE_PPM));
        compare_fields(2, $sformatf("%0s at %0s", ppm_text(against_centre_ppm), rate));
        scenario_end($sformatf("pull range %0s at %0s", ppm_text(against_centre_ppm), rate), start_failures);
    endtask

    // Drive the link beyond the pull
    task automatic case_pull_beyond(real against_centre_ppm, real hold_ms, real back_ppm);
        int start_failures;
        logic [31:0] status, steering;
        bit locked_seen, failed_seen, holdover_seen;
        real returned, period_low, period_high, nominal_ps;
        string rate;
        start_failures = failures.size();
        rate = rate_text(vcxo_rate_select);
        $display("tb_top: link at %0s from the VCXO centre at %0s fields, beyond the pull", ppm_text(against_centre_ppm), rate);
        note_underruns();
        follow_card();
        change_source(against_centre_ppm);
        clear_framing();
        watch_fault(hold_ms, locked_seen, failed_seen, holdover_seen, status);
        register_read(12'h006, steering, answered);
        $display("tb_top:   VCXO %0.2f ppm, steering %0d, STATUS 0x%08x", vcxo_ppm, steering[15:0], status);
        check(!locked_seen, "no lock beyond the pull range");
        check(failed_seen, $sformatf("training failed reported beyond the pull range (STATUS 0x%08x)", status));
        check(status[1] && !status[11], $sformatf("link present and rate supported (STATUS 0x%08x)", status));
        check(answered && steering[15:0] == (against_centre_ppm > 0.0 ? 16'd65535 : 16'd0),
              $sformatf("steering at its limit on the side of the link (%0d)", steering[15:0]));
        check(output_breaks() == 0, $sformatf("outputs keep their raster (%0d breaks)", output_breaks()));

        // The sinks time each word to the picosecond, so allow a picosecond either way
        nominal_ps = vcxo_rate_select ? 13468.0 * 1.001 : 13468.0;
        period_low = nominal_ps / (1.0 + (VCXO_CENTRE_PPM + VCXO_PULL_PPM) * 1.0e-6) - 1.0;
        period_high = nominal_ps / (1.0 + (VCXO_CENTRE_PPM - VCXO_PULL_PPM) * 1.0e-6) + 1.0;
        check(program_sink.shortest_period > period_low && program_sink.longest_period < period_high,
              $sformatf("output clock within the VCXO pull (%0.1f to %0.1f ps)", program_sink.shortest_period,
                        program_sink.longest_period));

        // Return inside the pull
        change_source(back_ppm);
        returned = $realtime;
        relock_and_compare($sformatf("back inside the pull at %0s", rate), returned);
        scenario_end($sformatf("beyond the pull range %0s at %0s", ppm_text(against_centre_ppm), rate), start_failures);
    endtask

    // Change the link rate
    task automatic change_rate(bit to_5994);
        int start_failures;
        logic [31:0] status;
        real changed;
        start_failures = failures.size();
        $display("tb_top: link rate to %0s fields", rate_text(to_5994));
        note_underruns();
        follow_card();
        mixer.extra_ppm = VCXO_CENTRE_PPM - MIXER_OWN_PPM;
        set_mixer_rate(to_5994, to_5994);
        changed = $realtime;
        model_start();
        model_settings();
        wait_lines(8);
        read_status(status);
        check(!status[0] && status[3], $sformatf("link lost and holdover at the rate change (STATUS 0x%08x)", status));
        poll_status(0, 60000, ready, status);
        check(ready && status[2] == to_5994, $sformatf("locked at the new rate after %0.2f ms (STATUS 0x%08x)",
                                                       ($realtime - changed) * 1.0e-9, status));
        wait_lines(2);
        if (following) begin
            following = 1'b0;
            cases_card_in_step();
        end
        wait_lines(45);
        compare_fields(2, $sformatf("at %0s fields", rate_text(to_5994)));
        scenario_end($sformatf("rate change to %0s", rate_text(to_5994)), start_failures);
    endtask

    // Pull the link for a long stretch and return it on a timeline moved by `jump_ps`, as
    // the acceptance run does. The mixer sends nothing until its moved timeline reaches its
    // next word, so time the relock from the return and from the clock pair's first edges.
    task automatic case_long_pull(int away_lines, real jump_ps);
        int start_failures;
        real returned, clock_back;
        start_failures = failures.size();
        $display("tb_top: link pulled for %0d lines and returned with its timeline moved by %0.2f ms", away_lines,
                 jump_ps * 1.0e-9);
        note_underruns();
        wait_input_line(1 + $urandom_range(FRAME_LINES - 1));
        follow_card();
        link_connected = 1'b0;
        wait_lines(away_lines);
        mixer.jump_ps = jump_ps;
        link_connected = 1'b1;
        returned = $realtime;
        wait (card.core.receiver.clock_present);
        clock_back = $realtime;
        $display("tb_top:   clock pair back %0.2f ms after the return", (clock_back - returned) * 1.0e-9);
        relock_and_compare("long pull", returned);
        check(lock_at > clock_back && lock_at - clock_back < 12.03e9,
              $sformatf("locked %0.2f ms after the clock pair came back (2 ms qualify, 10 ms and a line)",
                        (lock_at - clock_back) * 1.0e-9));
        scenario_end("long link pull", start_failures);
    endtask

    // Groups
    task automatic run_links();
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end

        // Narrow the VCXO to the budget's pull before genlock first pulls
        if (scenarios == "links_range") card_vcxo.pull_ppm = plant == 44 ? 40.0 : VCXO_PULL_PPM;

        cases_bring_up();
        case (scenarios)
            "links_aligner": begin
                program_delay();
                case_aligner_slip();
                program_delay();
            end
            "links_pairs": begin
                start_model();
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_pair_slip(3, 1, 8.0);
                case_pair_slip(3, -1, 8.0);
                case_broken_pair(0, 8.0);
                case_pair_slip(2, 1, 8.0);
            end
            "links_range": begin
                start_model();
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_pull_inside(45.0);
                case_pull_beyond(56.0, 12.0, -45.0);
                case_pull_beyond(-56.0, 12.0, 0.0);
                change_rate(1'b0);
                case_pull_inside(-45.0);
                case_pull_beyond(-56.0, 12.0, 45.0);
                case_pull_beyond(56.0, 12.0, 0.0);
                change_rate(1'b1);
            end
            "links_jump": begin
                start_model();
                loop_players();
                wait_lines(FRAME_LINES + 4);
                case_long_pull(1639, (588.0 * 2200.0 + 309.0) * LINE_PS / 2200.0);
            end
            default: failures.push_back({"unknown link group ", scenarios});
        endcase
    endtask
