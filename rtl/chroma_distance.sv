// Chroma key distance

module chroma_distance (
    input  logic        clk,
    input  logic        reset,

    input  logic [9:0]  key_cb,
    input  logic [9:0]  key_cr,

    input  logic        player_active,
    input  logic        player_valid,
    input  logic [9:0]  player_c,

    output logic [10:0] distance
);

    // Track the pair phase, pixel 0 of a line being Cb
    logic odd_in, odd_1;
    logic valid_1, valid_2;
    logic pair_taken;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            odd_in <= 1'b0;
            odd_1 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            pair_taken <= 1'b0;
        end else begin
            odd_in <= player_active && !odd_in;
            odd_1 <= odd_in;
            valid_1 <= player_valid;
            valid_2 <= valid_1;
            if (odd_1) pair_taken <= valid_1 && valid_2;
        end
    end

    // Take the one's complement magnitude of a difference
    function automatic logic [9:0] magnitude(input logic [9:0] sample, input logic [9:0] colour);
        logic [10:0] difference;
        difference = {1'b0, sample} - {1'b0, colour};
        return difference[10] ? ~difference[9:0] : difference[9:0];
    endfunction

    // Share one subtractor between Cb and Cr, which arrive on alternate clocks
    logic [9:0] magnitude_cb, magnitude_cr;

    always_ff @(posedge clk) begin
        magnitude_cr <= magnitude(player_c, odd_in ? key_cr : key_cb);
        if (!odd_1) magnitude_cb <= magnitude_cr;
    end

    // Add half the smaller magnitude to the larger, once a pair
    logic        cb_larger;
    logic [9:0]  larger;
    logic [8:0]  smaller_half;
    logic [10:0] pair_distance;

    assign cb_larger = magnitude_cb > magnitude_cr;
    assign larger = cb_larger ? magnitude_cb : magnitude_cr;
    assign smaller_half = cb_larger ? magnitude_cr[9:1] : magnitude_cb[9:1];

    always_ff @(posedge clk) begin
        if (odd_1) pair_distance <= {1'b0, larger} + {2'b00, smaller_half};
    end

    // Force zero on both pixels of a pair unless both were taken
    always_ff @(posedge clk) distance <= pair_taken ? pair_distance : 11'd0;

endmodule
