// Link and gearbox model check

module tb_link_models;
    timeunit 1ps;
    timeprecision 1ps;

    // Planted faults: 1 skews one source pair by most of a bit, 2 swaps two gearbox
    // bits, 3 samples the fast receiver path one bit late, 4 leaves the jitter out of
    // the fast receiver path
    int plant = 0;
    initial void'($value$plusargs("plant=%d", plant));

    // Clocks from the VCXO through the left PLL, edge clock and divider
    logic vcxo_clock, pll_eclk, pixel_clk, eclk, sclk, locked;
    real  control, ppm;

    vcxo #(.PULL_PPM(50.0), .RC_US(16.0), .OFFSET_PPM(5.0)) oscillator (
        .steer(1'b0), .rate_select(1'b1), .clock(vcxo_clock), .control(control), .offset_ppm(ppm)
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0)
    ) pll (
        .CLKI(vcxo_clock), .CLKFB(1'b0), .CLKOP(pll_eclk), .CLKOS(pixel_clk), .CLKOS2(), .CLKOS3(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB sync (.ECLKI(pll_eclk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(~locked), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Words sent by the gearboxes, one per two SCLK cycles
    logic [31:0] sent [$];
    logic [4:0][3:0] tx_bits;
    logic [4:0] pads;
    logic [31:0] word = 32'h1234_5678;
    logic half = 1'b0;

    always @(posedge sclk) begin
        logic [31:0] next;
        next = half ? word : word * 32'd1103515245 + 32'd12345;
        word <= next;
        half <= ~half;
        for (int p = 0; p < 4; p++) tx_bits[p] <= half ? next[8 * p + 4 +: 4] : next[8 * p +: 4];
        tx_bits[4] <= half ? 4'b0000 : 4'b1111;
        if (!half && locked) sent.push_back(next);
    end

    for (genvar p = 0; p < 5; p++) begin : serializer
        logic [3:0] bits;
        assign bits = (plant == 2 && p == 1) ? {tx_bits[p][3:2], tx_bits[p][0], tx_bits[p][1]} : tx_bits[p];
        ODDRX2F gearbox (.D0(bits[0]), .D1(bits[1]), .D2(bits[2]), .D3(bits[3]),
                      .SCLK(sclk), .ECLK(eclk), .RST(~locked), .Q(pads[p]));
    end

    link_sink #(.LINK(9)) gearbox_sink (.clock_pair(pads[4]), .data_pairs(pads[3:0]), .enable(1'b1));

    // Mixer source straight into a second sink
    int skew [5] = '{120, -210, 330, -60, 0};
    logic source_clock;
    logic [3:0] source_data;
    initial if (plant == 1) skew[2] = 1300;

    logic [4:0] sampled_pairs;
    int         sample_delay [5];

    link_source #(.OFFSET_PPM(-3.0), .DRIFT_PPM(2.0), .DRIFT_PERIOD_US(50.0)) source (
        .rate(1'b1), .connected(1'b1), .skew_ps(skew), .sample_clock(eclk), .sample_next_ps(pll.next_toggle[0]),
        .sample_delay_ps(sample_delay), .clock_pair(source_clock), .data_pairs(source_data),
        .sampled_pairs(sampled_pairs)
    );

    // Put the specified 300 ps of jitter and 250 ps of intersymbol interference on the source
    initial begin
        source.jitter_ps = 300.0;
        source.isi_ps = 250.0;
        void'($value$plusargs("jitter_ps=%f", source.jitter_ps));
        source.sampled_jitter = plant != 4;
    end

    link_sink #(.LINK(8)) source_sink (.clock_pair(source_clock), .data_pairs(source_data), .enable(1'b1));

    // Receive the source twice, through DELAYF and an input gearbox at bit level and
    // from the sampled pairs of the fast testbench, sweeping every tap
    logic [4:0] move = '0, loadn = '1;
    logic [4:0][3:0] bit_words, sampled_words;

    for (genvar p = 0; p < 5; p++) begin : receiver
        logic delayed;
        DELAYF #(.DEL_VALUE(0)) delay (.A(p == 4 ? source_clock : source_data[p]), .LOADN(loadn[p]), .MOVE(move[p]),
                                       .DIRECTION(1'b0), .Z(delayed), .CFLAG());
        initial delay.tap = 12 * p;
        assign sample_delay[p] = delay.delay_ps + (plant == 3 && p == 2 ? 1684 : 0);
        IDDRX2F bit_level (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(~locked), .ALIGNWD(1'b0),
                           .Q0(bit_words[p][0]), .Q1(bit_words[p][1]), .Q2(bit_words[p][2]), .Q3(bit_words[p][3]));
        IDDRX2F sampled (.D(sampled_pairs[p]), .SCLK(sclk), .ECLK(eclk), .RST(~locked), .ALIGNWD(1'b0),
                         .Q0(sampled_words[p][0]), .Q1(sampled_words[p][1]), .Q2(sampled_words[p][2]),
                         .Q3(sampled_words[p][3]));
    end

    // Step each pair's tap every 61 SCLK cycles, from a different start, and wrap
    // after tap 127. Words within two cycles of a step are counted apart, because
    // an edge in flight through the delay line may take either tap there. Taps
    // above one bit (67) hold more than one edge in the delay line at a time.
    int  sclk_count = 0;
    int  since_move = 0;
    int  tap_count [5] = '{0, 12, 24, 36, 48};
    longint receiver_compared = 0, receiver_wrong = 0, receiver_near_move = 0;
    always @(posedge sclk) begin
        sclk_count <= sclk_count + 1;
        since_move <= since_move + 1;
        move <= '0;
        loadn <= '1;
        if (sclk_count % 61 == 60) begin
            since_move <= 0;
            for (int p = 0; p < 5; p++) begin
                tap_count[p] <= tap_count[p] == 127 ? 0 : tap_count[p] + 1;
                if (tap_count[p] == 127) loadn[p] <= 1'b0;
                else move[p] <= 1'b1;
            end
        end
        if (locked && sclk_count > 400) begin
            if (bit_words != sampled_words) begin
                if (since_move < 2) receiver_near_move++;
                else receiver_wrong++;
            end
            receiver_compared++;
        end
    end

    import "DPI-C" function void source_report(output longint compared, output longint wrong);

    // Compare the gearbox sink with the words sent, once aligned on the first one
    longint gearbox_compared = 0, gearbox_wrong = 0;
    bit gearbox_aligned = 1'b0;
    always @(gearbox_sink.words) begin
        if (!gearbox_aligned) begin
            while (sent.size() != 0 && sent[0] != gearbox_sink.last_word) void'(sent.pop_front());
            gearbox_aligned = sent.size() != 0;
        end
        if (gearbox_aligned && sent.size() != 0) begin
            if (sent.pop_front() != gearbox_sink.last_word) gearbox_wrong++;
            gearbox_compared++;
        end
    end

    initial begin
        longint compared, wrong;
        int failed;
        #200_000_000;
        source_report(compared, wrong);
        $display("tb_link_models: source to sink %0d words, %0d wrong", compared, wrong);
        $display("tb_link_models: gearbox to sink %0d words, %0d wrong (%0d decoded, %0d sent)", gearbox_compared, gearbox_wrong, gearbox_sink.words, sent.size());
        $display("tb_link_models: sampled against bit-level receiver %0d words, %0d wrong, %0d differ next to a tap step",
                 receiver_compared, receiver_wrong, receiver_near_move);
        failed = (compared < 2000 || wrong != 0) + (gearbox_compared < 2000 || gearbox_wrong != 0) +
                 (receiver_compared < 20000 || receiver_wrong != 0);
        $display("%0d passed, %0d failed", 3 - failed, failed);
        $finish;
    end

endmodule
