// Dual-rate VCXO steered through an RC filter

module vcxo #(
    parameter real PULL_PPM = 50.0,
    parameter real RC_US = 16.0,
    parameter real OFFSET_PPM = 0.0
) (
    input  logic steer,
    input  logic rate_select,
    output logic clock,
    output real  control,
    output real  offset_ppm
);
    timeunit 1ps;
    timeprecision 1ps;

    // Filter the steering bit once a half period and pull linearly, so that
    // control 0 gives -pull_ppm and 1 gives +pull_ppm around the centre. A
    // testbench may move the centre or narrow the pull at time zero.
    real pull_ppm = PULL_PPM;
    real centre_ppm = OFFSET_PPM;
    real edge_time;
    initial begin
        control = 0.5;
        clock = 1'b0;
        edge_time = real'($urandom_range(5000));
        forever begin
            real nominal, half;
            nominal = rate_select ? 74.25e6 / 1.001 : 74.25e6;
            offset_ppm = centre_ppm + pull_ppm * (2.0 * control - 1.0);
            half = 0.5e12 / (nominal * (1.0 + offset_ppm * 1.0e-6));
            control += (real'(steer) - control) * half / (RC_US * 1.0e6);
            edge_time += half;
            #(longint'(edge_time) - longint'($realtime));
            clock = ~clock;
        end
    end

endmodule
