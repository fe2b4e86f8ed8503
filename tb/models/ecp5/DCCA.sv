// ECP5 primary clock buffer simulation model

module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);

    // Gate without a latch
    // The cell passes CLKI while CE is high and holds CLKO low while it is
    // low. The model does not wait for a low clock phase to switch, so a
    // careless enable shows up as a short pulse rather than being hidden.
    assign CLKO = CLKI & CE;

endmodule
