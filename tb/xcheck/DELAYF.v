// ECP5 input delay stand-in for Icarus

`timescale 1ps / 1ps

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output reg Z,
    output CFLAG
);

    // Tap step and insertion delay, the step set by +delay_tap_ps
    integer tap_ps = 25;
    integer insertion_ps = 0;
    initial if ($value$plusargs("delay_tap_ps=%d", tap_ps)) ;

    // DIRECTION low adds a tap on each rising edge of MOVE, high removes one
    integer tap = DEL_VALUE;
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap = DEL_VALUE;
        else if (!DIRECTION && tap < 127)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;
    end

    assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

    // Delay every edge by the current taps with a nonblocking assignment, which Icarus
    // keeps as its own event, so no edge is lost. An edge never overtakes one already in
    // the line, so that the output ends at the input's level after LOADN shortens the delay.
    time last_due = 0, due;
    always @(A) begin
        due = $time + insertion_ps + tap * tap_ps;
        if (due < last_due) due = last_due;
        last_due = due;
        Z <= #(due - $time) A;
    end

endmodule
