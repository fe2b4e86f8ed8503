// ECP5 PLL stand-in for Icarus

`timescale 1ps / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP = 1'b0,
    output reg CLKOS = 1'b0,
    output reg CLKOS2 = 1'b0,
    output reg CLKOS3 = 1'b0,
    output reg LOCK = 1'b0,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    // Take the feedback divider from the output that closes the loop
    localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                              (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    // VCO periods in one input period, and each output's phase in VCO periods
    localparam real RATIO = (CLKFB_DIV * FEEDBACK_DIV * 1.0) / CLKI_DIV;
    localparam real FEEDBACK_PHASE = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ?
                                         (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE / 8.0 :
                                     (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ?
                                         (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE / 8.0 :
                                     (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ?
                                         (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE / 8.0 :
                                     (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE / 8.0;

    // Measure the input period and lock after steady cycles; +pll_lock_cycles overrides.
    // Every input edge anchors the VCO timebase, so the outputs follow a steered input.
    integer lock_cycles = 200;
    initial if ($value$plusargs("pll_lock_cycles=%d", lock_cycles)) ;
    real last_edge = -1.0, input_period = 0.0, vco = 0.0;
    real anchor_time = 0.0, anchor_position = 0.0;
    real input_edges = 0.0;
    integer steady = 0;

    always @(posedge CLKI) begin
        if (last_edge >= 0.0) begin
            if (input_period > 0.0 && ($realtime - last_edge > 1.01 * input_period
                                       || $realtime - last_edge < 0.99 * input_period))
                steady = 0;
            else
                steady = steady + 1;
            input_period = $realtime - last_edge;
            vco = input_period / RATIO;
        end
        last_edge = $realtime;
        input_edges = input_edges + 1.0;
        anchor_time = $realtime;
        anchor_position = input_edges * RATIO;
        if (!LOCK && steady >= lock_cycles) begin
            LOCK <= 1'b1;
            $display("%m: locked, VCO %0.2f MHz", 1.0e6 / vco);
        end
    end

    // Run each enabled output from the common VCO timebase, shifted by its phase setting
    task automatic run_output(input integer index, input integer divider, input integer cphase,
                              input integer fphase);
        real phase, position, at;
        begin
            phase = (cphase - divider + 1) + fphase / 8.0 - FEEDBACK_PHASE;
            position = $ceil((anchor_position - phase) / divider + 1.0) * divider + phase;
            forever begin
                at = anchor_time + (position - anchor_position) * vco;
                if (at > $realtime) #(at - $realtime);
                case (index)
                    0: CLKOP = !CLKOP;
                    1: CLKOS = !CLKOS;
                    2: CLKOS2 = !CLKOS2;
                    default: CLKOS3 = !CLKOS3;
                endcase
                position = position + divider / 2.0;
            end
        end
    endtask

    initial begin
        wait (LOCK === 1'b1);
        fork
            if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
            if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
            if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
            if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
        join
    end

endmodule
