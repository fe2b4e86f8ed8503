// Keyer layer

module keyer_layer (
    input  logic        clk,
    input  logic        reset,

    input  logic        enable,
    input  logic [9:0]  clip,
    input  logic [15:0] gain,
    input  logic [10:0] opacity,
    input  logic        key_source,
    input  logic [9:0]  key_cb,
    input  logic [9:0]  key_cr,

    input  logic        player_active,
    input  logic        player_valid,
    input  logic [9:0]  player_y,
    input  logic [9:0]  player_c,
    input  logic [9:0]  player_key,

    input  logic        below_active,
    input  logic [9:0]  below_y,
    input  logic [9:0]  below_cb,
    input  logic [9:0]  below_cr,
    input  logic [9:0]  below_key,

    output logic        out_active,
    output logic [9:0]  out_y,
    output logic [9:0]  out_cb,
    output logic [9:0]  out_cr,
    output logic [9:0]  out_key
);

    // The player's samples lead the video below by PLAYER_LEAD clocks
    localparam int PLAYER_LEAD = 9;
    localparam int LATENCY = 3;

    // Interpolate the fill to 4:4:4
    logic       fill_active;
    logic [9:0] fill_y, fill_cb, fill_cr, fill_key;

    chroma_interpolator fill_interpolator (
        .clk        (clk),
        .reset      (reset),
        .in_active  (player_active),
        .in_y       (player_y),
        .in_c       (player_c),
        .in_key     (10'd0),
        .out_active (fill_active),
        .out_y      (fill_y),
        .out_cb     (fill_cb),
        .out_cr     (fill_cr),
        .out_key    (fill_key)
    );

    // Form the chroma key from the co-sited pair
    logic [10:0] distance;

    chroma_distance chroma_key (
        .clk           (clk),
        .reset         (reset),
        .key_cb        (key_cb),
        .key_cr        (key_cr),
        .player_active (player_active),
        .player_valid  (player_valid),
        .player_c      (player_c),
        .distance      (distance)
    );

    // Delay the stored key to meet the distance. The five key registers
    // after the select take the rest of the player's lead, so both sources
    // reach alpha together and the layer keeps the latency of release 1.0.
    localparam int STORED_DELAY = PLAYER_LEAD - 5;
    logic [9:0] stored_delay [STORED_DELAY];

    always_ff @(posedge clk) begin
        stored_delay[0] <= player_key;
        for (int i = 1; i < STORED_DELAY; i++) stored_delay[i] <= stored_delay[i - 1];
    end

    // Select the key source and subtract the clip level
    logic [10:0]        key_selected;
    logic signed [11:0] key_offset;

    assign key_selected = key_source ? distance : {1'b0, stored_delay[STORED_DELAY - 1]};

    always_ff @(posedge clk) key_offset <= $signed({1'b0, key_selected}) - $signed({2'b00, clip});

    // Apply the gain, 256 being unity
    logic signed [27:0] key_gained;

    always_ff @(posedge clk) key_gained <= key_offset * $signed({1'b0, gain});

    // Clip the gained key
    logic [9:0] key_clipped;
    logic signed [19:0] key_shifted;

    assign key_shifted = 20'(key_gained >>> 8);

    always_ff @(posedge clk) begin
        if (key_shifted < 0) key_clipped <= 10'd0;
        else if (key_shifted > 20'sd1023) key_clipped <= 10'd1023;
        else key_clipped <= key_shifted[9:0];
    end

    // Scale by opacity, which saturates at unity
    logic [10:0] opacity_limited;
    logic [20:0] key_scaled;

    assign opacity_limited = (opacity > 11'd1024) ? 11'd1024 : opacity;

    always_ff @(posedge clk) key_scaled <= key_clipped * opacity_limited;

    // Round to alpha, forced to zero when the layer is off
    logic [9:0] alpha_early;

    always_ff @(posedge clk) alpha_early <= enable ? 10'((key_scaled + 21'd512) >> 10) : 10'd0;

    // Form the differences from the video below
    logic [9:0]         alpha;
    logic signed [10:0] difference_y, difference_cb, difference_cr;
    logic [9:0]         difference_key;
    logic [9:0]         below_y_1, below_cb_1, below_cr_1, below_key_1;

    always_ff @(posedge clk) begin
        alpha <= alpha_early;
        difference_y <= $signed({1'b0, fill_y}) - $signed({1'b0, below_y});
        difference_cb <= $signed({1'b0, fill_cb}) - $signed({1'b0, below_cb});
        difference_cr <= $signed({1'b0, fill_cr}) - $signed({1'b0, below_cr});
        difference_key <= 10'd1023 - below_key;
        below_y_1 <= below_y;
        below_cb_1 <= below_cb;
        below_cr_1 <= below_cr;
        below_key_1 <= below_key;
    end

    // Weight the differences by alpha
    logic signed [21:0] weighted_y, weighted_cb, weighted_cr;
    logic [19:0]        weighted_key;
    logic [9:0]         below_y_2, below_cb_2, below_cr_2, below_key_2;

    always_ff @(posedge clk) begin
        weighted_y <= difference_y * $signed({1'b0, alpha});
        weighted_cb <= difference_cb * $signed({1'b0, alpha});
        weighted_cr <= difference_cr * $signed({1'b0, alpha});
        weighted_key <= difference_key * alpha;
        below_y_2 <= below_y_1;
        below_cb_2 <= below_cb_1;
        below_cr_2 <= below_cr_1;
        below_key_2 <= below_key_1;
    end

    // Round, add to the video below and clip
    logic [9:0] mixed_y, mixed_cb, mixed_cr, mixed_key;

    keyer_mix_video mix_y (.below(below_y_2), .weighted(weighted_y), .mixed(mixed_y));
    keyer_mix_video mix_cb (.below(below_cb_2), .weighted(weighted_cb), .mixed(mixed_cb));
    keyer_mix_video mix_cr (.below(below_cr_2), .weighted(weighted_cr), .mixed(mixed_cr));
    keyer_mix_key mix_key (.below(below_key_2), .weighted(weighted_key), .mixed(mixed_key));

    always_ff @(posedge clk) begin
        out_y <= mixed_y;
        out_cb <= mixed_cb;
        out_cr <= mixed_cr;
        out_key <= mixed_key;
    end

    // Carry the active flag of the video below
    logic [LATENCY-1:0] active_delay;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) active_delay <= '0;
        else active_delay <= {active_delay[LATENCY-2:0], below_active};
    end

    assign out_active = active_delay[LATENCY - 1];

    logic unused;
    assign unused = fill_active | (|fill_key);

endmodule
