// Link chain under test

module link_chain #(
    parameter int PIXEL_LATENCY = 40
) (
    input  logic            clk_sclk,
    input  logic            clk_pixel,
    input  logic            clk_right,
    input  logic            sclk_phase,
    input  logic            reset_pixel,
    input  logic            reset_sclk,
    input  logic            reset_right,
    input  logic            power_on_reset,
    input  logic [4:0][3:0] rx_bits,

    output logic [4:0]      delay_loadn,
    output logic [4:0]      delay_move,
    output logic [4:0]      delay_direction,
    output logic            vcxo_steer,
    output logic            rate_select,
    output logic [15:0]     steering,
    output logic [4:0][3:0] tx_bits,
    output logic [4:0][3:0] right_bits,

    output logic [31:0]     rx_word,
    output logic            rx_word_valid,
    output logic            rx_locked,
    output logic [7:0]      rx_status,
    output logic            crc_error,
    output logic            parity_error,
    output logic            timing_error,
    output logic            training_failed,
    output logic            rate_unsupported,
    output logic            link_qualified,
    output logic            link_rate_valid,
    output logic            phase_locked,
    output logic            holdover,
    output logic [2:0]      track_bit,
    output logic [6:0]      clock_tap,
    output logic [3:0][6:0] data_tap,
    output logic            raster_locked,
    output logic            restart,
    output logic            restart_hold,
    output logic [10:0]     raster_line,
    output logic            raster_rate,
    output logic            right_underflow,
    input  logic            count_clear,
    output logic [5:0][15:0] link_counts
);

    logic clock_present, pull_enable, link_rate, track_valid;
    logic signed [13:0] phase_error;

    link_rx receiver (
        .clk_sclk, .reset_sclk, .sclk_phase, .rx_bits,
        .clk_pixel, .reset_pixel,
        .local_rate(rate_select),
        .phase_locked, .rephase(restart), .count_clear,
        .delay_loadn, .delay_move, .delay_direction,
        .rx_word, .rx_word_valid, .rx_locked,
        .clock_present, .link_qualified, .pull_enable, .link_rate, .link_rate_valid,
        .track_valid, .track_bit, .clock_tap, .phase_error, .data_tap,
        .training_failed, .rate_unsupported, .rx_status, .crc_error, .parity_error, .timing_error, .link_counts
    );

    genlock loop (
        .clk_pixel, .power_on_reset,
        .pull_enable, .phase_error,
        .link_qualified, .link_rate, .link_rate_valid,
        .vcxo_steer, .rate_select, .phase_locked, .holdover, .steering, .clock_phase()
    );

    logic [11:0] position;
    logic [10:0] line;
    logic active, line_start, field, vertical_blank, sav;

    raster timing (
        .clk_pixel, .reset_pixel,
        .rate(rate_select),
        .rx_word, .rx_word_valid, .rx_locked,
        .pixel_latency(8'(PIXEL_LATENCY)),
        .position, .line, .raster_line, .raster_rate,
        .active, .line_start, .field, .vertical_blank, .sav,
        .raster_locked, .restart, .restart_hold
    );

    // Stand in for the pixel path with a pattern and a delay line
    logic [10:0] sample_index;
    logic [9:0]  pattern_y, pattern_c, pattern_key;

    assign sample_index = 11'(position - (raster_rate ? 12'd280 : 12'd720));
    assign pattern_y   = 10'(sample_index + 3 * line);
    assign pattern_c   = 10'(5 * sample_index + line);
    assign pattern_key = 10'(2 * sample_index + 11 * line);

    logic [43:0] stream [PIXEL_LATENCY];

    always_ff @(posedge clk_pixel) begin
        stream[0] <= {pattern_y, pattern_c, pattern_key, active, line_start, field, line};
        for (int i = 1; i < PIXEL_LATENCY; i++) stream[i] <= stream[i - 1];
    end

    logic [43:0] late;
    assign late = stream[PIXEL_LATENCY - 1];

    link_tx #(.FIXED_PHASE(1'b1)) program_tx (
        .clk_pixel, .reset_pixel, .rate(rate_select),
        .y(late[43:34]), .cb(late[33:24]), .cr(late[33:24]), .key(late[23:14]),
        .active(late[13]), .line_start(late[12]), .field(late[11]), .line(late[10:0]),
        .clk_sclk, .reset_sclk, .sclk_phase,
        .tx_bits, .tx_underflow()
    );

    link_tx #(.FIXED_PHASE(1'b0)) clean_tx (
        .clk_pixel, .reset_pixel, .rate(rate_select),
        .y(late[43:34]), .cb(late[33:24]), .cr(late[33:24]), .key(late[23:14]),
        .active(late[13]), .line_start(late[12]), .field(late[11]), .line(late[10:0]),
        .clk_sclk(clk_right), .reset_sclk(reset_right), .sclk_phase(1'b0),
        .tx_bits(right_bits), .tx_underflow(right_underflow)
    );

endmodule
