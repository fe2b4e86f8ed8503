// Mix rounding proof

module mix_rounding_proof (
    input  logic [9:0] fill,
    input  logic [9:0] below,
    input  logic [9:0] alpha,
    input  logic [9:0] below_key,
    output logic       same
);

    // Weight the differences as the keyer layer does
    logic signed [10:0] difference;
    logic signed [21:0] weighted;
    logic [9:0]         difference_key;
    logic [19:0]        weighted_key;

    assign difference = $signed({1'b0, fill}) - $signed({1'b0, below});
    assign weighted = difference * $signed({1'b0, alpha});
    assign difference_key = 10'd1023 - below_key;
    assign weighted_key = difference_key * alpha;

    // Round as release 1.0 did, with a separate add of 512
    logic signed [12:0] sum_before;
    logic [9:0]         video_before, key_before;

    assign sum_before = $signed({3'b000, below}) + 13'((weighted + 22'sd512) >>> 10);
    assign video_before = sum_before < 0 ? 10'd0 : sum_before > 13'sd1023 ? 10'd1023 : sum_before[9:0];
    assign key_before = below_key + 10'((weighted_key + 20'd512) >> 10);

    // Round in one chain
    logic [9:0] video_after, key_after;

    keyer_mix_video video (.below(below), .weighted(weighted), .mixed(video_after));
    keyer_mix_key key (.below(below_key), .weighted(weighted_key), .mixed(key_after));

    assign same = video_after == video_before && key_after == key_before;

endmodule
