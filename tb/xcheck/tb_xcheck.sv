// Four-state run of the card

`timescale 1ps / 1ps

module tb_xcheck;

    parameter int ACTIVE_LINES = 4;

    // Clocks
    logic system_clk = 1'b0, sample_clk = 1'b0;
    always #20000 system_clk = ~system_clk;
    always #2500 sample_clk = ~sample_clk;

    // VCXO steered by the card, so that genlock can pull in. The model filters its input
    // as a real number, so an unknown steering bit is taken as low here and caught below.
    logic vcxo;
    real  vcxo_control, vcxo_ppm;
    wire  vcxo_rate_select, vcxo_steer;

    vcxo #(.PULL_PPM(50.0), .RC_US(16.0), .OFFSET_PPM(12.0)) card_vcxo (
        .steer(vcxo_steer === 1'b1), .rate_select(vcxo_rate_select === 1'b1), .clock(vcxo),
        .control(vcxo_control), .offset_ppm(vcxo_ppm)
    );

    // Mixer link at 59.94 fields with the card's own short fields
    logic       link_rx_clk;
    logic [3:0] link_rx_data;
    logic       link_connected = 1'b1;
    int         input_line;

    xcheck_link #(.ACTIVE_LINES(ACTIVE_LINES), .OFFSET_PPM(7.0)) mixer (
        .rate(1'b1), .connected(link_connected), .clock_pair(link_rx_clk), .data_pairs(link_rx_data),
        .current_line(input_line)
    );

    // Board
    logic reset_n = 1'b0;
    logic flash_miso = 1'b0;

    wire        program_tx_clk, clean1_tx_clk, clean2_tx_clk;
    wire [3:0]  program_tx_data, clean1_tx_data, clean2_tx_data;
    wire [31:0] sdram_a_dq, sdram_b_dq, sdram_c_dq;
    wire [3:0]  sdram_a_dqm, sdram_b_dqm, sdram_c_dqm;
    wire [12:0] sdram_a_addr, sdram_b_addr, sdram_c_addr;
    wire [1:0]  sdram_a_ba, sdram_b_ba, sdram_c_ba;
    wire        sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_cke, sdram_a_clk;
    wire        sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, sdram_b_cke, sdram_b_clk;
    wire        sdram_c_cs_n, sdram_c_ras_n, sdram_c_cas_n, sdram_c_we_n, sdram_c_cke, sdram_c_clk;
    wire [15:0] bridge_data;
    wire [1:0]  bridge_be;
    wire        bridge_clk, bridge_txe_n, bridge_rxf_n, bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n;
    wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
    wire [1:0]  led;
    wire        reload_n;

    // Board pull-up on the PROGRAMN line
    pullup (reload_n);

    // Pull the shared buses down, so that only a driven unknown reads as X
    for (genvar i = 0; i < 32; i++) begin : dq_pull
        pulldown (sdram_a_dq[i]);
        pulldown (sdram_b_dq[i]);
        pulldown (sdram_c_dq[i]);
    end
    for (genvar i = 0; i < 16; i++) begin : data_pull
        pulldown (bridge_data[i]);
    end
    pulldown (bridge_be[0]);
    pulldown (bridge_be[1]);

    // SDRAM channels, split at the card's tristate registers
    xcheck_memory #(.NAME("sdram A")) channel_a (
        .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n), .cas_n(sdram_a_cas_n),
        .we_n(sdram_a_we_n), .ba(sdram_a_ba), .addr(sdram_a_addr), .dqm(sdram_a_dqm),
        .card_drives(card.sdram_a_pads.\data[0].register .tristate_q  === 1'b0), .dq(sdram_a_dq)
    );
    xcheck_memory #(.NAME("sdram B")) channel_b (
        .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n), .cas_n(sdram_b_cas_n),
        .we_n(sdram_b_we_n), .ba(sdram_b_ba), .addr(sdram_b_addr), .dqm(sdram_b_dqm),
        .card_drives(card.sdram_b_pads.\data[0].register .tristate_q  === 1'b0), .dq(sdram_b_dq)
    );
    xcheck_memory #(.NAME("sdram C")) channel_c (
        .clk(sdram_c_clk), .cke(sdram_c_cke), .cs_n(sdram_c_cs_n), .ras_n(sdram_c_ras_n), .cas_n(sdram_c_cas_n),
        .we_n(sdram_c_we_n), .ba(sdram_c_ba), .addr(sdram_c_addr), .dqm(sdram_c_dqm),
        .card_drives(card.sdram_c_pads.\data[0].register .tristate_q  === 1'b0), .dq(sdram_c_dq)
    );

    // Bridge chip with the host queues. The card takes the chip's clock 1 ns late, which
    // stands for the output time of its I/O registers, because the PLL stand-in puts the
    // card's edges within a picosecond of the chip's and the chip would sample a strobe
    // in the instant that it changes.
    wire bridge_clk_card;
    assign #1000 bridge_clk_card = bridge_clk;

    bridge_chip #(.OFFSET_PPM(35.0)) bridge (
        .clock(bridge_clk), .data(bridge_data), .byte_enable(bridge_be), .txe_n(bridge_txe_n),
        .rxf_n(bridge_rxf_n), .wr_n(bridge_wr_n), .rd_n(bridge_rd_n), .oe_n(bridge_oe_n),
        .reset_n(bridge_reset_n)
    );

    top card (
        .link_rx_clk, .link_rx_data, .program_tx_clk, .program_tx_data,
        .clean1_tx_clk, .clean1_tx_data, .clean2_tx_clk, .clean2_tx_data,
        .vcxo_left(vcxo), .vcxo_right(vcxo), .system_clk, .bridge_clk(bridge_clk_card),
        .sdram_a_dq, .sdram_a_dqm, .sdram_a_addr, .sdram_a_ba, .sdram_a_cs_n, .sdram_a_ras_n,
        .sdram_a_cas_n, .sdram_a_we_n, .sdram_a_cke, .sdram_a_clk,
        .sdram_b_dq, .sdram_b_dqm, .sdram_b_addr, .sdram_b_ba, .sdram_b_cs_n, .sdram_b_ras_n,
        .sdram_b_cas_n, .sdram_b_we_n, .sdram_b_cke, .sdram_b_clk,
        .sdram_c_dq, .sdram_c_dqm, .sdram_c_addr, .sdram_c_ba, .sdram_c_cs_n, .sdram_c_ras_n,
        .sdram_c_cas_n, .sdram_c_we_n, .sdram_c_cke, .sdram_c_clk,
        .bridge_data, .bridge_be, .bridge_txe_n, .bridge_rxf_n, .bridge_wr_n, .bridge_rd_n,
        .bridge_oe_n, .bridge_reset_n,
        .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n,
        .vcxo_rate_select, .vcxo_steer, .reset_n, .reload_n, .led
    );

    // Raise every domain reset once at 1 ps. The reset synchronizers power up asserted, as
    // the device's global set and reset leaves them, so every flop behind them starts from its
    // reset value. A flop with an asynchronous reset takes it only on an edge, which a
    // power-up value does not give, and would stay unknown until its clock starts.
    initial begin
        card.\clocks.pixel_sync.chain  = 3'b000;
        card.\clocks.left_sclk_sync.chain  = 3'b000;
        card.\clocks.right_sclk_sync.chain  = 3'b000;
        card.\clocks.memory_sync.chain  = 3'b000;
        card.\clocks.decode_sync.chain  = 3'b000;
        card.\clocks.bridge_sync.chain  = 3'b000;
        card.\core.lane_reset_sync.chain  = 3'b000;
        card.\strobe_preset_sync.chain  = 2'b00;
        #1;
        card.\clocks.pixel_sync.chain  = 3'b111;
        card.\clocks.left_sclk_sync.chain  = 3'b111;
        card.\clocks.right_sclk_sync.chain  = 3'b111;
        card.\clocks.memory_sync.chain  = 3'b111;
        card.\clocks.decode_sync.chain  = 3'b111;
        card.\clocks.bridge_sync.chain  = 3'b111;
        card.\core.lane_reset_sync.chain  = 3'b111;
        card.\strobe_preset_sync.chain  = 2'b11;
    end

    // Output groups
    localparam int GROUPS = 18;
    logic [GROUPS-1:0] unknown;
    assign unknown[0]  = $isunknown({program_tx_clk, program_tx_data});
    assign unknown[1]  = $isunknown({clean1_tx_clk, clean1_tx_data, clean2_tx_clk, clean2_tx_data});
    assign unknown[2]  = $isunknown({sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_cke,
                                     sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, sdram_b_cke,
                                     sdram_c_cs_n, sdram_c_ras_n, sdram_c_cas_n, sdram_c_we_n, sdram_c_cke});
    assign unknown[3]  = $isunknown({sdram_a_clk, sdram_b_clk, sdram_c_clk});
    assign unknown[4]  = $isunknown({sdram_a_dqm, sdram_b_dqm, sdram_c_dqm});
    // Check only the address bits that a command reads: none on NOP, REFRESH and BURST
    // TERMINATE, A10 on PRECHARGE with the bank only when A10 is low, all of them otherwise.
    // The controller leaves the bank of its initial PRECHARGE ALL unset.
    function automatic logic address_unknown(logic cs_n, logic ras_n, logic cas_n, logic we_n,
                                             logic [12:0] address, logic [1:0] bank);
        if (cs_n !== 1'b0) return 1'b0;
        case ({ras_n, cas_n, we_n})
            3'b111, 3'b001, 3'b110: return 1'b0;
            3'b010: return $isunknown(address[10]) || (address[10] === 1'b0 && $isunknown(bank));
            default: return $isunknown({address, bank});
        endcase
    endfunction

    assign unknown[5]  = address_unknown(sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_addr, sdram_a_ba)
                       || address_unknown(sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, sdram_b_addr, sdram_b_ba)
                       || address_unknown(sdram_c_cs_n, sdram_c_ras_n, sdram_c_cas_n, sdram_c_we_n, sdram_c_addr, sdram_c_ba);
    assign unknown[6]  = $isunknown({sdram_a_dq, sdram_b_dq, sdram_c_dq});
    assign unknown[7]  = $isunknown({bridge_wr_n, bridge_rd_n, bridge_oe_n});
    assign unknown[8]  = $isunknown(bridge_reset_n);
    assign unknown[9]  = $isunknown({bridge_data, bridge_be});
    assign unknown[10] = $isunknown({flash_cs_n, flash_wp_n, flash_hold_n});
    assign unknown[11] = !flash_cs_n && $isunknown(flash_mosi);
    assign unknown[12] = $isunknown(vcxo_rate_select);
    assign unknown[13] = $isunknown(vcxo_steer);
    assign unknown[14] = $isunknown({led, reload_n});
    assign unknown[15] = $isunknown({card.pixel_reset, card.left_sclk_reset, card.right_sclk_reset,
                                     card.memory_reset, card.decode_reset, card.bridge_reset});
    assign unknown[16] = $isunknown({card.\core.receiver.state , card.\core.rx_locked , card.\core.phase_locked ,
                                     card.\core.timing.line , card.\core.program_tx.line_now });
    assign unknown[17] = $isunknown({card.\core.player_state , card.\core.player_underruns , card.\core.holdover });

    function automatic string group_name(int group);
        case (group)
            0: return "program_tx_clk, program_tx_data";
            1: return "clean1_tx_*, clean2_tx_*";
            2: return "sdram_*_cs_n, ras_n, cas_n, we_n, cke";
            3: return "sdram_*_clk";
            4: return "sdram_*_dqm";
            5: return "sdram_*_addr, ba (addressed command)";
            6: return "sdram_*_dq (driven bits)";
            7: return "bridge_wr_n, rd_n, oe_n";
            8: return "bridge_reset_n";
            9: return "bridge_data, bridge_be (driven bits)";
            10: return "flash_cs_n, wp_n, hold_n";
            11: return "flash_mosi (cs_n low)";
            12: return "vcxo_rate_select";
            13: return "vcxo_steer";
            14: return "led, reload_n";
            15: return "domain resets (internal)";
            16: return "receiver state, locks, raster lines (internal)";
            default: return "players, underruns, holdover (internal)";
        endcase
    endfunction

    // Count unknown samples from the check start
    int settle_ns = 2000;
    int run_ns = 40000;
    bit checking = 1'b0;
    int samples = 0;
    int unknown_samples [GROUPS];
    longint first_unknown_ps [GROUPS];
    initial for (int group = 0; group < GROUPS; group++) begin
        unknown_samples[group] = 0;
        first_unknown_ps[group] = -1;
    end

    always @(posedge sample_clk) begin
        if (checking) begin
            samples++;
            for (int group = 0; group < GROUPS; group++) begin
                if (unknown[group]) begin
                    if (unknown_samples[group] == 0) begin
                        first_unknown_ps[group] = $time;
                        $display("tb_xcheck: %s unknown at %0d ns", group_name(group), $time / 1000);
                        $fflush;
                    end
                    unknown_samples[group]++;
                end
            end
        end
    end

    // Check the registered reset requests from the first memory clock on,
    // because an unknown there reaches every domain reset before the check starts
    int request_samples = 0, request_unknown = 0;
    always @(posedge card.\clocks.memory_clk ) begin
        request_samples++;
        if ($isunknown(card.\clocks.request_q )) begin
            if (request_unknown == 0) $display("tb_xcheck: reset requests unknown at %0d ns", $time / 1000);
            request_unknown++;
        end
    end

    // Report each step of the link bring-up as it happens
    logic [3:0] receiver_state = 4'bxxxx;
    bit       locked_seen = 1'b0, genlock_seen = 1'b0;

    function automatic string receiver_state_name(logic [3:0] state);
        case (state)
            0: return "LOST";
            1: return "QUALIFY";
            2: return "RATE_WAIT";
            3: return "RATE_HOLD";
            4: return "PULL_IN";
            5: return "SWEEP";
            6: return "PARK";
            7: return "VERIFY";
            8: return "LOCKED";
            9: return "RETRY_WAIT";
            default: return "unknown";
        endcase
    endfunction

    always @(posedge sample_clk) begin
        if (card.\core.receiver.state  !== receiver_state) begin
            receiver_state = card.\core.receiver.state ;
            $display("tb_xcheck: receiver %s at %0d us", receiver_state_name(receiver_state), $time / 1000000);
            $fflush;
        end
        if (card.\core.phase_locked  === 1'b1 && !genlock_seen) begin
            genlock_seen = 1'b1;
            $display("tb_xcheck: genlock phase locked at %0d us", $time / 1000000);
            $fflush;
        end
        if (card.\core.rx_locked  === 1'b1 && !locked_seen) begin
            locked_seen = 1'b1;
            $display("tb_xcheck: link locked at %0d us", $time / 1000000);
            $fflush;
        end
    end

    // Report the loss, holdover and re-phases of the raster as they happen
    localparam int FIELD_TWO_LINE = ACTIVE_LINES + 24;
    localparam int LINE_PS = 29_659_259;
    int  locks = 0, losses = 0, rephases = 0;
    bit  holdover_seen = 1'b0;
    logic rx_locked_before = 1'b0, holdover_before = 1'b0;
    longint returned_ps = -1;

    always @(posedge sample_clk) begin
        if (card.\core.rx_locked  === 1'b1 && rx_locked_before !== 1'b1) begin
            locks++;
            if (returned_ps >= 0)
                $display("tb_xcheck: link locked again at %0d us, %0d us after its return", $time / 1000000,
                         ($time - returned_ps) / 1000000);
        end
        if (card.\core.rx_locked  === 1'b0 && rx_locked_before === 1'b1) begin
            losses++;
            $display("tb_xcheck: link lost at %0d us", $time / 1000000);
        end
        rx_locked_before = card.\core.rx_locked ;
        if (card.\core.holdover  !== holdover_before) begin
            if (card.\core.holdover  === 1'b1 && locks != 0) holdover_seen = 1'b1;
            $display("tb_xcheck: holdover %s at %0d us", card.\core.holdover  === 1'b1 ? "on" : "off",
                     $time / 1000000);
            $fflush;
        end
        holdover_before = card.\core.holdover ;
    end

    always @(posedge card.\core.timing.restart ) begin
        rephases++;
        $display("tb_xcheck: raster re-phased onto input line %0d at %0d us", input_line, $time / 1000000);
        $fflush;
    end

    // Count the fields that each player shows in play mode, by stage of the run
    localparam logic [2:0] MODE_PLAY = 3'd1;
    int stage = 0;
    int played [4][4];
    initial for (int s = 0; s < 4; s++) for (int p = 0; p < 4; p++) played[s][p] = 0;

    always @(card.\core.program_tx.line_now ) begin
        if (card.\core.program_tx.line_now  === 11'd21 || card.\core.program_tx.line_now  === 11'(ACTIVE_LINES + 44))
            for (int p = 0; p < 4; p++)
                if (card.\core.player_state [3 * p +: 3] === MODE_PLAY) played[stage][p]++;
    end

    function automatic string stage_name(int index);
        case (index)
            0: return "before the first lock";
            1: return "locked";
            2: return "pulled and relocking";
            default: return "after the relock";
        endcase
    endfunction

    // Host packets through the bridge chip
    function automatic void send_packet_word(logic [15:0] word);
        bridge.send(word);
        if (word == 16'hF5A5) bridge.send(16'h0000);
    endfunction

    task automatic register_write(int address, logic [31:0] value);
        bridge.send(16'h1000 | 16'(address));
        send_packet_word(value[15:0]);
        send_packet_word(value[31:16]);
    endtask

    int answers = 0, lost_answers = 0;
    task automatic register_read(int address, output logic [31:0] value);
        logic [15:0] header;
        longint start;
        bridge.send(16'h2000 | 16'(address));
        start = $time;
        while (bridge.to_host.size() < 3 && $time - start < 64'd200_000_000) #100_000;
        value = 'x;
        if (bridge.to_host.size() < 3) begin
            lost_answers++;
            $display("tb_xcheck: host: no answer to the read of 0x%03x in 200 us (%0d words to the card, %0d to the host)",
                     address, bridge.to_card.size(), bridge.to_host.size());
            return;
        end
        header = bridge.to_host.pop_front();
        value[15:0] = bridge.to_host.pop_front();
        value[31:16] = bridge.to_host.pop_front();
        answers++;
        if (header !== (16'h2000 | 16'(address))) begin
            lost_answers++;
            $display("tb_xcheck: host: answer header 0x%04x to the read of 0x%03x", header, address);
        end
    endtask

    // Send a packet file written by clipenc, one word a line, keeping the chip's queue short
    longint memory_packet_words = 0;
    task automatic send_packets(string path);
        int file, word, words;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("tb_xcheck: FAIL, cannot read the packet file %s", path);
            $fatal(1);
        end
        words = 0;
        while ($fscanf(file, "%h", word) == 1) begin
            bridge.send(16'(word));
            words++;
            while (bridge.to_card.size() > 4096) #20_000;
        end
        $fclose(file);
        memory_packet_words += words;
        $display("tb_xcheck: host: %0d bus words of %s queued at %0d us", words, path, $time / 1000000);
        $fflush;
    endtask

    task automatic wait_output_line(int line);
        do @(card.\core.program_tx.line_now );
        while (card.\core.program_tx.line_now  !== 11'(line));
    endtask

    // Cue and play every player, each on the next clip of the rotation
    int clip_base [5];
    int clips = 4;
    int cue_rounds = 0;
    task automatic cue_and_play(int round);
        for (int p = 0; p < 4; p++) begin
            register_write(12'h010 + 16 * p, 32'(clip_base[(p + round) % clips] >> 1));
            register_write(12'h011 + 16 * p, 32'd1);
            register_write(12'h011 + 16 * p, 32'd2);
        end
        cue_rounds++;
    endtask

    // Bring up the memory, load four clips, enable the layers and start the players, then
    // cue and play again in every field that ends a two-field clip, with a keyer change,
    // a commit and a status read each time. The fifth clip is uploaded once the link locks.
    string packets_path = "", upload_path = "", clip_list = "";
    bit host_started = 1'b0, uploaded = 1'b0;
    logic [31:0] status, commit_state;
    initial begin
        void'($value$plusargs("packets=%s", packets_path));
        void'($value$plusargs("upload=%s", upload_path));
        void'($value$plusargs("clips=%s", clip_list));
        if (packets_path != "" && $sscanf(clip_list, "%h,%h,%h,%h,%h", clip_base[0], clip_base[1], clip_base[2],
                                          clip_base[3], clip_base[4]) != 5) begin
            $display("tb_xcheck: FAIL, +clips must give five clip addresses (%s)", clip_list);
            $fatal(1);
        end
        wait (reset_n === 1'b1 && card.memory_reset === 1'b0 && card.bridge_reset === 1'b0);
        if (packets_path == "") begin
            $display("tb_xcheck: host idle, no packet file given");
        end else begin
            host_started = 1'b1;
            $display("tb_xcheck: host: resynchronizing at %0d us", $time / 1000000);
            bridge.send(16'hF5A5);
            bridge.send(16'hC3C3);

            // Wait for the SDRAM power-up sequence, then clear the import-lost flag
            do begin
                #20_000_000;
                register_read(12'h002, status);
                $display("tb_xcheck: host: STATUS 0x%08x at %0d us", status, $time / 1000000);
            end while (status[8] !== 1'b1);
            $display("tb_xcheck: host: memory ready at %0d us, STATUS 0x%08x", $time / 1000000, status);
            register_write(12'h003, 32'h20 | (32'(status[23:16]) << 16));

            // Load the clips and set up the keyers
            send_packets(packets_path);
            for (int p = 0; p < 4; p++) register_write(12'h018 + 16 * p, 32'd1);
            register_write(12'h019 + 16 * 2, 32'd1);
            register_write(12'h004, 32'd1);
            register_write(12'h005, 32'd2 | (32'd3 << 4));
            register_write(12'h00A, 32'd1);
            cue_and_play(0);
            $display("tb_xcheck: host: layers enabled, every player cued and playing from %0d us", $time / 1000000);
            $fflush;

            forever begin
                wait_output_line(FIELD_TWO_LINE);
                if (stage >= 1 && !uploaded && upload_path != "") begin
                    send_packets(upload_path);
                    uploaded = 1'b1;
                    clips = 5;
                end
                cue_and_play(cue_rounds);
                register_write(12'h016 + 16 * (cue_rounds % 4), 32'(256 + 32 * (cue_rounds % 8)));
                register_write(12'h00A, 32'd1);
                register_read(12'h002, status);
                register_read(12'h00A, commit_state);
                $display("tb_xcheck: host: round %0d at %0d us, STATUS 0x%08x, SETTINGS_COMMIT 0x%08x, %0d words queued",
                         cue_rounds, $time / 1000000, status, commit_state, bridge.to_card.size());
                $fflush;
            end
        end
    end

    // Release reset, wait for every domain, settle, then check through the first field after
    // link lock, a link pull with its holdover, the relock and the first field after it, or
    // for run_ns alone with +through=reset
    task automatic next_field_start();
        do @(card.\core.program_tx.line_now );
        while (card.\core.program_tx.line_now  !== 11'd1 && card.\core.program_tx.line_now  !== 11'(FIELD_TWO_LINE));
    endtask

    task automatic show_first_field(string after);
        #(longint'(LINE_PS) * 2);
        next_field_start();
        $display("tb_xcheck: first output field after %s starts at line %0d at %0d us", after,
                 card.\core.program_tx.line_now , $time / 1000000);
        do @(card.\core.program_tx.line_now );
        while (card.\core.program_tx.line_now  !== 11'(ACTIVE_LINES + 21)
               && card.\core.program_tx.line_now  !== 11'(2 * ACTIVE_LINES + 44));
        $display("tb_xcheck: active lines of the first output field after %s shown at %0d us", after,
                 $time / 1000000);
        $fflush;
    endtask

    longint released_ps;
    int failed_groups;
    int total_unknown;
    string first_text;
    string through;
    int progress_us = 500;
    int pull_lines = 10;
    int skip_lines = 7;
    initial begin
        void'($value$plusargs("settle_ns=%d", settle_ns));
        void'($value$plusargs("run_ns=%d", run_ns));
        void'($value$plusargs("progress_us=%d", progress_us));
        void'($value$plusargs("pull_lines=%d", pull_lines));
        void'($value$plusargs("skip_lines=%d", skip_lines));
        through = "pull";
        void'($value$plusargs("through=%s", through));
        $display("tb_xcheck: %0d active lines, checking through %s", ACTIVE_LINES,
                 through == "reset" ? "reset" : "link lock, the first field, a link pull and the relock");
        $display("tb_xcheck: reset pin low for 1 us");
        #1000000;
        reset_n = 1'b1;
        $display("tb_xcheck: reset pin released at %0d ns, waiting for every domain reset", $time / 1000);
        wait (card.pixel_reset === 1'b0 && card.left_sclk_reset === 1'b0 && card.right_sclk_reset === 1'b0
              && card.memory_reset === 1'b0 && card.decode_reset === 1'b0 && card.bridge_reset === 1'b0);
        released_ps = $time;
        $display("tb_xcheck: every domain out of reset at %0d ns, settling for %0d ns", released_ps / 1000, settle_ns);
        $fflush;
        #(longint'(settle_ns) * 1000);
        checking = 1'b1;
        if (through == "reset") begin
            $display("tb_xcheck: checking outputs for %0d ns", run_ns);
            for (int step = 0; step < run_ns / 10000; step++) begin
                #10000000;
                total_unknown = 0;
                for (int group = 0; group < GROUPS; group++) total_unknown += unknown_samples[group];
                $display("tb_xcheck: %0d us checked, %0d unknown samples so far", (step + 1) * 10, total_unknown);
            end
            #(longint'(run_ns % 10000) * 1000);
        end else begin
            $display("tb_xcheck: checking outputs through the first field after lock, a pull of %0d lines and the relock",
                     pull_lines);
            fork
                forever begin
                    #(longint'(progress_us) * 1000000);
                    total_unknown = 0;
                    for (int group = 0; group < GROUPS; group++) total_unknown += unknown_samples[group];
                    $display("tb_xcheck: %0d us, input line %0d, output line %0d, players %b, %0d unknown samples so far",
                             $time / 1000000, input_line, card.\core.program_tx.line_now , card.\core.player_state ,
                             total_unknown);
                    $fflush;
                end
                begin
                    wait (card.\core.rx_locked  === 1'b1);
                    stage = 1;
                    show_first_field("lock");

                    // Pull the link, hold over, then return it and wait for the relock
                    stage = 2;
                    link_connected = 1'b0;
                    mixer.skip_lines = skip_lines;
                    $display("tb_xcheck: link pulled at %0d us, the mixer moves its timeline by %0d lines",
                             $time / 1000000, skip_lines);
                    $fflush;
                    wait (holdover_seen && card.\core.rx_locked  === 1'b0);
                    #(longint'(LINE_PS) * pull_lines);
                    link_connected = 1'b1;
                    returned_ps = $time;
                    $display("tb_xcheck: link returned at %0d us on input line %0d", $time / 1000000, input_line);
                    $fflush;
                    wait (card.\core.rx_locked  === 1'b1);
                    stage = 3;
                    show_first_field("the relock");
                end
            join_any
            disable fork;
        end
        checking = 1'b0;

        // Print the table
        failed_groups = 0;
        $display("tb_xcheck: %-48s %10s %14s  %s", "Outputs", "Unknown", "First (ns)", "Result");
        for (int group = 0; group < GROUPS; group++) begin
            first_text = "-";
            if (first_unknown_ps[group] >= 0) first_text = $sformatf("%0d", first_unknown_ps[group] / 1000);
            $display("tb_xcheck: %-48s %10d %14s  %s", group_name(group), unknown_samples[group], first_text,
                     unknown_samples[group] == 0 ? "pass" : "FAIL");
            if (unknown_samples[group] != 0) failed_groups++;
        end
        $display("tb_xcheck: %-48s %10d %14s  %s", "request_q (internal, every memory clock)", request_unknown, "-",
                 request_unknown == 0 && request_samples != 0 ? "pass" : "FAIL");
        if (request_unknown != 0 || request_samples == 0) failed_groups++;
        if (samples == 0) begin
            $display("tb_xcheck: FAIL, no samples were taken");
            $fatal(1);
        end
        if (failed_groups != 0) begin
            $display("tb_xcheck: FAIL, %0d output groups unknown in %0d samples", failed_groups, samples);
            $fatal(1);
        end
        if (through != "reset") check_traffic();
        $display("tb_xcheck: PASS, %0d output groups known in all %0d samples, %0d us checked", GROUPS, samples,
                 samples / 200);
        $finish;
    end

    // Show that the run did what it set out to do: two locks with a loss and holdover
    // between them, players playing in every stage after the host started them, memory
    // traffic both ways, every packet taken and answered, and no SDRAM violation
    task automatic check_traffic();
        int problems, violations, unwritten, unknown_bits;
        longint reads, writes;
        problems = 0;
        $display("tb_xcheck: %-24s %8s %8s %8s %8s", "Fields in play mode", "player 0", "player 1", "player 2", "player 3");
        for (int s = 0; s < 4; s++)
            $display("tb_xcheck: %-24s %8d %8d %8d %8d", stage_name(s), played[s][0], played[s][1], played[s][2],
                     played[s][3]);
        $display("tb_xcheck: lane underruns %0d, %0d, %0d and %0d", card.\core.player_underruns [15:0],
                 card.\core.player_underruns [31:16], card.\core.player_underruns [47:32],
                 card.\core.player_underruns [63:48]);
        reads = channel_a.reads + channel_b.reads + channel_c.reads;
        writes = channel_a.writes + channel_b.writes + channel_c.writes;
        violations = channel_a.violations() + channel_b.violations() + channel_c.violations();
        unwritten = channel_a.unwritten_reads() + channel_b.unwritten_reads() + channel_c.unwritten_reads();
        unknown_bits = channel_a.unknown_read_bits + channel_b.unknown_read_bits + channel_c.unknown_read_bits;
        $display("tb_xcheck: SDRAM %0d reads and %0d writes on three channels, %0d reads of unwritten words (%0d unknown bits returned as zero), %0d violations",
                 reads, writes, unwritten, unknown_bits, violations);
        $display("tb_xcheck: host %0d memory packet words, %0d cue rounds, %0d answers, %0d lost, %0d words left in the chip, %0d bus errors",
                 memory_packet_words, cue_rounds, answers, lost_answers, bridge.to_card.size(), bridge.errors);
        $display("tb_xcheck: link locked %0d times, lost %0d times, holdover %s, %0d re-phases", locks, losses,
                 holdover_seen ? "seen" : "not seen", rephases);
        if (!genlock_seen || locks < 2 || losses < 1 || !holdover_seen || rephases < 2) begin
            $display("tb_xcheck: FAIL, the link did not lock, go to holdover and lock again");
            problems++;
        end
        if (!host_started || !uploaded || cue_rounds < 4 || lost_answers != 0 || bridge.errors != 0
            || bridge.to_card.size() != 0) begin
            $display("tb_xcheck: FAIL, the host did not load, upload, cue and read as planned");
            problems++;
        end
        for (int s = 0; s < 4; s++)
            for (int p = 0; p < 4; p++)
                if (played[s][p] == 0) begin
                    $display("tb_xcheck: FAIL, player %0d showed no field in play mode %s", p, stage_name(s));
                    problems++;
                end
        if (reads == 0 || writes == 0 || violations != 0) begin
            $display("tb_xcheck: FAIL, the SDRAM saw no reads or writes, or a violation");
            problems++;
        end
        if (problems != 0) $fatal(1);
    endtask

    // Stop a run that hangs, by default after 30 ms of simulated time
    int limit_us = 30000;
    initial begin
        void'($value$plusargs("limit_us=%d", limit_us));
        #(longint'(limit_us) * 1000000);
        $display("tb_xcheck: FAIL, time limit of %0d us reached", limit_us);
        $fatal(1);
    end

endmodule
