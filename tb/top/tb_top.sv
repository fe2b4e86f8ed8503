// Card top-level testbench

module tb_top #(
    parameter int ACTIVE_LINES = 4,
    parameter int FRAMES = 2
);
    timeunit 1ps;
    timeprecision 1ps;

    import "DPI-C" function int harness_setup(int active_lines, int seed, int fields);
    import "DPI-C" function int image_run_count();
    import "DPI-C" function void image_run(int index, output int address, output int length);
    import "DPI-C" function int image_word(int run, int offset, int channel);
    import "DPI-C" function int clip_base(int player);
    import "DPI-C" function void model_start();
    import "DPI-C" function void model_command(int player, int command);
    import "DPI-C" function void model_layer(int player, int clip, int gain, int opacity);
    import "DPI-C" function void model_clean_source(int output_index, int player);
    import "DPI-C" function int model_shown(int player);
    import "DPI-C" function longint model_lines();
    import "DPI-C" function void scoreboard_status(int link, output longint compared, output longint mismatches,
                                                  output int aligned);
    import "DPI-C" function void scoreboard_totals(int link, output longint compared, output longint mismatches);
    import "DPI-C" function void scoreboard_restart();
    import "DPI-C" function void scoreboard_ignore(int first, int last);
    import "DPI-C" function void harness_plant(int fault);
    import "DPI-C" function void model_pixel_reset(int line, int output_line);
    import "DPI-C" function void model_rephase(int from_line, int from_position, int to_line);
    import "DPI-C" function void model_link_locked();
    import "DPI-C" function int scoreboard_cuts(int link);

    localparam int FRAME_LINES = 2 * ACTIVE_LINES + 45;
    localparam real LINE_PS = 2200.0 * 1.001 / 74.25e6 * 1.0e12;

    // Board clocks and reset
    logic vcxo_clock, system_clock, reset_n = 1'b0;
    logic vcxo_rate_select, vcxo_steer;
    real  vcxo_control, vcxo_ppm;

    vcxo #(.PULL_PPM(50.0), .RC_US(16.0), .OFFSET_PPM(12.0)) card_vcxo (
        .steer(vcxo_steer), .rate_select(vcxo_rate_select), .clock(vcxo_clock),
        .control(vcxo_control), .offset_ppm(vcxo_ppm)
    );

    oscillator #(.NOMINAL_HZ(25.0e6), .OFFSET_PPM(-20.0), .DRIFT_PPM(15.0), .DRIFT_PERIOD_US(900.0))
        system_oscillator (.run(1'b1), .clock(system_clock));

    // Mixer link into the card
    logic       link_connected = 1'b1;
    logic       mixer_rate = 1'b1;
    int         link_skew [5] = '{120, -210, 330, -60, 0};
    logic       link_rx_clk;
    logic [3:0] link_rx_data;

    // The fast build drives the receiver pins only at its edge clock edges, with
    // the level that each pair shows at the next edge after its input delay
`ifdef TBTOP_FAST
    localparam bit SAMPLED_LINK = 1'b1;
`else
    localparam bit SAMPLED_LINK = 1'b0;
`endif
    logic       link_bit_clk, link_sample_clock;
    logic [3:0] link_bit_data;
    logic [4:0] link_sampled;
    int         link_delay [5];

    assign link_sample_clock = SAMPLED_LINK && card.left_eclk;
    assign link_delay = '{card.link_rx_pads.pair[0].delay.delay_ps, card.link_rx_pads.pair[1].delay.delay_ps,
                          card.link_rx_pads.pair[2].delay.delay_ps, card.link_rx_pads.pair[3].delay.delay_ps,
                          card.link_rx_pads.pair[4].delay.delay_ps};
    assign {link_rx_clk, link_rx_data} = SAMPLED_LINK ? link_sampled : {link_bit_clk, link_bit_data};

    link_source #(.BIT_LEVEL(!SAMPLED_LINK), .OFFSET_PPM(7.0), .DRIFT_PPM(3.0), .DRIFT_PERIOD_US(3000.0)) mixer (
        .rate(mixer_rate), .connected(link_connected), .skew_ps(link_skew),
        .sample_clock(link_sample_clock), .sample_next_ps(card.clocks.left_pll.next_toggle[0]),
        .sample_delay_ps(link_delay),
        .clock_pair(link_bit_clk), .data_pairs(link_bit_data), .sampled_pairs(link_sampled)
    );

    // Card outputs
    logic       program_tx_clk, clean1_tx_clk, clean2_tx_clk;
    logic [3:0] program_tx_data, clean1_tx_data, clean2_tx_data;
    logic       compare = 1'b0;

    link_sink #(.LINK(0)) program_sink (.clock_pair(program_tx_clk), .data_pairs(program_tx_data), .enable(compare));
    link_sink #(.LINK(1)) clean1_sink (.clock_pair(clean1_tx_clk), .data_pairs(clean1_tx_data), .enable(compare));
    link_sink #(.LINK(2)) clean2_sink (.clock_pair(clean2_tx_clk), .data_pairs(clean2_tx_data), .enable(compare));

    // SDRAM channels, with room for every page in full-field runs
    localparam int SDRAM_PAGES = ACTIVE_LINES > 64 ? 32768 : 4096;
    wire  [31:0] sdram_a_dq, sdram_b_dq, sdram_c_dq;
    wire  [31:0] part_a_dq, part_b_dq, part_c_dq;
    logic [3:0]  sdram_dqm [3];
    logic [12:0] sdram_addr [3];
    logic [1:0]  sdram_ba [3];
    logic [2:0]  sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;

    sdram_channel #(.NAME("sdram A"), .STOP_ON_VIOLATION(1'b0), .MAX_PAGES(SDRAM_PAGES)) channel_a (
        .clk(sdram_clk[0]), .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
        .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .addr(sdram_addr[0]),
        .dqm(sdram_dqm[0]), .dq(part_a_dq)
    );
    sdram_channel #(.NAME("sdram B"), .STOP_ON_VIOLATION(1'b0), .MAX_PAGES(SDRAM_PAGES)) channel_b (
        .clk(sdram_clk[1]), .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
        .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .addr(sdram_addr[1]),
        .dqm(sdram_dqm[1]), .dq(part_b_dq)
    );
    sdram_channel #(.NAME("sdram C"), .STOP_ON_VIOLATION(1'b0), .MAX_PAGES(SDRAM_PAGES)) channel_c (
        .clk(sdram_clk[2]), .cke(sdram_cke[2]), .cs_n(sdram_cs_n[2]), .ras_n(sdram_ras_n[2]),
        .cas_n(sdram_cas_n[2]), .we_n(sdram_we_n[2]), .ba(sdram_ba[2]), .addr(sdram_addr[2]),
        .dqm(sdram_dqm[2]), .dq(part_c_dq)
    );

    // Return read data after the assumed access time, trace and input buffer
    // delay. The part model drives at its clock edge, so the split follows the
    // card's own tristate register.
    localparam int READ_RETURN_PS = 6850;
    logic [2:0] card_drives;
    logic [31:0] returned_a, returned_b, returned_c;
    assign card_drives = {!card.sdram_c_pads.data[0].register.tristate_q, !card.sdram_b_pads.data[0].register.tristate_q,
                          !card.sdram_a_pads.data[0].register.tristate_q};
    assign part_a_dq = card_drives[0] ? sdram_a_dq : 'z;
    assign part_b_dq = card_drives[1] ? sdram_b_dq : 'z;
    assign part_c_dq = card_drives[2] ? sdram_c_dq : 'z;
`ifdef TBTOP_FAST
    // Take the returned data at the part's next clock edge instead. The card
    // captures it on the memory clock edge 4 ns after that, as it would after
    // 6.85 ns, and the run saves a time step for every change of the bus.
    always @(posedge sdram_clk[0]) returned_a <= part_a_dq;
    always @(posedge sdram_clk[1]) returned_b <= part_b_dq;
    always @(posedge sdram_clk[2]) returned_c <= part_c_dq;
`else
    assign #(READ_RETURN_PS) returned_a = part_a_dq;
    assign #(READ_RETURN_PS) returned_b = part_b_dq;
    assign #(READ_RETURN_PS) returned_c = part_c_dq;
`endif
    assign sdram_a_dq = card_drives[0] ? 'z : returned_a;
    assign sdram_b_dq = card_drives[1] ? 'z : returned_b;
    assign sdram_c_dq = card_drives[2] ? 'z : returned_c;

    // Bridge chip
    logic        bridge_clk, bridge_txe_n, bridge_rxf_n, bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n;
    wire  [15:0] bridge_data;
    wire  [1:0]  bridge_be;

    bridge_chip #(.OFFSET_PPM(35.0), .DRIFT_PPM(10.0)) bridge (
        .clock(bridge_clk), .data(bridge_data), .byte_enable(bridge_be),
        .txe_n(bridge_txe_n), .rxf_n(bridge_rxf_n),
        .wr_n(bridge_wr_n), .rd_n(bridge_rd_n), .oe_n(bridge_oe_n), .reset_n(bridge_reset_n)
    );

    // Configuration flash on the writer's pins, clocked through USRMCLK
    logic flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    flash_memory_model configuration_flash (
        .sclk(card.core.flash.configuration_clock.user_clock.flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi),
        .miso(flash_miso)
    );

    // Open-drain reload pin with the board's pull-up
    wire reload_n;
    pullup (reload_n);

    // Card
    logic [1:0] led;

    top #(.ACTIVE_LINES(ACTIVE_LINES)) card (
        .link_rx_clk, .link_rx_data,
        .program_tx_clk, .program_tx_data,
        .clean1_tx_clk, .clean1_tx_data, .clean2_tx_clk, .clean2_tx_data,
        .vcxo_left(vcxo_clock), .vcxo_right(vcxo_clock), .system_clk(system_clock), .bridge_clk,
        .sdram_a_dq(sdram_a_dq), .sdram_a_dqm(sdram_dqm[0]), .sdram_a_addr(sdram_addr[0]),
        .sdram_a_ba(sdram_ba[0]), .sdram_a_cs_n(sdram_cs_n[0]), .sdram_a_ras_n(sdram_ras_n[0]),
        .sdram_a_cas_n(sdram_cas_n[0]), .sdram_a_we_n(sdram_we_n[0]), .sdram_a_cke(sdram_cke[0]),
        .sdram_a_clk(sdram_clk[0]),
        .sdram_b_dq(sdram_b_dq), .sdram_b_dqm(sdram_dqm[1]), .sdram_b_addr(sdram_addr[1]),
        .sdram_b_ba(sdram_ba[1]), .sdram_b_cs_n(sdram_cs_n[1]), .sdram_b_ras_n(sdram_ras_n[1]),
        .sdram_b_cas_n(sdram_cas_n[1]), .sdram_b_we_n(sdram_we_n[1]), .sdram_b_cke(sdram_cke[1]),
        .sdram_b_clk(sdram_clk[1]),
        .sdram_c_dq(sdram_c_dq), .sdram_c_dqm(sdram_dqm[2]), .sdram_c_addr(sdram_addr[2]),
        .sdram_c_ba(sdram_ba[2]), .sdram_c_cs_n(sdram_cs_n[2]), .sdram_c_ras_n(sdram_ras_n[2]),
        .sdram_c_cas_n(sdram_cas_n[2]), .sdram_c_we_n(sdram_we_n[2]), .sdram_c_cke(sdram_cke[2]),
        .sdram_c_clk(sdram_clk[2]),
        .bridge_data, .bridge_be, .bridge_txe_n, .bridge_rxf_n,
        .bridge_wr_n, .bridge_rd_n, .bridge_oe_n, .bridge_reset_n,
        .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n,
        .vcxo_rate_select, .vcxo_steer, .reset_n, .reload_n, .led
    );

    // Scenario bookkeeping
    int passed = 0, failed = 0;
    string failures [$];

    function automatic void check(bit condition, string what);
        $display("tb_top:   %-64s %s", what, condition ? "ok" : "FAILED");
        $fflush();
        if (!condition) failures.push_back(what);
    endfunction

    task automatic scenario_end(string name, int start_failures);
        if (failures.size() == start_failures) begin
            passed++;
            $display("tb_top: %s passed at %0.3f ms", name, $realtime * 1.0e-9);
        end else begin
            failed++;
            $display("tb_top: %s FAILED at %0.3f ms", name, $realtime * 1.0e-9);
        end
    endtask

    // Host packets
    localparam int ANSWER_TIMEOUT_NS = 200_000;

    function automatic void send_word(logic [15:0] word);
        bridge.send(word);
    endfunction

    // Stuff every word 0xF5A5 after a packet header with 0x0000
    function automatic void send_packet_word(logic [15:0] word);
        bridge.send(word);
        if (word == 16'hF5A5) bridge.send(16'h0000);
    endfunction

    task automatic register_write(int address, logic [31:0] value);
        send_word(16'h1000 | 16'(address));
        send_packet_word(value[15:0]);
        send_packet_word(value[31:16]);
    endtask

    task automatic resynchronize();
        send_word(16'hF5A5);
        send_word(16'hC3C3);
    endtask

    // Read a register and wait for its answer, or report a time-out
    task automatic register_read(int address, output logic [31:0] value, output bit answered);
        logic [15:0] header;
        longint start;
        send_word(16'h2000 | 16'(address));
        start = longint'($realtime);
        answered = 1'b0;
        value = 'x;
        while (bridge.to_host.size() < 3 && longint'($realtime) - start < longint'(ANSWER_TIMEOUT_NS) * 1000)
            #100_000;
        if (bridge.to_host.size() < 3) begin
            $display("tb_top:   no answer to the read of register 0x%03x", address);
            return;
        end
        header = bridge.to_host.pop_front();
        value[15:0] = bridge.to_host.pop_front();
        value[31:16] = bridge.to_host.pop_front();
        answered = header == (16'h2000 | 16'(address));
        if (!answered) $display("tb_top:   answer header 0x%04x to a read of 0x%03x", header, address);
    endtask

    // Wait until the chip has passed every queued word to the card
    task automatic drain_host(int limit_us = 5000);
        longint start;
        start = longint'($realtime);
        while (bridge.to_card.size() != 0 && longint'($realtime) - start < longint'(limit_us) * 1_000_000)
            #50_000;
    endtask

    // Send the whole memory image in write packets of up to 256 words
    task automatic load_image(output longint words);
        words = 0;
        for (int run = 0; run < image_run_count(); run++) begin
            int address, length;
            image_run(run, address, length);
            for (int offset = 0; offset < length; offset += 256) begin
                int count, word_address;
                count = length - offset > 256 ? 256 : length - offset;
                word_address = address + offset;
                send_word(16'h3000 | 16'(count - 1));
                send_packet_word(word_address[15:0]);
                send_packet_word(16'(word_address[24:16]));
                for (int i = 0; i < count; i++)
                    for (int channel = 0; channel < 3; channel++) begin
                        int value;
                        value = image_word(run, offset + i, channel);
                        send_packet_word(value[15:0]);
                        send_packet_word(value[31:16]);
                    end
                words += count;

                // Keep the chip's queue short so that stalls and traffic overlap
                while (bridge.to_card.size() > 4096) #20_000;
            end
        end
    endtask

    // Compare the memory image with what the SDRAM parts hold
    function automatic int sdram_word(int channel, int address, output bit written);
        logic [15:0] low, high;
        int row, bank, column, page, index;
        row = (address >> 12) & 8191;
        bank = (address >> 10) & 3;
        column = address & 1023;
        page = bank * 8192 + row;
        written = 1'b0;
        case (channel)
            0: begin
                if (channel_a.low.page_slot[page] == 0 || channel_a.high.page_slot[page] == 0) return 0;
                index = (channel_a.low.page_slot[page] - 1) * 1024 + column;
                low = channel_a.low.pool[index];
                written = channel_a.low.written[index] == 2'b11;
                index = (channel_a.high.page_slot[page] - 1) * 1024 + column;
                high = channel_a.high.pool[index];
                written &= channel_a.high.written[index] == 2'b11;
            end
            1: begin
                if (channel_b.low.page_slot[page] == 0 || channel_b.high.page_slot[page] == 0) return 0;
                index = (channel_b.low.page_slot[page] - 1) * 1024 + column;
                low = channel_b.low.pool[index];
                written = channel_b.low.written[index] == 2'b11;
                index = (channel_b.high.page_slot[page] - 1) * 1024 + column;
                high = channel_b.high.pool[index];
                written &= channel_b.high.written[index] == 2'b11;
            end
            default: begin
                if (channel_c.low.page_slot[page] == 0 || channel_c.high.page_slot[page] == 0) return 0;
                index = (channel_c.low.page_slot[page] - 1) * 1024 + column;
                low = channel_c.low.pool[index];
                written = channel_c.low.written[index] == 2'b11;
                index = (channel_c.high.page_slot[page] - 1) * 1024 + column;
                high = channel_c.high.pool[index];
                written &= channel_c.high.written[index] == 2'b11;
            end
        endcase
        return {high, low};
    endfunction

    // Write one word into the parts of a channel, as the full-field run's preload
    function automatic void sdram_store(int channel, int address, int value);
        int row, bank, column, page, index;
        row = (address >> 12) & 8191;
        bank = (address >> 10) & 3;
        column = address & 1023;
        page = bank * 8192 + row;
        case (channel)
            0: begin
                if (channel_a.low.page_slot[page] == 0) begin
                    channel_a.low.pages_used++;
                    channel_a.low.page_slot[page] = channel_a.low.pages_used;
                    channel_a.high.pages_used++;
                    channel_a.high.page_slot[page] = channel_a.high.pages_used;
                end
                index = (channel_a.low.page_slot[page] - 1) * 1024 + column;
                channel_a.low.pool[index] = value[15:0];
                channel_a.low.written[index] = 2'b11;
                index = (channel_a.high.page_slot[page] - 1) * 1024 + column;
                channel_a.high.pool[index] = value[31:16];
                channel_a.high.written[index] = 2'b11;
            end
            1: begin
                if (channel_b.low.page_slot[page] == 0) begin
                    channel_b.low.pages_used++;
                    channel_b.low.page_slot[page] = channel_b.low.pages_used;
                    channel_b.high.pages_used++;
                    channel_b.high.page_slot[page] = channel_b.high.pages_used;
                end
                index = (channel_b.low.page_slot[page] - 1) * 1024 + column;
                channel_b.low.pool[index] = value[15:0];
                channel_b.low.written[index] = 2'b11;
                index = (channel_b.high.page_slot[page] - 1) * 1024 + column;
                channel_b.high.pool[index] = value[31:16];
                channel_b.high.written[index] = 2'b11;
            end
            default: begin
                if (channel_c.low.page_slot[page] == 0) begin
                    channel_c.low.pages_used++;
                    channel_c.low.page_slot[page] = channel_c.low.pages_used;
                    channel_c.high.pages_used++;
                    channel_c.high.page_slot[page] = channel_c.high.pages_used;
                end
                index = (channel_c.low.page_slot[page] - 1) * 1024 + column;
                channel_c.low.pool[index] = value[15:0];
                channel_c.low.written[index] = 2'b11;
                index = (channel_c.high.page_slot[page] - 1) * 1024 + column;
                channel_c.high.pool[index] = value[31:16];
                channel_c.high.written[index] = 2'b11;
            end
        endcase
    endfunction

    function automatic int sdram_violations();
        return channel_a.low.violation_total + channel_a.high.violation_total +
               channel_b.low.violation_total + channel_b.high.violation_total +
               channel_c.low.violation_total + channel_c.high.violation_total;
    endfunction

    // Wait for a line of the input link, counted at the mixer
    task automatic wait_input_line(int line);
        @(posedge link_rx_clk);
        while (mixer.current_line != line) @(posedge link_rx_clk);
    endtask

    task automatic wait_lines(int lines);
        #(longint'(LINE_PS * real'(lines)));
    endtask

    task automatic poll_status(int bit_index, int limit_us, output bit set, output logic [31:0] status);
        bit answered;
        longint start;
        start = longint'($realtime);
        set = 1'b0;
        do begin
            register_read(12'h002, status, answered);
            set = answered && status[bit_index];
            if (!set) #20_000_000;
        end while (!set && longint'($realtime) - start < longint'(limit_us) * 1_000_000);
    endtask

    // Scenarios
    logic [31:0] value;
    bit answered, ready;
    longint loaded_words;

    task automatic power_up();
        int start_failures;
        start_failures = failures.size();
        $display("tb_top: power-up");

        // Queue a resynchronization and the first reads before the resets end, so that
        // they meet the first cycles. The decoder drops every word until the resync.
        register_read_early();
        check(answered && value == 32'h434C5053, $sformatf("IDENTIFICATION reads 0x434C5053 (0x%08x)", value));
        register_read(12'h001, value, answered);
        check(answered && value == 32'h00010002, $sformatf("VERSION reads 0x00010002 (0x%08x)", value));
        scenario_end("power-up", start_failures);
    endtask

    task automatic register_read_early();
        fork
            begin
                #500_000;
                reset_n = 1'b1;
            end
        join_none
        resynchronize();
        register_read(12'h000, value, answered);
    endtask

    task automatic memory_bring_up();
        int start_failures;
        logic [31:0] status;
        start_failures = failures.size();
        $display("tb_top: memory ready and loss flag cleared");
        poll_status(8, 400, ready, status);
        check(ready, $sformatf("memory ready within 400 us (STATUS 0x%08x)", status));
        check(status[5], "import lost is set at power-on");
        register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));
        register_read(12'h002, status, answered);
        check(answered && !status[5] && !status[6], $sformatf("clear with the loss count clears it (STATUS 0x%08x)", status));
        scenario_end("memory ready", start_failures);
    endtask

    task automatic load_clips();
        int start_failures, mismatches, unwritten, checked;
        logic [31:0] count;
        start_failures = failures.size();
        if ($test$plusargs("preload")) begin
            $display("tb_top: load four clips straight into the SDRAM models");
            for (int run = 0; run < image_run_count(); run++) begin
                int address, length;
                image_run(run, address, length);
                for (int i = 0; i < length; i++)
                    for (int channel = 0; channel < 3; channel++)
                        sdram_store(channel, address + i, image_word(run, i, channel));
            end
            scenario_end("preload clips", start_failures);
            return;
        end
        $display("tb_top: load four clips with bridge stalls");
        bridge.stall_percent = 10;
        bridge.stall_longest = 12;
        load_image(loaded_words);
        register_write(12'h004, 32'h1);
        register_read(12'h004, value, answered);
        drain_host();
        register_read(12'h007, count, answered);
        check(answered && count == 32'(loaded_words), $sformatf("IMPORT_WORDS counts %0d words (%0d)", loaded_words, count));

        // Compare every word in all three channels
        mismatches = 0;
        unwritten = 0;
        checked = 0;
        for (int run = 0; run < image_run_count(); run++) begin
            int address, length;
            image_run(run, address, length);
            for (int i = 0; i < length; i++)
                for (int channel = 0; channel < 3; channel++) begin
                    bit written;
                    int held, expected;
                    expected = image_word(run, i, channel) ^ ((plant == 2 && run == 1 && i == 7) ? 32'h10 : 0);
                    held = sdram_word(channel, address + i, written);
                    checked++;
                    if (!written) unwritten++;
                    else if (held != expected) begin
                        if (mismatches < 4)
                            $display("tb_top:   word 0x%06x channel %0d holds 0x%08x, expected 0x%08x",
                                     address + i, channel, held, expected);
                        mismatches++;
                    end
                end
        end
        check(unwritten == 0 && mismatches == 0,
              $sformatf("SDRAM holds the image (%0d words, %0d unwritten, %0d wrong)", checked, unwritten, mismatches));
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        check(bridge.errors == 0, "bridge bus cycles well formed");
        scenario_end("load clips", start_failures);
    endtask

    task automatic link_lock();
        int start_failures;
        logic [31:0] status;
        start_failures = failures.size();
        $display("tb_top: input link lock and genlock");
        poll_status(0, 30000, ready, status);
        check(ready, $sformatf("link locked (STATUS 0x%08x, VCXO %0.1f ppm)", status, vcxo_ppm));
        poll_status(10, 15000, ready, status);
        check(ready, $sformatf("genlock locked (STATUS 0x%08x, VCXO %0.1f ppm)", status, vcxo_ppm));
        check(status[9], "left SCLK phase aligned");
        scenario_end("link lock", start_failures);
    endtask

    // Layer and output settings, written to the card and the model
    task automatic write_settings();
        for (int p = 0; p < 4; p++) begin
            register_write(12'h010 + 16 * p, 32'(clip_base(p) >> 1));
            register_write(12'h015 + 16 * p, 32'(40 * p));
            register_write(12'h016 + 16 * p, 32'(256 + 64 * p));
            register_write(12'h017 + 16 * p, 32'(1024 - 100 * p));
            register_write(12'h018 + 16 * p, 32'h1);
        end
        register_write(12'h004, 32'h1);
        register_write(12'h005, 32'h0000_0032);
        register_write(12'h00A, 32'h1);
    endtask

    // Wait until the pixel path has applied the last settings commit, because a
    // commit written late in a field takes effect one field after the cue point.
    // Allow two full fields, because the commit waits for a boundary.
    task automatic wait_commit_applied(int limit_us = 40000);
        logic [31:0] value;
        bit got;
        longint start;
        start = longint'($realtime);
        do begin
            register_read(12'h00A, value, got);
        end while ((!got || value[0]) && longint'($realtime) - start < longint'(limit_us) * 1_000_000);
        check(got && !value[0], $sformatf("settings commit applied before the model starts (0x%08x)", value));
    endtask

    task automatic model_settings();
        for (int p = 0; p < 4; p++) model_layer(p, 40 * p, 256 + 64 * p, 1024 - 100 * p);
        model_clean_source(0, 2);
        model_clean_source(1, 3);
    endtask

    function automatic void clear_framing();
        program_sink.clear_framing();
        clean1_sink.clear_framing();
        clean2_sink.clear_framing();
    endfunction

    function automatic int output_breaks();
        return program_sink.breaks + clean1_sink.breaks + clean2_sink.breaks;
    endfunction

    // Cue and loop every player, in the card and the model at once
    // The loop command follows one field later, in the middle of the field, unless
    // the scenario sends it in the same field as the cue.
    bit loop_with_cue = 1'b0;

    task automatic cue_all();
        for (int p = 0; p < 4; p++) begin
            register_write(12'h011 + 16 * p, 32'd1);
            if (loop_with_cue) register_write(12'h011 + 16 * p, 32'd3);
            model_command(p, 1);
        end
        if (!loop_with_cue)
            fork
                begin
                    wait_lines(FRAME_LINES / 2 + 2);
                    wait_input_line(mixer.current_line < ACTIVE_LINES + 24 ? 8 : ACTIVE_LINES + 32);
                    for (int p = 0; p < 4; p++) register_write(12'h011 + 16 * p, 32'd3);
                end
            join_none
    endtask

    // First line of the field after the one that the mixer is sending
    function automatic int next_field_start();
        return mixer.current_line < ACTIVE_LINES + 24 ? ACTIVE_LINES + 24 : 1;
    endfunction

    // Restart the scoreboards on a field start, so that a disturbed field is left out
    task automatic restart_at(int line);
        wait_input_line(line);
        scoreboard_restart();
    endtask

    // Run for a number of fields and check every link and the underrun counts.
    // Words compared inside these windows are summed apart from the scoreboard
    // totals, which also hold the disturbed lines that a restart leaves out.
    longint checked_words [3] = '{0, 0, 0};
    longint checked_wrong [3] = '{0, 0, 0};

    task automatic run_and_check(int fields, string what, longint least_words);
        longint compared [3], mismatches [3], start_compared [3], start_mismatches [3];
        int aligned [3];
        for (int link = 0; link < 3; link++) scoreboard_totals(link, start_compared[link], start_mismatches[link]);
        for (int field = 0; field < fields; field++) begin
            wait_lines(FRAME_LINES / 2);
            for (int link = 0; link < 3; link++) scoreboard_status(link, compared[link], mismatches[link], aligned[link]);
            $display("tb_top:   field %0d: program %0d words %0d wrong, clean %0d/%0d words %0d/%0d wrong, shown %0d %0d %0d %0d",
                     field, compared[0], mismatches[0], compared[1], compared[2], mismatches[1], mismatches[2],
                     model_shown(0), model_shown(1), model_shown(2), model_shown(3));
        end
        for (int link = 0; link < 3; link++) begin
            scoreboard_totals(link, compared[link], mismatches[link]);
            compared[link] -= start_compared[link];
            mismatches[link] -= start_mismatches[link];
            checked_words[link] += compared[link];
            checked_wrong[link] += mismatches[link];
            check(aligned[link] != 0 && compared[link] >= least_words * 9 / 10,
                  $sformatf("%s: link %0d compared %0d words", what, link, compared[link]));
            check(mismatches[link] == 0, $sformatf("%s: link %0d bit-exact (%0d wrong)", what, link, mismatches[link]));
        end
    endtask

    // Check how far each player's underrun count moved since the last call
    int underruns_seen [4] = '{0, 0, 0, 0};

    task automatic note_underruns();
        logic [31:0] count;
        for (int p = 0; p < 4; p++) begin
            register_read(12'h013 + 16 * p, count, answered);
            underruns_seen[p] = int'(count[15:0]);
        end
    endtask

    task automatic check_underruns(int expected_least, int expected_most, string what);
        logic [31:0] count;
        for (int p = 0; p < 4; p++) begin
            int added;
            register_read(12'h013 + 16 * p, count, answered);
            added = int'(count[15:0]) - underruns_seen[p];
            underruns_seen[p] = int'(count[15:0]);
            check(answered && added >= expected_least && added <= expected_most,
                  $sformatf("%s: player %0d underruns %0d", what, p, added));
        end
    endtask

    // Keep host writes going to a scratch area above the clips while players run
    localparam int SCRATCH_BASE = 24'h80_0000;
    bit host_traffic = 1'b0;
    longint scratch_words = 0;

    task automatic host_writes();
        int address;
        address = SCRATCH_BASE;
        while (host_traffic) begin
            if (bridge.to_card.size() < 600) begin
                send_word(16'h3000 | 16'd31);
                send_packet_word(address[15:0]);
                send_packet_word(16'(address[24:16]));
                for (int i = 0; i < 32 * 6; i++) send_packet_word(16'(address + i));
                address = address + 32 >= SCRATCH_BASE + 16384 ? SCRATCH_BASE : address + 32;
                scratch_words += 32;
            end
            #2_000_000;
        end
    endtask

    // Read back every scratch word from the parts once the host writes have drained
    task automatic check_scratch();
        int wrong, missing, words;
        drain_host();
        register_write(12'h004, 32'h1);
        register_read(12'h004, value, answered);
        wrong = 0;
        missing = 0;
        words = scratch_words > 16384 ? 16384 : int'(scratch_words);
        for (int k = 0; k < words; k++)
            for (int channel = 0; channel < 3; channel++) begin
                bit written;
                int held, expected, first;
                first = (SCRATCH_BASE + (k / 32) * 32) + (k % 32) * 6 + channel * 2;
                expected = {16'(first + 1), 16'(first)};
                held = sdram_word(channel, SCRATCH_BASE + k, written);
                if (!written) missing++;
                else if (held != expected) wrong++;
            end
        check(missing == 0 && wrong == 0 && words > 0,
              $sformatf("%0d host words written during playback found in the parts (%0d missing, %0d wrong)",
                        scratch_words, missing, wrong));
    endtask

    task automatic play_all(int fields, longint least_words);
        int start_failures, breaks;
        start_failures = failures.size();
        $display("tb_top: cue and play four players for %0d fields", fields);
        write_settings();
        drain_host();
        wait_commit_applied();

        // Cue in the middle of a field so that the model and the card take the same boundary
        wait_input_line(8);
        model_start();
        model_settings();
        compare = 1'b1;
        cue_all();
        clear_framing();
        host_traffic = 1'b1;
        fork host_writes(); join_none
        run_and_check(fields, "playback", least_words);
        host_traffic = 1'b0;
        check_scratch();
        check_underruns(0, 0, "playback");
        breaks = output_breaks();
        check(breaks == 0, $sformatf("output lines unbroken (%0d breaks)", breaks));
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end("play four players", start_failures);
    endtask

    // Read STATUS after a resynchronization, again if a loss drops the read
    task automatic status_after_loss(output logic [31:0] status, output bit got);
        got = 1'b0;
        for (int attempt = 0; attempt < 4 && !got; attempt++) begin
            resynchronize();
            register_read(12'h002, status, got);
            if (!got) bridge.to_host.delete();
        end
    endtask

    // Reset one clock domain alone in mid-traffic, with the next access queued behind it
    task automatic reset_domain(int domain);
        string names [4] = '{"pixel", "memory", "decode", "bridge"};
        int start_failures;
        logic [31:0] status_before, status;
        bit got;
        longint start_words;
        longint through_compared [3], through_mismatches [3];
        start_failures = failures.size();
        $display("tb_top: reset of the %s domain alone during playback", names[domain]);
        register_read(12'h002, status_before, answered);
        for (int link = 0; link < 3; link++)
            scoreboard_totals(link, through_compared[link], through_mismatches[link]);

        // Keep host writes going across the reset
        wait_input_line(ACTIVE_LINES + 30);
        start_words = program_sink.words;
        note_underruns();
        clear_framing();
        register_write(12'h009, 32'(1) << domain);
        register_write(12'h004, 32'h1);
        status_after_loss(status, got);
        check(got, $sformatf("STATUS answered after the reset (0x%08x)", status));
        check(program_sink.words > start_words, "program output kept running");

        case (domain)
            0: begin
                // Re-phased like a link return: players keyed out for at least 40 lines
                check(!status[5], "import not lost");
                underruns_seen = '{0, 0, 0, 0};
                poll_status(0, 40000, ready, status);
                check(ready, $sformatf("link locked again (STATUS 0x%08x)", status));
                wait_lines(45);
                run_and_check(3, "after the pixel reset", longint'(2200) * FRAME_LINES / 2);
                check(program_sink.breaks <= 3,
                      $sformatf("short lines only at the restart and the re-phase (%0d)", program_sink.breaks));

                // Every word from before the reset to here, across both cuts
                for (int link = 0; link < 3; link++) begin
                    longint compared, mismatches;
                    scoreboard_totals(link, compared, mismatches);
                    check(scoreboard_cuts(link) == 2 && compared - through_compared[link] > longint'(2200) * FRAME_LINES * 3,
                          $sformatf("through the pixel reset and the re-phase: link %0d compared %0d words, %0d cuts",
                                    link, compared - through_compared[link], scoreboard_cuts(link)));
                    check(mismatches == through_mismatches[link],
                          $sformatf("through the pixel reset and the re-phase: link %0d bit-exact (%0d wrong)", link,
                                    mismatches - through_mismatches[link]));
                end
            end
            1: begin
                check(status[5] && status[23:16] == status_before[23:16] + 8'd1,
                      $sformatf("import lost and loss count moved (0x%08x)", status));
                poll_status(8, 400, ready, status);
                check(ready, "memory ready again");
                underruns_seen = '{0, 0, 0, 0};
                register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));
                register_read(12'h002, status, got);
                check(got && !status[5] && !status[6], $sformatf("loss cleared (STATUS 0x%08x)", status));
                write_settings();
                wait_input_line(8);
                cue_all();
                register_read(12'h002, status, got);
                check(got && !status[6], $sformatf("cue accepted (STATUS 0x%08x)", status));
                restart_at(next_field_start());
                run_and_check(4, "after the memory reset", longint'(2200) * FRAME_LINES);
            end
            2: begin
                check(!status[5], "import not lost");
                restart_at(next_field_start());
                check_underruns(1, 3, "decode reset");
                run_and_check(3, "after the decode reset", longint'(2200) * FRAME_LINES);
            end
            default: begin
                check(status[5] && status[23:16] == status_before[23:16] + 8'd1,
                      $sformatf("import lost and loss count moved (0x%08x)", status));
                register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));
                register_read(12'h002, status, got);
                check(got && !status[5], "loss cleared");
                run_and_check(2, "across the bridge reset", longint'(2200) * FRAME_LINES / 2);
                check(output_breaks() == 0, "output lines unbroken");
            end
        endcase
        check(sdram_violations() == 0, $sformatf("no SDRAM timing violation (%0d)", sdram_violations()));
        scenario_end({"reset of the ", names[domain], " domain"}, start_failures);
    endtask

    // Program delay, pin to pin, over one frame after each lock
    real delays [$];

    task automatic program_delay();
        int start_failures, measured;
        real low, high;
        start_failures = failures.size();
        $display("tb_top: program delay");

        // Measure over one whole frame from now
        mixer.eav_time.delete();
        program_sink.eav_time.delete();
        wait_lines(FRAME_LINES + 3);
        measured = 0;
        low = 1.0e12;
        high = -1.0e12;
        for (int line = 1; line <= FRAME_LINES; line++) begin
            if (program_sink.eav_time.exists(line) && mixer.eav_time.exists(line)) begin
                real delay;
                delay = program_sink.eav_time[line] - mixer.eav_time[line];
                if (delay > 0.0 && delay < 2.0 * LINE_PS) begin
                    measured++;
                    if (delay < low) low = delay;
                    if (delay > high) high = delay;
                end
            end
        end
        $display("tb_top:   %0d lines, delay %0.0f to %0.0f ps, %0.3f to %0.3f pixel clocks",
                 measured, low, high, low / (LINE_PS / 2200.0), high / (LINE_PS / 2200.0));
        delays.push_back((low + high) / 2.0);
        if (delays.size() > 1)
            check(delays[$] - delays[0] < 500.0 && delays[0] - delays[$] < 500.0,
                  $sformatf("program delay the same as after the first lock (%0.0f ps)", delays[0]));
        check(measured > FRAME_LINES / 2, "program delay measured on most lines");
        check(high - low < 1684.0, $sformatf("program delay wanders less than one bit over the frame (%0.0f ps)", high - low));
        scenario_end("program delay", start_failures);
    endtask

    // Tell the model where a pixel reset cuts the raster and where the re-phase moves it
    // Both are sampled on the falling edge, where the raster's state is settled.
    int raster_line_seen = 1, output_line_seen = 1;

    always @(negedge card.pixel_clk) begin
        if (!card.pixel_reset) raster_line_seen = int'(card.core.line);
        if (!card.pixel_reset) output_line_seen = int'(card.core.program_tx.line_now);
        if (!card.pixel_reset && compare && card.core.timing.check && !card.core.timing.in_step)
            model_rephase(int'(card.core.timing.line), int'(card.core.timing.position),
                          int'(card.core.timing.pending_line));
    end

    always @(posedge card.pixel_reset)
        if (compare) model_pixel_reset(raster_line_seen, output_line_seen);

    always @(posedge card.core.rx_locked)
        if (compare) model_link_locked();

    `include "clean_alignment.svh"
    `include "scenarios_resets.svh"
    `include "scenarios_pull.svh"
    `include "scenarios_acceptance.svh"
    `include "scenarios_chroma.svh"
    `include "scenarios_tolerance.svh"

    // Leave the case and coverage groups out of the fast builds, which never run
    // them, because their watchers and waits cost a fifth of every time step
`ifndef TBTOP_FAST
    `include "scenarios_cases.svh"
    `include "scenarios_players.svh"
    `include "scenarios_coverage.svh"
    `include "scenarios_links.svh"
    `include "scenarios_rephase.svh"
`else
    bit case_group = 1'b0;

    task automatic run_cases();
        int start_failures;
        start_failures = failures.size();
        case_group = 1'b1;
        check(1'b0, "case and coverage groups run on the bit-level build only");
        scenario_end("case group", start_failures);
    endtask

    task automatic run_coverage();
        run_cases();
    endtask

    task automatic run_links();
        run_cases();
    endtask

    task automatic run_rephase_points();
        run_cases();
    endtask
`endif

    `include "assertions.svh"

    // Bounds at their limits, after the assertions whose counts they read
`ifndef TBTOP_FAST
    `include "scenarios_limits.svh"
`else
    task automatic run_limits();
        run_cases();
    endtask
`endif

    // Run the CI scenario
    string scenarios;
    int clip_fields;
    int plant = 0;

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        $display("tb_top: seed %0d, %0d active lines, %0d frames", seed, ACTIVE_LINES, FRAMES);
        clip_fields = 4;
        void'($value$plusargs("clip_fields=%d", clip_fields));
        void'($value$plusargs("noise_fields=%d", noise_fields));
        scenarios = "all";
        void'($value$plusargs("scenarios=%s", scenarios));
        if ((scenarios == "acceptance" ? acceptance_setup(ACTIVE_LINES, seed, clip_fields, noise_fields)
                                       : harness_setup(ACTIVE_LINES, seed, clip_fields)) != 0) begin
            $display("tb_top: model setup failed");
            $display("0 passed, 1 failed");
            $finish;
        end
        void'($value$plusargs("plant=%d", plant));
        harness_plant(plant);
        power_up();
        if (scenarios.substr(0, 4) == "cases") run_cases();
        else if (scenarios.substr(0, 5) == "chroma") run_chroma();
        else if (scenarios.substr(0, 4) == "links") run_links();
        else if (scenarios.substr(0, 8) == "tolerance") run_tolerance();
        else if (scenarios == "coverage") run_coverage();
        else if (scenarios.substr(0, 5) == "limits") run_limits();
        else if (scenarios == "rephase_points" || scenarios == "rephase_first") run_rephase_points();
        else if (scenarios == "delay") begin
            link_lock();
            program_delay();
        end else begin
            memory_bring_up();
            load_clips();
        end
        loop_with_cue = scenarios == "cueloop";
        if (scenarios != "bringup" && scenarios != "delay" && !case_group) begin
            link_lock();
            if (scenarios == "play") play_all(2 * FRAMES + 3, longint'(2200) * FRAME_LINES * FRAMES);
            else if (scenarios == "full") play_all(3, longint'(2200) * ACTIVE_LINES);
            else if (scenarios == "acceptance") acceptance();
            else play_all(4, longint'(2200) * FRAME_LINES / 2);
            if (scenarios != "full") program_delay();
        end
        if (scenarios == "resets_bd") begin
            reset_domain(3);
            reset_domain(2);
        end
        if (scenarios == "resets_mp") begin
            reset_domain(1);
            reset_domain(0);
        end
        if (scenarios == "resets_first") begin
            reset_first_access(2);
            reset_first_access(3);
            reset_first_access(0);
            reset_first_access(1);
        end
        if (scenarios == "link") begin
            int away_lines;
            away_lines = FRAME_LINES;
            void'($value$plusargs("pull_lines=%d", away_lines));
            link_pull_return(12, 1'b1);
            program_delay();
            link_pull_return(away_lines, 1'b0);
            program_delay();
        end

        assertions_report();
        alignment_report();
        $display("tb_top: bridge moved %0d words to the card and %0d to the host, %0d waiting", bridge.words_to_card,
                 bridge.words_to_host, bridge.to_card.size());
        $display("tb_top: %0d SDRAM violations, %0d bridge errors at %0.3f ms", sdram_violations(), bridge.errors,
                 $realtime * 1.0e-9);
        foreach (failures[i]) $display("tb_top: failed check: %s", failures[i]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        longint limit_ms;
        limit_ms = 80;
        void'($value$plusargs("limit_ms=%d", limit_ms));
        #(limit_ms * 1_000_000_000);
        foreach (failures[i]) $display("tb_top: failed check: %s", failures[i]);
        $display("tb_top: time limit of %0d ms reached", limit_ms);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    // Stop a run whose memory models report a flood of violations
    int violation_limit = 200;
    initial void'($value$plusargs("violation_limit=%d", violation_limit));
    initial forever begin
        #100_000_000;
        if (sdram_violations() > violation_limit) begin
            foreach (failures[i]) $display("tb_top: failed check: %s", failures[i]);
            $display("tb_top: stopped after %0d SDRAM violations", sdram_violations());
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
    end

    // Report progress
    initial forever begin
        #1_000_000_000;
        $display("tb_top: %0.1f ms, input line %0d, VCXO %0.2f ppm", $realtime * 1.0e-9, mixer.current_line, vcxo_ppm);
        $fflush();
    end

endmodule
