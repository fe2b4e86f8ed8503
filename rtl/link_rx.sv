// Link receiver word logic

module link_rx #(
    parameter int ACTIVE_LINES = 540,
    parameter int TAPS_PER_BIT = 67,
    parameter int CLOCK_TAP = 97,
    parameter int QUALIFY_CLOCKS = 148_500,
    parameter int RETRY_CLOCKS = 297_000,
    parameter int PULL_IN_CLOCKS = 371_250,
    parameter int SETTLE_PULL_CLOCKS = 111_375,
    parameter bit DELAY_INCREASE = 1'b0
) (
    input  logic            clk_sclk,
    input  logic            reset_sclk,
    input  logic            sclk_phase,
    input  logic [4:0][3:0] rx_bits,

    input  logic            clk_pixel,
    input  logic            reset_pixel,
    input  logic            local_rate,
    input  logic            phase_locked,
    input  logic            rephase,
    input  logic            count_clear,
    output logic [4:0]      delay_loadn,
    output logic [4:0]      delay_move,
    output logic [4:0]      delay_direction,

    output logic [31:0]     rx_word,
    output logic            rx_word_valid,
    output logic            rx_locked,

    output logic            clock_present,
    output logic            link_qualified,
    output logic            pull_enable,
    output logic            link_rate,
    output logic            link_rate_valid,
    output logic            track_valid,
    output logic [2:0]      track_bit,
    output logic [6:0]      clock_tap,
    output logic signed [13:0] phase_error,
    output logic [3:0][6:0] data_tap,
    output logic            training_failed,
    output logic            rate_unsupported,
    output logic [7:0]      rx_status,
    output logic            crc_error,
    output logic            parity_error,
    output logic            timing_error,
    output logic [5:0][15:0] link_counts
);

    // Raster line layout
    localparam logic [10:0] LAST_LINE   = 11'(2 * ACTIVE_LINES + 45);

    localparam int STEPS = 64;
    localparam int SETTLE_CLOCKS = 6;
    localparam int RUN_PASS = 250;
    localparam int MIN_EYE_STEPS = 4;
    localparam int VERIFY_LINES = 4;
    localparam int VERIFY_LIMIT = 8;
    localparam int LOSS_LINES = 3;
    localparam int FOLLOW_CAP = 3;
    localparam int JUMP_LIMIT = 8;

    // Pair nibbles into bytes on the SCLK side
    logic [4:0][3:0] previous_nibble;
    logic [4:0][7:0] byte_hold;

    // Take the byte on the SCLK edge in the middle of the pixel clock, which
    // leaves half a pixel clock of setup and hold on the fixed-phase transfer.
    // Both sides are reset, because an unknown byte taken as the pixel reset
    // ends reaches the clock-presence count and then the receiver state.
    always_ff @(posedge clk_sclk or posedge reset_sclk) begin
        if (reset_sclk) begin
            previous_nibble <= '0;
            byte_hold <= '0;
        end else begin
            previous_nibble <= rx_bits;
            if (sclk_phase)
                for (int p = 0; p < 5; p++) byte_hold[p] <= {rx_bits[p], previous_nibble[p]};
        end
    end

    // Take the bytes into the pixel domain
    logic [4:0][7:0] sample;
    logic            clock_last_bit;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            sample <= '0;
            clock_last_bit <= 1'b0;
        end else begin
            sample <= byte_hold;
            clock_last_bit <= sample[4][7];
        end
    end

    // Find the clock pair's rising edge
    logic [7:0] rise;
    logic [2:0] rise_position;
    logic [2:0] rise_count;

    always_comb begin
        rise[0] = sample[4][0] && !clock_last_bit;
        for (int i = 1; i < 8; i++) rise[i] = sample[4][i] && !sample[4][i - 1];
        rise_position = '0;
        rise_count = '0;
        for (int i = 7; i >= 0; i--) begin
            if (rise[i]) rise_position = 3'(i);
            rise_count = rise_count + {2'd0, rise[i]};
        end
    end

    logic       edge_single;
    logic [2:0] edge_position;
    logic [2:0] edge_count;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            edge_single <= 1'b0;
            edge_position <= '0;
            edge_count <= '0;
        end else begin
            edge_single <= rise_count == 3'd1;
            edge_position <= rise_position;
            edge_count <= rise_count;
        end
    end

    // Check that the clock pair toggles. Count edges rather than clean words,
    // because an edge that jitters across the word boundary gives words of
    // none and two edges in turn.
    logic [5:0] presence_clocks;
    logic [6:0] presence_good, presence_edges;

    assign presence_edges = presence_good + {4'd0, edge_count};

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            presence_clocks <= '0;
            presence_good <= '0;
            clock_present <= 1'b0;
        end else begin
            presence_clocks <= presence_clocks + 6'd1;
            if (presence_clocks == 6'd63) begin
                clock_present <= presence_edges >= 7'd60 && presence_edges <= 7'd68;
                presence_good <= '0;
            end else begin
                presence_good <= presence_edges;
            end
        end
    end

    typedef enum logic [3:0] {
        LOST, QUALIFY, RATE_WAIT, RATE_HOLD, PULL_IN, SWEEP, PARK, VERIFY, LOCKED, RETRY_WAIT, SETTLE
    } state_t;

    // Measure the clock pair's frequency class against the local pixel clock
    logic [15:0] rate_clocks;
    logic [17:0] rate_edges, rate_total;
    logic        rate_previous, rate_ready;
    logic        class_valid, class_rate, class_foreign;
    logic        class_clear, measure_clear, measure_restart;
    state_t      state;

    assign class_clear   = !clock_present || rate_previous != local_rate;
    assign measure_clear = class_clear || state == LOST || measure_restart;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            rate_clocks <= '0;
            rate_edges <= '0;
            rate_total <= '0;
            rate_ready <= 1'b0;
            rate_previous <= 1'b1;
            class_valid <= 1'b0;
            class_rate <= 1'b1;
            class_foreign <= 1'b0;
        end else begin
            rate_previous <= local_rate;
            rate_clocks <= rate_clocks + 16'd1;
            rate_edges <= rate_edges + {15'd0, edge_count};
            rate_ready <= 1'b0;

            // Take the same class within 500 ppm and the other class 1,000 ppm away
            if (rate_ready) begin
                class_valid <= 1'b1;
                class_foreign <= 1'b0;
                if (rate_total >= 18'd65504 && rate_total <= 18'd65568)
                    class_rate <= local_rate;
                else if (rate_total > 18'd65568 && rate_total < 18'd65696 && local_rate)
                    class_rate <= 1'b0;
                else if (rate_total < 18'd65504 && rate_total > 18'd65376 && !local_rate)
                    class_rate <= 1'b1;
                else
                    class_foreign <= 1'b1;
            end

            if (rate_clocks == 16'hFFFF) begin
                rate_edges <= '0;
                rate_total <= rate_edges + {15'd0, edge_count};
                rate_ready <= 1'b1;
            end

            // Restart the window last, so that a result from before the restart is dropped
            if (class_clear) begin
                rate_clocks <= '0;
                rate_edges <= '0;
                rate_ready <= 1'b0;
                class_valid <= 1'b0;
                class_foreign <= 1'b0;
            end
        end
    end

    // Frame the link word at the clock edge without genlock, and look for a
    // line header at the edge's bit and one bit either side on every data
    // pair. Pairs 0 to 2 of the EAV and pair 2 of the line number word are
    // zero, and each of these pairs may match at its own bit.
    logic [3:0][7:0] sample_previous;
    logic [3:0]      sample_oldest_bit;
    logic [2:0][9:0] frame_zero, zero_match;
    logic [9:0]      frame_eav, frame_line, frame_low, frame_high;
    logic [2:0]      eav_offset;
    logic [2:0]      pair_zero;
    logic            eav_edge, zeros_first, zeros_found;
    logic [3:0]      zeros_history;
    logic            eav_found;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 10; k++) begin
                logic [16:0] window;
                logic [7:0]  bits;
                window = {sample[p], sample_previous[p], sample_oldest_bit[p]};
                bits = window[k +: 8];
                if (p < 3) begin
                    frame_zero[p][k] = bits == 8'd0;
                end else begin
                    frame_eav[k]  = bits[1:0] == 2'd0 && bits[5:4] == 2'd0 && bits[6] && bits[7] == (bits[2] ^ bits[3]);
                    frame_line[k] = bits[4:0] == 5'd0 && bits[5] && bits[6];
                    frame_low[k]  = bits == 8'h0F;
                    frame_high[k] = bits == 8'hF0;
                end
            end
        end
    end

    // Follow pair 3 through the EAV, the line number word and training words
    // 5 and 6 (0x0F, 0xF0) at one fixed bit of the local word. Active words can
    // pass the first two read one or two bits off, with their bit 30 (always 0)
    // falling where the EAV has its parity bit, but the training bytes hold a
    // one at every place where that bit can fall.
    logic [5:0][9:0] header;
    logic [9:0]      header_match;
    logic            header_found;

    always_ff @(posedge clk_pixel) begin
        for (int p = 0; p < 4; p++) begin
            sample_previous[p] <= sample[p];
            sample_oldest_bit[p] <= sample_previous[p][7];
        end
        zero_match <= frame_zero;
        eav_offset <= edge_position;

        header[0] <= frame_eav;
        header[1] <= header[0] & frame_line;
        header[4:2] <= header[3:1];
        header[5] <= header[4] & frame_low;
        header_match <= header[5] & frame_high;
    end

    always_comb begin
        for (int p = 0; p < 3; p++) pair_zero[p] = |zero_match[p][{1'b0, eav_offset} +: 3];
        header_found = |header_match[{1'b0, eav_offset} +: 3];
    end

    // Hold the zero pairs' result until pair 3 reaches word 6
    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            eav_edge <= 1'b0;
            zeros_first <= 1'b0;
            zeros_found <= 1'b0;
            zeros_history <= '0;
            eav_found <= 1'b0;
        end else begin
            eav_edge <= edge_single;
            zeros_first <= eav_edge && &pair_zero;
            zeros_found <= zeros_first && eav_edge && pair_zero[2];
            zeros_history <= {zeros_history[2:0], zeros_found};
            eav_found <= zeros_history[3] && header_found;
        end
    end

    // Measure the line length between EAVs in local clocks
    localparam logic [1:0] LENGTH_IGNORED = 2'd0, LENGTH_2200 = 2'd1, LENGTH_2640 = 2'd2, LENGTH_OTHER = 2'd3;

    logic [11:0] eav_distance;
    logic [1:0]  distance_class, length_candidate, length_class;
    logic [1:0]  length_agree;
    logic        eav_started, length_valid;

    // Classify a clock ahead. The distance restarts at 2, so the class taken
    // at the next EAV is that of the exact distance.
    always_ff @(posedge clk_pixel) begin
        if (eav_distance >= 12'd2194 && eav_distance <= 12'd2206)      distance_class <= LENGTH_2200;
        else if (eav_distance >= 12'd2634 && eav_distance <= 12'd2646) distance_class <= LENGTH_2640;
        else if (eav_distance >= 12'd1024 && eav_distance <= 12'd2999) distance_class <= LENGTH_OTHER;
        else                                                            distance_class <= LENGTH_IGNORED;
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            eav_distance <= '0;
            eav_started <= 1'b0;
            length_candidate <= LENGTH_IGNORED;
            length_agree <= '0;
            length_class <= LENGTH_IGNORED;
            length_valid <= 1'b0;
        end else if (measure_clear) begin
            eav_distance <= '0;
            eav_started <= 1'b0;
            length_candidate <= LENGTH_IGNORED;
            length_agree <= '0;
            length_valid <= 1'b0;
        end else begin
            if (eav_distance != 12'hFFF) eav_distance <= eav_distance + 12'd1;

            // Decide after four distances in a row of one class
            if (eav_found) begin
                eav_distance <= 12'd2;
                eav_started <= 1'b1;
                if (eav_started && distance_class != LENGTH_IGNORED && !length_valid) begin
                    if (distance_class != length_candidate) begin
                        length_candidate <= distance_class;
                        length_agree <= '0;
                    end else if (length_agree == 2'd2) begin
                        length_class <= length_candidate;
                        length_valid <= 1'b1;
                    end else begin
                        length_agree <= length_agree + 2'd1;
                    end
                end
            end
        end
    end

    // Pair the class with the length
    logic rate_known, rate_supported, rate_decided;

    // Decide nothing in the clock in which the rate select changes, because
    // the class is still that of the old select then
    assign rate_known     = class_valid && length_valid && !class_clear;
    assign rate_supported = !class_foreign && (class_rate ? length_class == LENGTH_2200 : length_class == LENGTH_2640);

    // Step a delay line per pair
    logic [4:0]      delay_load;
    logic [4:0][6:0] delay_target;
    logic [3:0]      data_load;
    logic [3:0][6:0] data_target;
    logic [6:0]      clock_target;

    assign delay_load   = {1'b0, data_load};
    assign delay_target = {clock_target, data_target};
    logic [4:0][6:0] delay_tap;
    logic [4:0]      delay_settled;

    for (genvar p = 0; p < 5; p++) begin : g_delay
        link_rx_delay #(.DELAY_INCREASE(DELAY_INCREASE)) delay (
            .clk(clk_pixel),
            .reset(reset_pixel),
            .load(delay_load[p]),
            .target(delay_target[p]),
            .tap(delay_tap[p]),
            .settled(delay_settled[p]),
            .loadn(delay_loadn[p]),
            .move(delay_move[p]),
            .direction(delay_direction[p])
        );
    end

    assign clock_tap = clock_target;
    assign data_tap  = delay_tap[3:0];

    // Track the clock pair's edge with its delay. Park it at tap 0 with the
    // data pairs while the rate is measured, so that the clock edge frames the
    // data pairs to within their skew.
    logic [3:0] track_wait;
    logic       track_decide;
    logic       measuring, measuring_before;

    assign measuring = state == LOST || state == QUALIFY || state == RATE_WAIT || state == RATE_HOLD;

    assign track_decide = delay_settled[4] && track_wait == 4'(SETTLE_CLOCKS) && edge_single && clock_present;

    logic       track_valid_next;
    logic [2:0] track_bit_next;
    logic [6:0] clock_target_next;

    always_comb begin
        track_valid_next = track_valid;
        track_bit_next = track_bit;
        clock_target_next = clock_target;
        if (measuring) begin
            track_valid_next = 1'b0;
            clock_target_next = '0;
        end else if (!clock_present) begin
            track_valid_next = 1'b0;
        end else if (track_decide) begin
            track_valid_next = 1'b1;
            if (!track_valid) begin
                track_bit_next = edge_position;
            end else if (edge_position == track_bit) begin
                // Delay an early edge more, or hop one bit earlier at the
                // end of the range
                if (clock_target == 7'd127) begin
                    track_bit_next = track_bit - 3'd1;
                    clock_target_next = 7'(127 - TAPS_PER_BIT);
                end else begin
                    clock_target_next = clock_target + 7'd1;
                end
            end else if (edge_position == track_bit + 3'd1) begin
                if (clock_target == 7'd0) begin
                    track_bit_next = track_bit + 3'd1;
                    clock_target_next = 7'(TAPS_PER_BIT);
                end else begin
                    clock_target_next = clock_target - 7'd1;
                end
            end else begin
                track_bit_next = edge_position;
            end

            // Prefer bit 0 where the range allows, with margin so that the
            // hops at the ends of the range do not undo it
            if (track_valid && edge_position == track_bit && track_bit == 3'd7 &&
                    clock_target <= 7'(127 - TAPS_PER_BIT - 8)) begin
                track_bit_next = 3'd0;
                clock_target_next = clock_target + 7'(TAPS_PER_BIT);
            end else if (track_valid && edge_position == track_bit + 3'd1 && track_bit == 3'd1 &&
                    clock_target >= 7'(TAPS_PER_BIT + 8)) begin
                track_bit_next = 3'd0;
                clock_target_next = clock_target - 7'(TAPS_PER_BIT);
            end
        end
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            track_wait <= '0;
            track_valid <= 1'b0;
            track_bit <= '0;
            clock_target <= 7'(CLOCK_TAP);
        end else begin
            if (!delay_settled[4] || track_decide) track_wait <= '0;
            else if (track_wait != 4'(SETTLE_CLOCKS)) track_wait <= track_wait + 4'd1;

            track_valid <= track_valid_next;
            track_bit <= track_bit_next;
            clock_target <= clock_target_next;
        end
    end

    // Unwrap the tracked bit across word boundaries in the clock in which the
    // tracker moves, so that the bit and the tap never disagree across a hop.
    // The count saturates 16 bits either way and starts again at every
    // pull-in from the tracked bit, taken as -4 to 3.
    logic signed [5:0] edge_bits;
    logic signed [2:0] bit_step;
    logic signed [6:0] bit_sum;

    assign bit_step = $signed(track_bit_next - track_bit);
    assign bit_sum  = 7'(edge_bits) + 7'(bit_step);

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel)                      edge_bits <= '0;
        else if (!pull_enable)                edge_bits <= 6'($signed(track_bit_next));
        else if (bit_sum > 7'sd16)            edge_bits <= 6'sd16;
        else if (bit_sum < -7'sd16)           edge_bits <= -6'sd16;
        else                                  edge_bits <= 6'(bit_sum);
    end

    // Form the phase error in taps, positive when the edge is late
    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) phase_error <= '0;
        else             phase_error <= 14'(edge_bits * TAPS_PER_BIT) - 14'({1'b0, clock_target}) + 14'(CLOCK_TAP);
    end

    // Assemble the word and classify it a clock later
    logic [31:0] word, checked;
    logic        is_eav, is_sav, is_line, is_check, parity_ok, is_training;
    logic [1:0]  training_index;

    always_ff @(posedge clk_pixel) begin
        word <= {sample[3], sample[2], sample[1], sample[0]};
        checked <= word;
        parity_ok <= ^word;
        is_eav <= ^word && word[30] && word[29:28] == 2'd0 && !word[25];
        is_sav <= ^word && word[30] && word[29:28] == 2'd0 && word[25];
        is_line <= ^word && word[30] && word[29:28] == 2'd2;
        is_check <= ^word && word[30] && word[29:28] == 2'd3;
        case (training_index)
            2'd0:    is_training <= word == 32'h5555_5555;
            2'd1:    is_training <= word == 32'h3333_3333;
            2'd2:    is_training <= word == 32'h0F0F_0F0F;
            default: is_training <= word == 32'hF0F0_F0F0;
        endcase
    end

    // Follow the training sequence on every data pair
    logic [3:0]      sequence_good;
    logic [3:0][7:0] previous_byte;
    logic [3:0][7:0] run_length;
    logic [3:0]      run_passed;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            case ({previous_byte[p], word[8 * p +: 8]})
                16'h5533, 16'h330F, 16'h0FF0, 16'hF055: sequence_good[p] = 1'b1;
                default:                                sequence_good[p] = 1'b0;
            endcase
        end
    end

    // Track the line position in the input
    logic [11:0] line_length, sav_position, last_but_one;
    logic [11:0] in_position;
    logic        in_synced, searching;
    logic        at_zero, at_one, at_two, at_last, in_training, in_filler, in_active;
    logic [11:0] sav_before, average_start;
    logic        resync, start_of_line;
    logic        flywheel, resync_request, settle_synced;

    assign line_length = local_rate ? 12'd2200 : 12'd2640;

    // Resynchronize on any EAV until the link is locked, then flywheel. The
    // position decodes are registered, so that no path runs from the word
    // through the counter. While the pull-in settles, take the line from the
    // header search instead, which reports a header at input word 7 and
    // tolerates a bit of skew on every pair.
    logic header_sync;

    assign resync = is_eav && searching && !(in_synced && at_zero);
    assign header_sync = eav_found && state == SETTLE && !settle_synced && &delay_settled[3:0];
    assign start_of_line = resync || at_zero;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            sav_position <= 12'd279;
            last_but_one <= 12'd2198;
            searching <= 1'b1;
            in_position <= '0;
            in_synced <= 1'b0;
            at_zero <= 1'b0;
            at_one <= 1'b0;
            at_two <= 1'b0;
            at_last <= 1'b0;
            in_training <= 1'b0;
            in_filler <= 1'b0;
            in_active <= 1'b0;
            training_index <= '0;
            sav_before <= 12'd278;
            average_start <= 12'd406;
        end else begin
            sav_position <= line_length - 12'd1921;
            sav_before <= line_length - 12'd1922;
            average_start <= line_length - 12'd1794;
            last_but_one <= line_length - 12'd2;
            searching <= state != LOCKED && state != SETTLE && !flywheel;
            at_one <= start_of_line;
            at_two <= at_one && !resync;
            training_index <= at_one ? 2'd0 : training_index + 2'd1;

            if (state == LOST || state == QUALIFY || resync_request) in_synced <= 1'b0;
            else if (resync || header_sync)        in_synced <= 1'b1;

            if (resync || header_sync) begin
                in_position <= header_sync ? 12'd8 : 12'd1;
                at_zero <= 1'b0;
                at_last <= 1'b0;
                in_training <= 1'b0;
                in_filler <= 1'b0;
                in_active <= 1'b0;
            end else begin
                in_position <= at_last ? 12'd0 : in_position + 12'd1;
                at_zero <= at_last;
                at_last <= in_position == last_but_one;
                if (at_two)                         in_training <= 1'b1;
                else if (in_position == 12'd258)    in_training <= 1'b0;
                if (in_position == 12'd258)         in_filler <= 1'b1;
                else if (in_position == sav_before) in_filler <= 1'b0;
                if (in_position == sav_position)    in_active <= 1'b1;
                else if (at_last)                   in_active <= 1'b0;
            end
        end
    end

    // Check the timing words, the training and the line check
    logic [15:0] crc_running, crc_previous, crc_next;
    logic        crc_complete;
    logic        eav_ok, line_ok, sav_ok, training_ok, check_ok;
    logic [10:0] line_number, line_expected;
    logic        line_known;
    logic        line_done, line_good, line_sound;

    assign line_done = in_synced && at_last;
    assign line_good = eav_ok && line_ok && sav_ok;
    assign line_sound = line_good && check_ok;
    assign line_expected = line_number == LAST_LINE ? 11'd1 : line_number + 11'd1;

    // Register the payload ahead of the line check, which then runs a clock late
    logic [29:0] crc_payload;
    logic        crc_first, crc_enable;

    always_ff @(posedge clk_pixel) begin
        crc_payload <= checked[29:0];
        crc_first <= in_active && !crc_enable;
        crc_enable <= in_active && !resync;
    end

    always_comb begin
        crc_next = crc_first ? 16'hFFFF : crc_running;
        for (int i = 0; i < 30; i++)
            crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ crc_payload[i]) ? 16'h1021 : 16'h0000);
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            crc_running <= 16'hFFFF;
            crc_previous <= 16'hFFFF;
            crc_complete <= 1'b0;
            eav_ok <= 1'b0;
            line_ok <= 1'b0;
            sav_ok <= 1'b0;
            training_ok <= 1'b0;
            check_ok <= 1'b0;
            line_number <= 11'd1;
            line_known <= 1'b0;
            crc_error <= 1'b0;
            parity_error <= 1'b0;
            timing_error <= 1'b0;
        end else begin
            crc_error <= 1'b0;
            parity_error <= 1'b0;
            timing_error <= 1'b0;

            if (at_one) begin
                line_ok <= is_line && (!line_known || checked[10:0] == line_expected);
                line_number <= checked[10:0];
                line_known <= is_line && in_synced;
                crc_previous <= crc_running;
            end
            if (at_two) begin
                check_ok <= is_check && (!crc_complete || checked[15:0] == crc_previous);
                crc_error <= state == LOCKED && crc_complete && !(is_check && checked[15:0] == crc_previous);
            end
            if (in_training && !is_training) training_ok <= 1'b0;
            if (in_position == sav_position) sav_ok <= is_sav;

            if (crc_enable) crc_running <= crc_next;
            if (at_last) crc_complete <= in_synced;
            if (!in_synced) crc_complete <= 1'b0;

            // Skip the filler, where the data delays may move
            if (state == LOCKED && !in_training && !in_filler && !parity_ok) parity_error <= 1'b1;
            if (state == LOCKED && line_done && !line_good) timing_error <= 1'b1;

            // Start the line last, so that its resets win
            if (start_of_line) begin
                eav_ok <= is_eav;
                line_ok <= 1'b0;
                sav_ok <= 1'b0;
                training_ok <= 1'b1;
                check_ok <= 1'b1;
            end
        end
    end

    // Average the phase error over the 2,048 clocks that end three clocks
    // before the follow point at input word 256, one sample a clock
    logic signed [24:0] error_sum;
    logic signed [13:0] error_average, average_next;
    logic [10:0]        average_count;
    logic               averaging, average_done, average_ready, follow_point, error_jump;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            error_sum <= '0;
            error_average <= '0;
            average_count <= '0;
            averaging <= 1'b0;
            average_done <= 1'b0;
            average_ready <= 1'b0;
            error_jump <= 1'b0;
        end else begin
            average_done <= 1'b0;
            average_ready <= average_done;

            if (!in_synced) begin
                averaging <= 1'b0;
            end else if (in_position == average_start && !averaging) begin
                averaging <= 1'b1;
                average_count <= 11'd1;
                error_sum <= 25'(phase_error);
            end else if (averaging) begin
                average_count <= average_count + 11'd1;
                error_sum <= error_sum + 25'(phase_error);
                if (average_count == 11'd2047) begin
                    averaging <= 1'b0;
                    average_done <= 1'b1;
                end
            end

            // Compare each average with the one of the line before
            if (average_done) begin
                error_average <= average_next;
                error_jump <= 15'(average_next) - 15'(error_average) > 15'(JUMP_LIMIT) ||
                              15'(error_average) - 15'(average_next) > 15'(JUMP_LIMIT);
            end
        end
    end

    // Round to the nearest tap, halves up
    assign average_next = 14'((error_sum + 25'sd1024) >>> 11);

    // Sweep the data delays over the training relative to the error, and
    // park in the eyes
    logic [5:0]       step, step_now;
    logic [3:0][63:0] step_passed;
    logic [63:0]      step_unmeasured;
    logic             sweep_reached, sweep_skipped;
    logic [6:0]       park_index;
    logic [3:0][5:0]  run_start, best_start;
    logic [3:0][6:0]  run_steps, best_steps;
    logic [3:0][6:0]  parked_tap;
    logic [3:0]       eye_found, eye_centred;

    localparam logic [1:0] PARK_SCAN = 2'd0, PARK_CLOSE = 2'd1, PARK_SET = 2'd2, PARK_WAIT = 2'd3;

    logic [1:0] park_phase;
    logic       park_half;
    logic [3:0] run_longer;

    // Check each parked tap against the usable skew. A pair in step with the
    // clock pair is centred half a bit below CLOCK_TAP, and a pair more than
    // half a bit from there cannot be told from a slipped serializer.
    always_ff @(posedge clk_pixel) begin
        for (int p = 0; p < 4; p++)
            eye_centred[p] <= parked_tap[p] >= 7'(CLOCK_TAP - TAPS_PER_BIT) && parked_tap[p] <= 7'(CLOCK_TAP);
    end

    // Form each pair's target a clock ahead of the follow point: the sweep's
    // relative tap, or the parked tap, less the average error. Hold a target
    // outside the delay line at its end, and cap a move from verification on.
    logic [3:0]         target_outside;
    logic               following;

    assign following = state == VERIFY || state == LOCKED;
    logic [3:0][6:0]    target_next;

    assign step_now = sweep_reached || sweep_skipped ? step + 6'd1 : step;

    always_ff @(posedge clk_pixel) begin
        for (int p = 0; p < 4; p++) begin
            logic signed [14:0] desired, change;
            desired = (state == SWEEP || state == SETTLE ? 15'({step_now, 1'b0}) : 15'(parked_tap[p])) - 15'(error_average);
            target_outside[p] <= desired < 0 || desired > 15'sd127;
            if (desired < 0)                desired = '0;
            else if (desired > 15'sd127)    desired = 15'sd127;
            change = desired - 15'(data_target[p]);
            if (following && change > 15'(FOLLOW_CAP))       target_next[p] <= data_target[p] + 7'(FOLLOW_CAP);
            else if (following && change < -15'(FOLLOW_CAP)) target_next[p] <= data_target[p] - 7'(FOLLOW_CAP);
            else                                             target_next[p] <= 7'(desired);
        end
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) follow_point <= 1'b0;
        else             follow_point <= average_ready && in_synced;
    end

    // Count training transitions in a run
    always_ff @(posedge clk_pixel) begin
        for (int p = 0; p < 4; p++) begin
            previous_byte[p] <= word[8 * p +: 8];
            if (!sequence_good[p])           run_length[p] <= '0;
            else if (run_length[p] != 8'hFF) run_length[p] <= run_length[p] + 8'd1;
        end
    end

    // Step the training state machine
    logic [17:0] qualify_count;
    logic [18:0] retry_count, rate_timer;
    logic        pull_entry;
    logic        qualify_done, retry_due, rate_timer_done;
    logic        follow_fault;
    logic [3:0]  eye_bounded;

    // Count down and register the ends, to keep the compares off the state paths
    always_ff @(posedge clk_pixel) begin
        qualify_done <= qualify_count == 18'd1;
        retry_due <= retry_count == 19'd1 || retry_count == '0;
    end

    // Hold the line position from the settling time to the end of parking
    logic [6:0] centre_target;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) flywheel <= 1'b0;
        else             flywheel <= (state == SETTLE && settle_synced) || state == SWEEP || state == PARK;
    end

    // Place the pairs at the in-step centre less the error for the settling time
    always_ff @(posedge clk_pixel) begin
        logic signed [14:0] centre;
        centre = 15'(CLOCK_TAP - TAPS_PER_BIT / 2) - 15'(phase_error);
        if (centre < 0)               centre_target <= '0;
        else if (centre > 15'sd127)   centre_target <= 7'd127;
        else                          centre_target <= 7'(centre);
    end

    // Declare a follower fault for a target outside the delay line or an
    // average that jumped from the line before
    assign follow_fault = |target_outside || error_jump;

    // Find whether a step beside each pair's longest run was left unmeasured
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [6:0] after;
            after = 7'(best_start[p]) + best_steps[p];
            eye_bounded[p] = !(best_start[p] != '0 && step_unmeasured[best_start[p] - 6'd1]) &&
                             !(after < 7'(STEPS) && step_unmeasured[after[5:0]]);
        end
    end
    logic [3:0]  verify_lines;
    logic [3:0]  good_lines;
    logic [1:0]  bad_lines;
    logic        rate_mismatch;
    logic        verify_pass;
    logic        attempt_failed;

    assign verify_pass = line_good && training_ok && check_ok;

    assign rate_mismatch = class_valid && !class_foreign && class_rate != local_rate;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            state <= LOST;
            qualify_count <= '0;
            retry_count <= '0;
            rate_timer <= '0;
            rate_timer_done <= 1'b0;
            measure_restart <= 1'b0;
            rate_decided <= 1'b0;
            link_rate <= 1'b1;
            rate_unsupported <= 1'b0;
            measuring_before <= 1'b0;
            step <= '0;
            step_passed <= '0;
            step_unmeasured <= '0;
            sweep_reached <= 1'b0;
            sweep_skipped <= 1'b0;
            parked_tap <= '0;
            run_passed <= '0;
            park_index <= '0;
            park_phase <= PARK_SCAN;
            park_half <= 1'b0;
            run_longer <= '0;
            run_start <= '0;
            run_steps <= '0;
            best_start <= '0;
            best_steps <= '0;
            eye_found <= '0;
            verify_lines <= '0;
            good_lines <= '0;
            bad_lines <= '0;
            training_failed <= 1'b0;
            attempt_failed <= 1'b0;
            pull_entry <= 1'b0;
            resync_request <= 1'b0;
            settle_synced <= 1'b0;
            data_load <= '0;
            for (int p = 0; p < 4; p++) data_target[p] <= 7'd64;
        end else begin
            data_load <= '0;
            attempt_failed <= 1'b0;
            resync_request <= 1'b0;

            // Look for a passing run in the burst after each follow point
            for (int p = 0; p < 4; p++)
                if (follow_point)                        run_passed[p] <= 1'b0;
                else if (run_length[p] >= 8'(RUN_PASS))  run_passed[p] <= 1'b1;
            pull_entry <= 1'b0;
            measure_restart <= 1'b0;
            if (retry_count != '0) retry_count <= retry_count - 19'd1;
            if (rate_timer != '0) rate_timer <= rate_timer - 19'd1;
            rate_timer_done <= rate_timer == 19'd1;

            if (!clock_present) begin
                state <= LOST;
                rate_unsupported <= 1'b0;
            end else begin
                case (state)
                    LOST: begin
                        qualify_count <= 18'(QUALIFY_CLOCKS);
                        state <= QUALIFY;
                    end

                    QUALIFY: begin
                        qualify_count <= qualify_count - 18'd1;
                        if (qualify_done) begin
                            state <= RATE_WAIT;
                            rate_timer <= 19'(RETRY_CLOCKS);
                            rate_timer_done <= 1'b0;
                        end
                    end

                    // Decide the rate, or hold an unsupported one until the retry
                    RATE_WAIT: begin
                        if (rate_known && !rate_supported) begin
                            state <= RATE_HOLD;
                            rate_unsupported <= 1'b1;
                            rate_timer <= 19'(RETRY_CLOCKS);
                            rate_timer_done <= 1'b0;
                        end else if (rate_known) begin
                            rate_decided <= 1'b1;
                            link_rate <= class_rate;
                            rate_unsupported <= 1'b0;
                            if (class_rate == local_rate) begin
                                state <= PULL_IN;
                                retry_count <= 19'(PULL_IN_CLOCKS);
                                pull_entry <= 1'b1;
                            end
                        end else if (rate_timer_done) begin
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                            measure_restart <= 1'b1;
                            rate_timer <= 19'(RETRY_CLOCKS);
                        end
                    end

                    RATE_HOLD: begin
                        if (rate_timer_done) begin
                            state <= RATE_WAIT;
                            measure_restart <= 1'b1;
                            rate_timer <= 19'(RETRY_CLOCKS);
                        end
                    end

                    // Give up a pull-in after 5 ms,
                    // since a link beyond the VCXO pull never locks
                    PULL_IN: begin
                        if (rate_mismatch) begin
                            state <= RATE_WAIT;
                            measure_restart <= 1'b1;
                            rate_timer <= 19'(RETRY_CLOCKS);
                            rate_timer_done <= 1'b0;
                        end else if (phase_locked) begin
                            state <= SETTLE;
                            retry_count <= 19'(SETTLE_PULL_CLOCKS);
                            pull_entry <= 1'b1;
                            resync_request <= 1'b1;
                            settle_synced <= 1'b0;
                            step <= '0;
                            sweep_reached <= 1'b0;
                            sweep_skipped <= 1'b0;
                            for (int p = 0; p < 4; p++) data_target[p] <= centre_target;
                        end else if (retry_due && !pull_entry) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end
                    end

                    // Let the pull-in transient die away before the sweep.
                    // Meanwhile find the line with every pair near the in-step
                    // centre, then flywheel and walk the pairs to the first
                    // step, because words read off the eye can imitate an EAV.
                    SETTLE: begin
                        if (header_sync) settle_synced <= 1'b1;
                        if (follow_point && settle_synced)
                            for (int p = 0; p < 4; p++) data_target[p] <= target_next[p];
                        if (!phase_locked) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end else if (retry_due && !pull_entry && !settle_synced) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end else if (retry_due && !pull_entry) begin
                            state <= SWEEP;
                            retry_count <= 19'(RETRY_CLOCKS);
                            pull_entry <= 1'b1;
                            step <= '0;
                            step_unmeasured <= '0;
                            sweep_reached <= 1'b0;
                            sweep_skipped <= 1'b0;
                        end
                    end

                    // Take one step a line. A step whose move the cap holds
                    // back is measured a line later, and a step outside the
                    // delay line is marked and skipped.
                    SWEEP: begin
                        if (!phase_locked || (retry_due && !pull_entry)) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end else if (follow_point) begin
                            if (sweep_reached)
                                for (int p = 0; p < 4; p++)
                                    step_passed[p][step] <= run_passed[p] || run_length[p] >= 8'(RUN_PASS);
                            if ((sweep_reached || sweep_skipped) && step == 6'(STEPS - 1)) begin
                                state <= PARK;
                                park_phase <= PARK_SCAN;
                                park_half <= 1'b0;
                                park_index <= '0;
                                run_steps <= '0;
                                best_steps <= '0;
                                sweep_reached <= 1'b0;
                            end else begin
                                step <= step_now;
                                sweep_skipped <= target_outside[0];
                                sweep_reached <= !target_outside[0];
                                if (target_outside[0]) step_unmeasured[step_now] <= 1'b1;
                                for (int p = 0; p < 4; p++) data_target[p] <= target_next[p];
                            end
                        end
                    end

                    PARK: begin
                        if (!phase_locked || (retry_due && !pull_entry)) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end
                        case (park_phase)
                            PARK_SCAN, PARK_CLOSE: begin
                                // Shift out the passing steps and keep the
                                // longest run, one step every second clock so
                                // that the compare is registered, with one
                                // extra step to close a run at the end
                                park_half <= !park_half;
                                for (int p = 0; p < 4; p++) run_longer[p] <= run_steps[p] > best_steps[p];
                                if (park_half) begin
                                    park_index <= park_index + 7'd1;
                                    if (park_index == 7'(STEPS - 1)) park_phase <= PARK_CLOSE;
                                    if (park_phase == PARK_CLOSE) park_phase <= PARK_SET;
                                    for (int p = 0; p < 4; p++) begin
                                        step_passed[p] <= step_passed[p] >> 1;
                                        if (park_phase == PARK_SCAN && step_passed[p][0]) begin
                                            if (run_steps[p] == '0) run_start[p] <= park_index[5:0];
                                            run_steps[p] <= run_steps[p] + 7'd1;
                                        end else begin
                                            run_steps[p] <= '0;
                                            if (run_longer[p]) begin
                                                best_steps[p] <= run_steps[p];
                                                best_start[p] <= run_start[p];
                                            end
                                        end
                                    end
                                end
                            end
                            PARK_SET: begin
                                park_phase <= PARK_WAIT;
                                // Refuse a run that reaches either end of the
                                // delay line or a step left unmeasured, whose
                                // centre is not known
                                for (int p = 0; p < 4; p++) begin
                                    eye_found[p] <= best_steps[p] >= 7'(MIN_EYE_STEPS) && best_start[p] != '0 &&
                                                    7'(best_start[p]) + best_steps[p] != 7'(STEPS) && eye_bounded[p];
                                    parked_tap[p] <= {best_start[p], 1'b0} + best_steps[p] - 7'd1;
                                end
                            end
                            default: begin
                                // Bring every pair to its parked tap less the
                                // error, and verify from the next line
                                if (!(&eye_found)) begin
                                    state <= RETRY_WAIT;
                                    training_failed <= 1'b1;
                                    attempt_failed <= 1'b1;
                                end else if (follow_point) begin
                                    if (!(&eye_centred) || |target_outside) begin
                                        state <= RETRY_WAIT;
                                        training_failed <= 1'b1;
                                        attempt_failed <= 1'b1;
                                    end else begin
                                        for (int p = 0; p < 4; p++) data_target[p] <= target_next[p];
                                        sweep_reached <= 1'b1;
                                        if (sweep_reached) begin
                                            state <= VERIFY;
                                            verify_lines <= '0;
                                            good_lines <= '0;
                                        end
                                    end
                                end
                            end
                        endcase
                    end

                    VERIFY: begin
                        // Give up when the attempt outlasts the retry
                        // interval, since lines of another length never end
                        if (retry_due || !phase_locked || (follow_point && follow_fault)) begin
                            state <= RETRY_WAIT;
                            training_failed <= 1'b1;
                            attempt_failed <= 1'b1;
                        end else if (follow_point) begin
                            for (int p = 0; p < 4; p++) data_target[p] <= target_next[p];
                        end
                        if (line_done) begin
                            verify_lines <= verify_lines + 4'd1;
                            if (verify_pass) begin
                                good_lines <= good_lines + 4'd1;
                                if (good_lines == 4'(VERIFY_LINES - 1)) begin
                                    state <= LOCKED;
                                    bad_lines <= '0;
                                    training_failed <= 1'b0;
                                end
                            end else begin
                                good_lines <= '0;
                            end
                            if (verify_lines == 4'(VERIFY_LIMIT - 1) && !(verify_pass && good_lines == 4'(VERIFY_LINES - 1))) begin
                                state <= RETRY_WAIT;
                                training_failed <= 1'b1;
                                attempt_failed <= 1'b1;
                            end
                        end
                    end

                    // Count a failed line check as a bad line, because a
                    // slipped pair can spare every timing word
                    LOCKED: begin
                        if (line_done) begin
                            if (line_sound) bad_lines <= '0;
                            else            bad_lines <= bad_lines + 2'd1;
                            if (!line_sound && bad_lines == 2'(LOSS_LINES - 1)) state <= LOST;
                        end
                        if (follow_point) begin
                            for (int p = 0; p < 4; p++) data_target[p] <= target_next[p];
                            if (follow_fault) state <= LOST;
                        end
                        if (!phase_locked || rate_mismatch) state <= LOST;
                    end

                    // Decide the rate again before every retry, so that a
                    // line length that changed during training is seen
                    RETRY_WAIT: begin
                        if (rate_mismatch || retry_due) begin
                            state <= RATE_WAIT;
                            measure_restart <= 1'b1;
                            rate_timer <= 19'(RETRY_CLOCKS);
                            rate_timer_done <= 1'b0;
                        end
                    end

                    default: state <= LOST;
                endcase
            end

            if (measure_clear) rate_decided <= 1'b0;

            // Park the data delays with the clock delay for the rate measurement
            measuring_before <= measuring;
            if (measuring && !measuring_before) begin
                data_load <= '1;
                for (int p = 0; p < 4; p++) data_target[p] <= '0;
            end
        end
    end

    // Drive the outputs. Mark a word invalid unless the clock pair toggled in
    // it and in the next word, because the loss window takes up to two
    // windows to fall and the word in which the link died is torn.
    logic edge_seen, clock_seen;

    assign clock_seen = edge_seen && edge_count != '0;

    always_ff @(posedge clk_pixel) begin
        edge_seen <= edge_count != '0;
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            rx_word <= '0;
            rx_word_valid <= 1'b0;
            rx_locked <= 1'b0;
        end else begin
            rx_word <= checked;
            rx_word_valid <= state == LOCKED && clock_seen;
            rx_locked <= state == LOCKED;
        end
    end

    // Note whether the EAV, line number and SAV of the line were marked valid
    logic timing_word, timing_first, timing_valid;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            timing_word <= 1'b0;
            timing_first <= 1'b0;
            timing_valid <= 1'b0;
        end else begin
            timing_word <= start_of_line || at_one || in_position == sav_position;
            timing_first <= start_of_line;
            if (timing_word) timing_valid <= (timing_first || timing_valid) && rx_word_valid;
        end
    end

    // Count the link's errors and events while the host reads them. Errors
    // count only in words marked valid, so that the words after the clock
    // pair stops add nothing before the loss. A loss is the clock after the
    // state leaves LOCKED.
    logic [5:0] count_event;

    assign count_event = {rephase, attempt_failed, rx_locked && state != LOCKED, timing_error && timing_valid,
                          parity_error && rx_word_valid, crc_error && rx_word_valid};

    for (genvar c = 0; c < 6; c++) begin : g_count
        link_rx_count counter (
            .clk(clk_pixel),
            .reset(reset_pixel),
            .clear(count_clear),
            .event_seen(count_event[c]),
            .count(link_counts[c])
        );
    end

    assign link_qualified  = !(state == LOST || state == QUALIFY);
    assign link_rate_valid = rate_decided;
    assign pull_enable    = link_qualified && state != RATE_WAIT && state != RATE_HOLD && track_valid;
    assign rx_status = {training_failed, state == LOCKED, state == VERIFY,
                        state == SWEEP || state == PARK, phase_locked, link_rate,
                        link_qualified, clock_present};

endmodule

// DELAYF stepper

module link_rx_delay #(
    parameter bit DELAY_INCREASE = 1'b0
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       load,
    input  logic [6:0] target,
    output logic [6:0] tap,
    output logic       settled,
    output logic       loadn,
    output logic       move,
    output logic       direction
);

    // Hold LOADN or MOVE for two clocks and leave two clocks between steps,
    // because the delay cell takes its controls without a clock of its own.
    logic [2:0] phase;
    logic       loading;
    logic       up;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            phase <= '0;
            loading <= 1'b1;
            up <= 1'b0;
            tap <= '0;
            loadn <= 1'b0;
            move <= 1'b0;
            direction <= DELAY_INCREASE;
        end else if (load) begin
            phase <= 3'd1;
            loading <= 1'b1;
            loadn <= 1'b0;
            move <= 1'b0;
        end else if (phase == 3'd0) begin
            loading <= 1'b0;
            loadn <= 1'b1;
            if (tap != target) begin
                up <= target > tap;
                direction <= target > tap ? DELAY_INCREASE : !DELAY_INCREASE;
                phase <= 3'd1;
            end
        end else begin
            phase <= phase + 3'd1;
            if (!loading) move <= phase == 3'd1 || phase == 3'd2;
            if (phase == 3'd4) begin
                phase <= '0;
                loadn <= 1'b1;
                if (loading) tap <= '0;
                else         tap <= up ? tap + 7'd1 : tap - 7'd1;
            end
        end
    end

    assign settled = phase == '0 && !loading && !load && tap == target;

endmodule

// Saturating event count

module link_rx_count (
    input  logic        clk,
    input  logic        reset,
    input  logic        clear,
    input  logic        event_seen,
    output logic [15:0] count
);

    // Keep an event in the clock of a clear, which then counts as the first
    always_ff @(posedge clk or posedge reset) begin
        if (reset)                                 count <= '0;
        else if (clear)                            count <= {15'd0, event_seen};
        else if (event_seen && count != 16'hFFFF)  count <= count + 16'd1;
    end

endmodule
