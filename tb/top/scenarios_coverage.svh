// Register, crosspoint, packet and flash cases at the pins

    localparam int FLASH_COMMAND = 12'h100, FLASH_ADDRESS = 12'h101, FLASH_BOUNDARY = 12'h102;
    localparam int FLASH_RELOAD = 12'h103, FLASH_PAGE = 12'h140;
    localparam logic [31:0] RELOAD_KEY = 32'h424F4F54;
    localparam int FLASH_BUSY_US = 2000;

    // Read a register and check its value under a mask
    task automatic expect_register(int address, logic [31:0] expected, string name, logic [31:0] mask = '1);
        logic [31:0] value;
        bit got;
        register_read(address, value, got);
        check(got && (value & mask) == (expected & mask),
              $sformatf("%s (0x%03x) reads 0x%08x (0x%08x)", name, address, expected & mask, value & mask));
    endtask

    // Read every register once and check what the group left in it
    task automatic coverage_register_reads();
        int start_failures;
        int unnamed [10] = '{12'h00B, 12'h00F, 12'h01B, 12'h01F, 12'h050, 12'h0FF, 12'h104, 12'h13F, 12'h180, 12'h3FF};
        logic [31:0] value, status;
        bit got;
        start_failures = failures.size();
        $display("tb_top: read every register");

        // Fixed registers
        expect_register(12'h000, 32'h434C5053, "IDENTIFICATION");
        expect_register(12'h001, 32'h00010002, "VERSION");
        register_read(12'h002, status, got);
        check(got && status[0] && status[8] && status[10] && !status[5],
              $sformatf("STATUS shows link, memory ready and genlock (0x%08x)", status));
        expect_register(12'h003, 32'h0, "STICKY_CLEAR");
        expect_register(12'h004, 32'h1, "CONTROL");
        expect_register(12'h005, 32'(stage_clean[0]) | (32'(stage_clean[1]) << 4), "OUTPUT_SELECT");
        register_read(12'h006, value, got);
        check(got, $sformatf("GENLOCK answered (0x%08x)", value));
        register_read(12'h007, value, got);
        check(got, $sformatf("IMPORT_WORDS answered (%0d)", value));
        drain_host();
        expect_register(12'h008, 32'h0, "IMPORT_PENDING with no host write queued");
        expect_register(12'h009, 32'h0, "RESET_REQUEST");
        expect_register(12'h00A, 32'h0, "SETTINGS_COMMIT pending bit", 32'h1);

        // Player registers
        for (int p = 0; p < 4; p++) begin
            expect_register(12'h010 + 16 * p, 32'(clip_base(p) >> 1), $sformatf("CLIP_ADDRESS %0d", p));
            expect_register(12'h011 + 16 * p, 32'h3, $sformatf("COMMAND %0d", p));
            expect_register(12'h012 + 16 * p, 32'h2, $sformatf("STATE %0d looping", p), 32'h7);
            expect_register(12'h013 + 16 * p, 32'h0, $sformatf("UNDERRUN_COUNT %0d", p));
            register_read(12'h014 + 16 * p, value, got);
            check(got && value[31:16] == 16'h0 && !value[15],
                  $sformatf("LEAST_SLACK %0d not negative (%0d)", p, value[15:0]));
            expect_register(12'h015 + 16 * p, 32'(stage_clip[p]), $sformatf("KEY_CLIP %0d", p));
            expect_register(12'h016 + 16 * p, 32'(stage_gain[p]), $sformatf("KEY_GAIN %0d", p));
            expect_register(12'h017 + 16 * p, 32'(stage_opacity[p]), $sformatf("OPACITY %0d", p));
            expect_register(12'h018 + 16 * p, 32'(stage_enable[p]), $sformatf("LAYER_ENABLE %0d", p));
            expect_register(12'h019 + 16 * p, 32'h0, $sformatf("KEY_SOURCE %0d", p));
            expect_register(12'h01A + 16 * p, 32'h006900A7, $sformatf("KEY_COLOUR %0d", p));
        end

        // Flash writer registers before any command
        expect_register(FLASH_COMMAND, 32'h0, "FLASH_COMMAND");
        expect_register(FLASH_ADDRESS, 32'h0, "FLASH_ADDRESS");
        expect_register(FLASH_BOUNDARY, 32'h00800000, "FLASH_BOUNDARY");
        expect_register(FLASH_RELOAD, 32'h0, "FLASH_RELOAD");

        // Check the unnamed addresses
        register_write(12'h00B, 32'hFFFFFFFF);
        register_write(12'h01B, 32'hFFFFFFFF);
        register_write(12'h050, 32'hFFFFFFFF);
        register_write(12'h104, 32'hFFFFFFFF);
        foreach (unnamed[i]) expect_register(unnamed[i], 32'h0, "unnamed address");

        // Check addresses from 0x400, whose low bits name registers
        expect_register(12'h400, 32'h0, "address 0x400, IDENTIFICATION below it,");
        expect_register(12'hFFF, 32'h0, "address 0xFFF");
        register_write(12'h404, 32'h0);
        register_write(12'h405, 32'h0);
        expect_register(12'h004, 32'h1, "CONTROL after a write to 0x404");
        expect_register(12'h005, 32'(stage_clean[0]) | (32'(stage_clean[1]) << 4), "OUTPUT_SELECT after a write to 0x405");
        register_read(12'h002, status, got);
        check(got && !status[7], $sformatf("no protocol error from unnamed addresses (STATUS 0x%08x)", status));
        scenario_end("every register read", start_failures);
    endtask

    // Put each player on each clean output, one commit a field
    task automatic coverage_crosspoint();
        int start_failures;
        int pairs [4][2] = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}};
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        start_failures = failures.size();
        $display("tb_top: every player on both clean outputs");
        note_underruns();
        link_totals(compared_before, mismatches_before);
        for (int i = 0; i < 4; i++) begin
            wait_input_line(i % 2 == 0 ? 8 : FIELD_TWO_LINE + 3);
            stage_clean_outputs(pairs[i][0], pairs[i][1]);
            commit();
            expect_register(12'h005, 32'(pairs[i][0]) | (32'(pairs[i][1]) << 4),
                            $sformatf("OUTPUT_SELECT staged %0d and %0d", pairs[i][0], pairs[i][1]));
            wait_lines(FRAME_LINES / 2 + 2);
            run_and_check(1, $sformatf("clean outputs %0d and %0d", pairs[i][0], pairs[i][1]), longint'(1100) * FRAME_LINES / 2);
        end
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("every clean selection bit-exact from its commit (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check_underruns(0, 0, "clean selections");
        scenario_end("every player on both clean outputs", start_failures);
    endtask

    // Send a malformed packet, a register write that the discard must drop, and a resync
    task automatic malformed_packet(string what, logic [15:0] words [$]);
        logic [31:0] status, address;
        bit got;
        foreach (words[i]) send_word(words[i]);
        register_write(12'h040, 32'h00ABCD);
        resynchronize();
        register_read(12'h002, status, got);
        check(got && status[7], $sformatf("%s: protocol error set (STATUS 0x%08x)", what, status));
        register_read(12'h040, address, got);
        check(got && address == 32'(clip_base(3) >> 1),
              $sformatf("%s: register write in the discard dropped (CLIP_ADDRESS 3 0x%06x)", what, address));
        if (address != 32'(clip_base(3) >> 1)) register_write(12'h040, 32'(clip_base(3) >> 1));
        register_write(12'h003, 32'h80);
        register_read(12'h002, status, got);
        check(got && !status[7], $sformatf("%s: protocol error cleared (STATUS 0x%08x)", what, status));
    endtask

    task automatic coverage_malformed();
        int start_failures, address;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        logic [31:0] words_before, words_after, held;
        bit got, written;
        start_failures = failures.size();
        $display("tb_top: malformed packets");
        note_underruns();
        link_totals(compared_before, mismatches_before);
        register_read(12'h007, words_before, got);

        // Send unknown headers
        malformed_packet("header 0x4123", '{16'h4123});
        malformed_packet("header 0xE000", '{16'hE000});
        malformed_packet("0xF5A5 header followed by 0x1234", '{16'hF5A5, 16'h1234});

        // Send memory writes with a bad length field or address
        address = STUFF_BASE + 16;
        malformed_packet("memory write header 0x3100", '{16'h3100, 16'(address), 16'(address >> 16),
                                                          16'h1111, 16'h1111, 16'h1111, 16'h1111, 16'h1111, 16'h1111});
        malformed_packet("memory address high word 0x0280", '{16'h3000, 16'(address), 16'h0280,
                                                               16'h2222, 16'h2222, 16'h2222, 16'h2222, 16'h2222, 16'h2222});

        // Follow a packet word 0xF5A5 with a plain word
        malformed_packet("0xF5A5 0x1111 as register data", '{16'h1004, 16'hF5A5, 16'h1111});
        malformed_packet("0xF5A5 0x3333 in memory data", '{16'h3000, 16'(address), 16'(address >> 16),
                                                          16'h3333, 16'hF5A5, 16'h3333, 16'h3333, 16'h3333, 16'h3333});
        held = sdram_word(0, address, written);
        check(!written, "no word of a malformed memory write written");
        register_write(12'h004, 32'h1);
        register_read(12'h007, words_after, got);
        check(got && words_after == words_before, $sformatf("no memory word counted (%0d)", words_after - words_before));

        // Compare the outputs across the packets
        run_and_check(1, "after malformed packets", longint'(1100) * FRAME_LINES / 2);
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("outputs bit-exact through the malformed packets (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check_underruns(0, 0, "malformed packets");
        scenario_end("malformed packets", start_failures);
    endtask

    // Send a play command, and a held cue that a loss refuses at its commit
    task automatic coverage_commands();
        int start_failures;
        longint compared_before, mismatches_before, compared_after, mismatches_after;
        logic [31:0] status_before, status, command;
        bit got;
        start_failures = failures.size();
        $display("tb_top: play command, and a held cue refused after a loss");
        note_underruns();
        link_totals(compared_before, mismatches_before);

        // Let player 0 play on to the end of its clip instead of looping
        wait_input_line(8);
        case_command(0, 2);
        wait_lines(FRAME_LINES / 2 + 2);
        expect_register(12'h012, 32'h1, "STATE 0 playing", 32'h7);

        // Hold a cue for player 1, lose the import through a bridge reset, then commit
        register_read(12'h002, status_before, got);
        register_write(12'h011 + 16, 32'h9);
        expect_register(12'h011 + 16, 32'h9, "COMMAND 1 with the held cue");
        register_write(12'h009, 32'h8);
        status_after_loss(status, got);
        check(got && status[5] && status[23:16] == status_before[23:16] + 8'd1,
              $sformatf("import lost and loss count moved by the bridge reset (STATUS 0x%08x)", status));
        commit();
        register_read(12'h002, status, got);
        check(got && status[6], $sformatf("held cue refused at its commit (STATUS 0x%08x)", status));
        register_read(12'h011 + 16, command, got);
        check(got && !command[3], $sformatf("no held command left (COMMAND 1 0x%08x)", command));
        register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));
        register_read(12'h002, status, got);
        check(got && !status[5] && !status[6], $sformatf("loss and refusal cleared (STATUS 0x%08x)", status));

        // Compare, with player 0 keyed out after its last field
        wait_lines(FRAME_LINES + 4);
        run_and_check(2, "play and refused cue", longint'(1100) * FRAME_LINES);
        link_totals(compared_after, mismatches_after);
        check(mismatches_after == mismatches_before,
              $sformatf("play and refused cue bit-exact (%0d of %0d words wrong)",
                        mismatches_after - mismatches_before, compared_after - compared_before));
        check_underruns(0, 0, "play and refused cue");
        check_commands("play and refused cue");
        scenario_end("play command and refused held cue", start_failures);
    endtask

    // Run a flash command and wait for the busy bit to clear
    task automatic flash_wait_done(output logic [31:0] state);
        bit got;
        longint start;
        start = longint'($realtime);
        do register_read(FLASH_COMMAND, state, got);
        while ((!got || state[0]) && longint'($realtime) - start < longint'(FLASH_BUSY_US) * 1_000_000);
        check(got && !state[0], $sformatf("flash writer idle (FLASH_COMMAND 0x%08x)", state));
    endtask

    task automatic flash_command(logic [7:0] opcode, int length, output logic [31:0] state);
        register_write(FLASH_COMMAND, 32'(opcode) | (32'(length) << 16));
        flash_wait_done(state);
    endtask

    // Poll the flash status register until write-in-progress clears
    task automatic flash_wait_ready(string what);
        logic [31:0] state, flash_status;
        bit got;
        longint start;
        start = longint'($realtime);
        do begin
            flash_command(8'h05, 1, state);
            register_read(FLASH_PAGE, flash_status, got);
        end while ((!got || flash_status[0]) && longint'($realtime) - start < longint'(FLASH_BUSY_US) * 1_000_000);
        check(got && !flash_status[0], $sformatf("%s: flash ready (status 0x%02x)", what, flash_status[7:0]));
    endtask

    function automatic logic [31:0] page_pattern(int index);
        return 32'hC0DE0000 ^ (32'(index) * 32'h01030507);
    endfunction

    // Measure the reload pulse on reload_n
    real reload_fell = 0.0, reload_rose = 0.0;
    int reload_pulses = 0;

    initial forever begin
        @(negedge reload_n);
        reload_fell = $realtime;
        @(posedge reload_n);
        reload_rose = $realtime;
        reload_pulses++;
    end

    task automatic coverage_flash();
        int start_failures, selects_before, programs_before, wrong;
        logic [31:0] protected_pages [4] = '{32'h7FFF00, 32'h000000, 32'hFF0000, 32'hFFFF00};
        logic [31:0] state, value;
        bit got;
        start_failures = failures.size();
        $display("tb_top: flash writer through the bridge");

        // Read the identification
        flash_command(8'hAB, 0, state);
        check(!state[1], "release power-down accepted");
        flash_command(8'h9F, 3, state);
        check(state == 32'h00039F00, $sformatf("FLASH_COMMAND shows the identification read (0x%08x)", state));
        expect_register(FLASH_PAGE, 32'h001840EF, "flash identification in FLASH_PAGE", 32'h00FFFFFF);

        // Program a page above the boundary, writing a command and an address while busy
        for (int i = 0; i < 64; i++) register_write(FLASH_PAGE + i, page_pattern(i));
        register_write(FLASH_ADDRESS, 32'h810100);
        expect_register(FLASH_ADDRESS, 32'h810100, "FLASH_ADDRESS");
        flash_command(8'h06, 0, state);
        register_write(FLASH_COMMAND, 32'h02 | (32'd256 << 16));
        register_write(FLASH_ADDRESS, 32'h123456);
        register_write(FLASH_COMMAND, 32'h05 | (32'd1 << 16));
        flash_wait_done(state);
        check(state == 32'h01000202, $sformatf("command written while busy refused, program kept (FLASH_COMMAND 0x%08x)",
                                               state));
        expect_register(FLASH_ADDRESS, 32'h810100, "FLASH_ADDRESS kept while busy");
        flash_wait_ready("page program");
        expect_register(FLASH_RELOAD, 32'h4, "FLASH_RELOAD flash idle after the status read");
        wrong = 0;
        for (int i = 0; i < 256; i++) begin
            logic [31:0] pattern;
            logic [7:0] expected;
            pattern = page_pattern(i / 4);
            expected = pattern[8 * (i % 4) +: 8];
            if (!configuration_flash.memory.exists(32'h810100 + i)
                || configuration_flash.memory[32'h810100 + i] != expected) wrong++;
        end
        check(wrong == 0, $sformatf("page programmed in the flash (%0d bytes wrong)", wrong));

        // Read the page back over a cleared buffer
        for (int i = 0; i < 64; i++) register_write(FLASH_PAGE + i, 32'h0);
        flash_command(8'h03, 256, state);
        wrong = 0;
        for (int i = 0; i < 64; i++) begin
            register_read(FLASH_PAGE + i, value, got);
            if (!got || value != page_pattern(i)) wrong++;
        end
        check(wrong == 0, $sformatf("page read back through FLASH_PAGE (%0d words wrong)", wrong));

        // Check the refusals
        selects_before = configuration_flash.selects;
        programs_before = configuration_flash.programs;
        foreach (protected_pages[i]) begin
            register_write(FLASH_ADDRESS, protected_pages[i]);
            flash_command(8'h02, 256, state);
            check(state[1], $sformatf("page program at 0x%06x refused (0x%08x)", protected_pages[i], state));
        end
        flash_command(8'hD8, 0, state);
        check(state[1], $sformatf("64 KB erase in the jump table refused (0x%08x)", state));
        register_write(FLASH_ADDRESS, 32'h7F0000);
        flash_command(8'h52, 0, state);
        check(state[1], $sformatf("32 KB erase below the boundary refused (0x%08x)", state));
        flash_command(8'hC7, 0, state);
        check(state[1], $sformatf("chip erase refused (0x%08x)", state));
        flash_command(8'h01, 1, state);
        check(state[1], $sformatf("status register write refused (0x%08x)", state));
        check(configuration_flash.selects == selects_before,
              $sformatf("no refused command selected the flash (%0d selects)", configuration_flash.selects - selects_before));
        check(configuration_flash.programs == programs_before && configuration_flash.golden_changes == 0,
              "golden area and jump table unchanged");

        // Erase the programmed sector and read it back erased
        register_write(FLASH_ADDRESS, 32'h810000);
        flash_command(8'h06, 0, state);
        flash_command(8'h20, 0, state);
        check(!state[1], $sformatf("4 KB erase above the boundary accepted (0x%08x)", state));
        expect_register(FLASH_RELOAD, 32'h0, "FLASH_RELOAD flash not idle after the erase starts", 32'h4);
        flash_wait_ready("sector erase");
        register_write(FLASH_ADDRESS, 32'h810100);
        flash_command(8'h03, 16, state);
        wrong = 0;
        for (int i = 0; i < 4; i++) begin
            register_read(FLASH_PAGE + i, value, got);
            if (!got || value != 32'hFFFFFFFF) wrong++;
        end
        check(wrong == 0, $sformatf("sector reads erased (%0d words wrong)", wrong));
        flash_command(8'h04, 0, state);
        check(!state[1], "write disable accepted");
        check(configuration_flash.mode_errors == 0 && configuration_flash.aborted == 0
              && configuration_flash.unknown_opcodes == 0 && configuration_flash.ignored_while_busy == 0,
              "every flash command well formed");

        // Send a wrong reload key, then the right one
        register_write(FLASH_RELOAD, 32'h12345678);
        expect_register(FLASH_RELOAD, 32'h6, "FLASH_RELOAD after a wrong key");
        check(reload_n === 1'b1 && reload_pulses == 0, "reload_n high after a wrong key");
        register_write(FLASH_RELOAD, RELOAD_KEY);
        register_write(FLASH_COMMAND, 32'h05 | (32'd1 << 16));
        expect_register(FLASH_RELOAD, 32'h5, "FLASH_RELOAD during the pulse");
        check(reload_n === 1'b0, "reload_n low during the pulse");
        wait (reload_pulses == 1);
        check(reload_rose - reload_fell > 9.9e6 && reload_rose - reload_fell < 10.1e6,
              $sformatf("reload pulse of 10 us (%0.2f us)", (reload_rose - reload_fell) * 1.0e-6));
        expect_register(FLASH_COMMAND, 32'h2, "command during the pulse refused", 32'h3);
        expect_register(FLASH_RELOAD, 32'hC, "FLASH_RELOAD after the pulse ran out");
        check(reload_n === 1'b1, "reload_n released after the pulse");
        scenario_end("flash writer through the bridge", start_failures);
    endtask

    task automatic run_coverage();
        case_group = 1'b1;
        if (cases_setup(ACTIVE_LINES) != 0) begin
            failures.push_back("case clips could not be built");
            return;
        end
        cases_bring_up();
        start_model();
        loop_players();
        wait_lines(FRAME_LINES + 4);
        coverage_register_reads();
        coverage_crosspoint();
        coverage_malformed();
        coverage_commands();
        coverage_flash();
    endtask
