// Clocks and resets

module clock_reset (
    input  logic       vcxo_left,
    input  logic       vcxo_right,
    input  logic       system_clk,
    input  logic       bridge_clk_pin,
    input  logic       reset_n,
    input  logic [3:0] reset_request,   // {bridge, decode, memory, pixel}, memory domain

    output logic       pixel_clk,
    output logic       left_eclk,
    output logic       left_sclk,
    output logic       right_eclk,
    output logic       right_sclk,
    output logic       memory_clk,
    output logic       sdram_clk,
    output logic       decode_clk,
    output logic       bridge_clk,

    output logic       pixel_reset,
    output logic       left_sclk_reset,
    output logic       right_sclk_reset,
    output logic       memory_reset,
    output logic       decode_reset,
    output logic       bridge_reset,
    output logic       genlock_reset,
    output logic       memory_power_on_reset,

    output logic       left_sclk_phase,
    output logic       left_sclk_aligned,
    output logic       pixel_sclk_aligned,
    output logic [4:0] memory_clock_status
);

    logic left_locked, right_locked, system_locked, bridge_locked;
    logic left_pll_eclk, right_pll_eclk;
    logic left_alignwd;
    logic left_intfb, right_intfb, system_intfb;

    // Left video PLL (ULC), VCO 594 MHz
    // The pixel clock leaves four FPHASE steps (0.84 ns) late. The SCLK passes
    // through ECLKSYNCB and CLKDIVF and reaches its flip-flops later than the
    // pixel clock, and the delay puts the aligner's toggle back in the middle
    // of its decision window.
    (* FREQUENCY_PIN_CLKI = "74.25", FREQUENCY_PIN_CLKOP = "297", FREQUENCY_PIN_CLKOS = "74.25" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(4)
    ) left_pll (
        .CLKI(vcxo_left), .CLKFB(left_intfb), .CLKINTFB(left_intfb),
        .CLKOP(left_pll_eclk), .CLKOS(pixel_clk), .CLKOS2(), .CLKOS3(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(left_locked), .INTLOCK(), .REFCLK()
    );

    // Right video PLL (URC), VCO 594 MHz
    (* FREQUENCY_PIN_CLKI = "74.25", FREQUENCY_PIN_CLKOP = "297" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) right_pll (
        .CLKI(vcxo_right), .CLKFB(right_intfb), .CLKINTFB(right_intfb),
        .CLKOP(right_pll_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(right_locked), .INTLOCK(), .REFCLK()
    );

    // System PLL (LLC), VCO 625 MHz
    // The SDRAM clock (CLKOS) lags the memory clock by 180 degrees, which
    // centres the registered command on the pin clock edge. CLKOS is
    // 2.5 VCO periods (CPHASE 6 against 4, FPHASE 4 eighths) behind CLKOP.
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "89.285714" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(7), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(0)
    ) system_pll (
        .CLKI(system_clk), .CLKFB(system_intfb), .CLKINTFB(system_intfb),
        .CLKOP(memory_clk), .CLKOS(sdram_clk), .CLKOS2(decode_clk), .CLKOS3(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(system_locked), .INTLOCK(), .REFCLK()
    );

    // Bridge PLL (LRC), VCO 600 MHz
    // Feed back through the global net so the bridge clock has no insertion delay
    // against the pin.
    (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
    ) bridge_pll (
        .CLKI(bridge_clk_pin), .CLKFB(bridge_clk), .CLKINTFB(),
        .CLKOP(bridge_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(bridge_locked), .INTLOCK(), .REFCLK()
    );

    // Edge clocks and dividers
    ECLKSYNCB left_eclk_sync (.ECLKI(left_pll_eclk), .STOP(1'b0), .ECLKO(left_eclk));
    CLKDIVF #(.DIV("2.0")) left_divider (
        .CLKI(left_eclk), .RST(~left_locked), .ALIGNWD(left_alignwd), .CDIVX(left_sclk)
    );

    ECLKSYNCB right_eclk_sync (.ECLKI(right_pll_eclk), .STOP(1'b0), .ECLKO(right_eclk));
    CLKDIVF #(.DIV("2.0")) right_divider (
        .CLKI(right_eclk), .RST(~right_locked), .ALIGNWD(1'b0), .CDIVX(right_sclk)
    );

    // Register reset requests, cleared while the memory domain is in reset.
    // The register bus output is undefined until the first memory clock of its
    // reset, and an unknown here would reach every domain's reset.
    logic [3:0] request_q = '0;
    always_ff @(posedge memory_clk) request_q <= memory_reset ? 4'd0 : reset_request;

    // Synchronize domain resets
    logic board_reset;
    assign board_reset = ~reset_n;

    // Drive the pixel reset on a global line
    // The reset reaches 2,288 flip-flops across the top of the die, and on
    // general routing its tree stalled the router on some seeds. Its release
    // is bounded from the routed delays, because the clock tree hides it from
    // the timing analysis.
    logic pixel_reset_local;
    reset_synchronizer pixel_sync (
        .clk(pixel_clk), .async_reset(board_reset | ~left_locked | request_q[0]), .sync_reset(pixel_reset_local)
    );
    DCCA pixel_reset_buffer (.CLKI(pixel_reset_local), .CE(1'b1), .CLKO(pixel_reset));
    reset_synchronizer left_sclk_sync (
        .clk(left_sclk), .async_reset(board_reset | ~left_locked), .sync_reset(left_sclk_reset)
    );
    // Reset the right SCLK domain on a loss of either video PLL's lock
    // The clean word FIFOs are written on the pixel clock, which an unlocked
    // left PLL leaves at no set rate, and only this reset flushes them.
    reset_synchronizer right_sclk_sync (
        .clk(right_sclk), .async_reset(board_reset | ~right_locked | ~left_locked), .sync_reset(right_sclk_reset)
    );
    reset_synchronizer memory_sync (
        .clk(memory_clk), .async_reset(board_reset | ~system_locked | request_q[1]), .sync_reset(memory_reset)
    );
    reset_synchronizer decode_sync (
        .clk(decode_clk), .async_reset(board_reset | ~system_locked | request_q[2]), .sync_reset(decode_reset)
    );
    reset_synchronizer bridge_sync (
        .clk(bridge_clk), .async_reset(board_reset | ~bridge_locked | request_q[3]), .sync_reset(bridge_reset)
    );

    // Hold genlock in reset from configuration until the first lock only
    // The counter has no reset input, so neither the reset pin nor a later
    // loss of lock can move the VCXO steering.
    logic       pixel_locked_meta = 1'b0;
    logic       pixel_locked = 1'b0;
    logic [10:0] power_on_count = '0;
    always_ff @(posedge pixel_clk) begin
        pixel_locked_meta <= left_locked;
        pixel_locked <= pixel_locked_meta;
        if (pixel_locked && !power_on_count[10])
            power_on_count <= power_on_count + 1'b1;
    end
    assign genlock_reset = ~power_on_count[10];

    // Hold the memory-side power-on state the same way after the system PLL
    logic       memory_locked_meta = 1'b0;
    logic       memory_locked = 1'b0;
    logic [10:0] memory_power_on_count = '0;
    always_ff @(posedge memory_clk) begin
        memory_locked_meta <= system_locked;
        memory_locked <= memory_locked_meta;
        if (memory_locked && !memory_power_on_count[10])
            memory_power_on_count <= memory_power_on_count + 1'b1;
    end
    assign memory_power_on_reset = ~memory_power_on_count[10];

    // Align left SCLK to the pixel clock
    sclk_phase_align left_align (
        .pixel_clk(pixel_clk),
        .pixel_reset(pixel_reset),
        .sclk(left_sclk),
        .sclk_reset(left_sclk_reset),
        .alignwd(left_alignwd),
        .sclk_phase(left_sclk_phase),
        .aligned(left_sclk_aligned),
        .pixel_aligned(pixel_sclk_aligned)
    );

    // Report clock status to the register bus
    logic [4:0] status_meta, status_sync;
    always_ff @(posedge memory_clk) begin
        status_meta <= {left_sclk_aligned, bridge_locked, system_locked, right_locked, left_locked};
        status_sync <= status_meta;
    end
    assign memory_clock_status = status_sync;

endmodule


// Reset synchronizer, asserted asynchronously and released on its own clock
module reset_synchronizer #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic async_reset,
    output logic sync_reset
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign sync_reset = chain[STAGES-1];

endmodule


// SCLK phase check and CLKDIVF word alignment
//
// Rule: the left SCLK is aligned when its rising edges fall on the pixel clock
// edges, and sclk_phase is high in the SCLK cycle that ends on the edge in the
// middle of the pixel clock. A pixel clock toggle is sampled on both SCLK
// edges. When aligned, the falling-edge sample a quarter period after the pixel
// edge sees each change first. When the rising-edge sample sees it first, the
// divider is one ECLK off and ALIGNWD is pulsed for one SCLK cycle. The
// decision needs the toggle-to-sampler delay to exceed the skew between the two
// clocks and to stay under a quarter pixel period (3.37 ns) less that skew,
// which the routed report must show.
module sclk_phase_align #(
    parameter int SETTLE_CYCLES = 256,
    parameter int VOTES = 16
) (
    input  logic pixel_clk,
    input  logic pixel_reset,
    input  logic sclk,
    input  logic sclk_reset,
    output logic alignwd,
    output logic sclk_phase,
    output logic aligned,
    output logic pixel_aligned
);

    // Toggle every pixel clock
    logic pixel_toggle;
    always_ff @(posedge pixel_clk) begin
        if (pixel_reset)
            pixel_toggle <= 1'b0;
        else
            pixel_toggle <= ~pixel_toggle;
    end

    // Sample the toggle on both SCLK edges
    (* async_reg = "true" *) logic fall_sample;
    (* async_reg = "true" *) logic rise_sample;
    logic fall_capture, rise_prev;
    always_ff @(negedge sclk) fall_sample <= pixel_toggle;
    always_ff @(posedge sclk) begin
        rise_sample <= pixel_toggle;
        rise_prev <= rise_sample;
        fall_capture <= fall_sample;
    end

    // Classify each change
    // A change seen first on the falling edge means the rising edge just taken
    // was the middle one.
    logic change_seen, rise_first, fall_first;
    assign change_seen = rise_sample != rise_prev;
    assign rise_first  = change_seen && (fall_capture == rise_prev);
    assign fall_first  = change_seen && (fall_capture == rise_sample);

    // Vote and slip
    typedef enum logic [1:0] {SETTLE, MEASURE, SLIP, LOCKED} state_t;
    state_t state;
    localparam int WAIT_BITS = $clog2(SETTLE_CYCLES + 1);
    localparam int VOTE_BITS = $clog2(VOTES + 1);
    localparam logic [WAIT_BITS-1:0] SETTLE_END = WAIT_BITS'(SETTLE_CYCLES);
    localparam logic [VOTE_BITS-1:0] VOTE_END = VOTE_BITS'(VOTES);

    logic [WAIT_BITS-1:0] wait_count;
    logic [VOTE_BITS-1:0] vote_count, fall_votes;

    always_ff @(posedge sclk) begin
        if (sclk_reset) begin
            state <= SETTLE;
            wait_count <= '0;
            vote_count <= '0;
            fall_votes <= '0;
            alignwd <= 1'b0;
            sclk_phase <= 1'b0;
        end else begin
            alignwd <= 1'b0;

            // Mark the middle edge, free-running once locked
            if (state != LOCKED && fall_first)
                sclk_phase <= 1'b1;
            else
                sclk_phase <= ~sclk_phase;

            case (state)
                SETTLE: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == SETTLE_END) begin
                        state <= MEASURE;
                        vote_count <= '0;
                        fall_votes <= '0;
                    end
                end
                MEASURE: begin
                    if (change_seen) begin
                        vote_count <= vote_count + 1'b1;
                        fall_votes <= fall_votes + VOTE_BITS'(fall_first);
                    end
                    if (vote_count == VOTE_END) begin
                        wait_count <= '0;
                        if (fall_votes == VOTE_END)
                            state <= LOCKED;
                        else if (fall_votes == 0)
                            state <= SLIP;
                        else
                            state <= SETTLE;
                    end
                end
                SLIP: begin
                    alignwd <= 1'b1;
                    state <= SETTLE;
                end
                default: begin
                    if (rise_first)
                        state <= SETTLE;
                end
            endcase
        end
    end

    assign aligned = state == LOCKED;

    // Report alignment in the pixel domain
    (* async_reg = "true" *) logic [1:0] pixel_aligned_sync;
    always_ff @(posedge pixel_clk) begin
        if (pixel_reset)
            pixel_aligned_sync <= '0;
        else
            pixel_aligned_sync <= {pixel_aligned_sync[0], aligned};
    end
    assign pixel_aligned = pixel_aligned_sync[1];

endmodule
