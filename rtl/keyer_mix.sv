// Keyer mix rounding

module keyer_mix_video (
    input  logic [9:0]         below,
    input  logic signed [21:0] weighted,
    output logic [9:0]         mixed
);

    // Bring the rounding bit in as the carry below the low bit. The add to the
    // video below then rounds in the same carry chain, which saves a second
    // adder on each output.
    logic signed [13:0] sum;

    assign sum = $signed({3'b000, below, 1'b1}) + $signed({weighted[21], weighted[21:10], weighted[9]});

    // Clip to the video range
    always_comb begin
        if (sum[13]) mixed = 10'd0;
        else if (sum[12:11] != 2'b00) mixed = 10'd1023;
        else mixed = sum[10:1];
    end

    logic unused;
    assign unused = sum[0] | (|weighted[8:0]);

endmodule

module keyer_mix_key (
    input  logic [9:0]  below,
    input  logic [19:0] weighted,
    output logic [9:0]  mixed
);

    // Round in the same chain as the add, as for the video
    logic [10:0] sum;

    assign sum = {below, 1'b1} + {weighted[19:10], weighted[9]};
    assign mixed = sum[10:1];

    logic unused;
    assign unused = sum[0] | (|weighted[8:0]);

endmodule
