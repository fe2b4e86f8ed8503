// Small design for field update images

module field_update_blink (
    input  logic clock,
    output logic led
);

    logic [23:0] count = '0;

    always_ff @(posedge clock)
        count <= count + 24'd1;

    assign led = count[23];

endmodule
