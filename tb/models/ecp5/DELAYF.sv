// ECP5 input delay simulation model

module DELAYF #(
    parameter string DEL_MODE = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);
    timeunit 1ps;
    timeprecision 1ps;

    // Tap step and insertion delay, the step set by +delay_tap_ps
    int tap_ps = 25;
    int insertion_ps = 0;
    initial void'($value$plusargs("delay_tap_ps=%d", tap_ps));

    // DIRECTION low adds a tap on each rising edge of MOVE, high removes one
    int tap = DEL_VALUE;
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap = DEL_VALUE;
        else if (!DIRECTION && tap < 127)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;
    end

    assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

    // Delay every edge by the current taps
    int delay_ps;
    assign delay_ps = insertion_ps + tap * tap_ps;

`ifdef TBTOP_FAST
    // Pass the input straight through, because the link source of the fast
    // testbench already samples each pair at the delayed time
    assign Z = A;
`else
    // Schedule each edge in its own process. Verilator runs an intra-assignment
    // delay as a wait in the always block, which lost every edge that came
    // within the delay of the one before, so a tap above one bit broke the data.
    // An edge never overtakes one already in the line, so that the output ends
    // at the input's level after LOADN shortens the delay.
    longint last_due = 0;

    always @(A) begin
        automatic logic value = A;
        automatic longint due = longint'($time) + longint'(delay_ps);
        automatic longint wait_ps;
        if (due < last_due) due = last_due;
        last_due = due;
        wait_ps = due - longint'($time);
        fork
            begin
                if (wait_ps > 0) #(wait_ps);
                Z <= value;
            end
        join_none
    end
`endif

endmodule
