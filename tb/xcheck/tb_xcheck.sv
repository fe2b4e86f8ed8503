// Four-state run of the card

`timescale 1ps / 1ps

module tb_xcheck;

    parameter int ACTIVE_LINES = 4;

    // Clocks
    logic system_clk = 1'b0, bridge_clk = 1'b0, sample_clk = 1'b0;
    always #20000 system_clk = ~system_clk;
    always #5000 bridge_clk = ~bridge_clk;
    always #2500 sample_clk = ~sample_clk;

    // VCXO steered by the card, so that genlock can pull in. The model filters its input
    // as a real number, so an unknown steering bit is taken as low here and caught below.
    logic vcxo;
    real  vcxo_control, vcxo_ppm;
    wire  vcxo_rate_select, vcxo_steer;

    vcxo #(.PULL_PPM(100.0), .RC_US(16.0), .OFFSET_PPM(12.0)) card_vcxo (
        .steer(vcxo_steer === 1'b1), .rate_select(vcxo_rate_select === 1'b1), .clock(vcxo),
        .control(vcxo_control), .offset_ppm(vcxo_ppm)
    );

    // Mixer link at 59.94 fields with the card's own short fields
    logic       link_rx_clk;
    logic [3:0] link_rx_data;
    int         input_line;

    xcheck_link #(.ACTIVE_LINES(ACTIVE_LINES), .OFFSET_PPM(7.0)) mixer (
        .rate(1'b1), .clock_pair(link_rx_clk), .data_pairs(link_rx_data), .current_line(input_line)
    );

    // Board
    logic reset_n = 1'b0;
    logic bridge_txe_n = 1'b1, bridge_rxf_n = 1'b1;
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
    wire        bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n;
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

    top card (
        .link_rx_clk, .link_rx_data, .program_tx_clk, .program_tx_data,
        .clean1_tx_clk, .clean1_tx_data, .clean2_tx_clk, .clean2_tx_data,
        .vcxo_left(vcxo), .vcxo_right(vcxo), .system_clk, .bridge_clk,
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
    localparam int GROUPS = 17;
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
            default: return "receiver state, locks, raster lines (internal)";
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

    // Release reset, wait for every domain, settle, then check until the first field after
    // link lock has shown its active lines, or for run_ns alone with +through=reset
    localparam int FIELD_TWO_LINE = ACTIVE_LINES + 24;
    localparam int LINE_PS = 29_659_259;

    task automatic next_field_start();
        do @(card.\core.program_tx.line_now );
        while (card.\core.program_tx.line_now  !== 11'd1 && card.\core.program_tx.line_now  !== 11'(FIELD_TWO_LINE));
    endtask

    longint released_ps;
    int failed_groups;
    int total_unknown;
    string first_text;
    string through;
    int progress_us = 500;
    initial begin
        void'($value$plusargs("settle_ns=%d", settle_ns));
        void'($value$plusargs("run_ns=%d", run_ns));
        void'($value$plusargs("progress_us=%d", progress_us));
        through = "field";
        void'($value$plusargs("through=%s", through));
        $display("tb_xcheck: %0d active lines, checking through %s", ACTIVE_LINES,
                 through == "reset" ? "reset" : "link lock, training and the first field");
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
            $display("tb_xcheck: checking outputs until the first output field after link lock has shown its active lines");
            fork
                forever begin
                    #(longint'(progress_us) * 1000000);
                    total_unknown = 0;
                    for (int group = 0; group < GROUPS; group++) total_unknown += unknown_samples[group];
                    $display("tb_xcheck: %0d us, input line %0d, output line %0d, %0d unknown samples so far",
                             $time / 1000000, input_line, card.\core.program_tx.line_now , total_unknown);
                    $fflush;
                end
                begin
                    // Let the raster re-phase onto the input, then take the next field start
                    wait (card.\core.rx_locked  === 1'b1);
                    #(longint'(LINE_PS) * 2);
                    next_field_start();
                    $display("tb_xcheck: first output field starts at line %0d at %0d us",
                             card.\core.program_tx.line_now , $time / 1000000);
                    do @(card.\core.program_tx.line_now );
                    while (card.\core.program_tx.line_now  !== 11'(ACTIVE_LINES + 21)
                           && card.\core.program_tx.line_now  !== 11'(2 * ACTIVE_LINES + 44));
                    $display("tb_xcheck: active lines of the first output field shown at %0d us", $time / 1000000);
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
        if (through != "reset" && !(locked_seen && genlock_seen)) begin
            $display("tb_xcheck: FAIL, the link did not lock");
            $fatal(1);
        end
        if (failed_groups != 0) begin
            $display("tb_xcheck: FAIL, %0d output groups unknown in %0d samples", failed_groups, samples);
            $fatal(1);
        end
        $display("tb_xcheck: PASS, %0d output groups known in all %0d samples, %0d us checked", GROUPS, samples,
                 samples / 200);
        $finish;
    end

    // Stop a run that hangs, by default after 30 ms of simulated time
    int limit_us = 30000;
    initial begin
        void'($value$plusargs("limit_us=%d", limit_us));
        #(longint'(limit_us) * 1000000);
        $display("tb_xcheck: FAIL, time limit of %0d us reached", limit_us);
        $fatal(1);
    end

endmodule
