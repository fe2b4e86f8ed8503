// Pixel path

module pixel_path #(
    parameter int ACTIVE_LINES = 540
) (
    input  logic               clk_pixel,
    input  logic               reset_pixel,
    input  logic               clk_memory,
    input  logic               reset_memory,

    input  logic               active,
    input  logic               line_start,
    input  logic               field,
    input  logic [10:0]        line,
    input  logic               raster_restart,
    input  logic [9:0]         background_y,
    input  logic [9:0]         background_c,
    input  logic [9:0]         background_key,

    input  logic [11:0]        lane_valid,
    input  logic [11:0][17:0]  lane_data,
    output logic [11:0]        lane_pop,

    input  logic [3:0]         player_playing,
    output logic [3:0]         player_restart,

    input  logic [3:0]         layer_enable,
    input  logic [3:0][9:0]    layer_clip,
    input  logic [3:0][15:0]   layer_gain,
    input  logic [3:0][10:0]   layer_opacity,
    input  logic [3:0]         layer_key_source,
    input  logic [3:0][19:0]   layer_key_colour,
    input  logic               background_enable,
    input  logic [1:0]         clean_1_select,
    input  logic [1:0]         clean_2_select,
    input  logic [7:0]         committed_count,
    input  logic               field_latched,
    output logic [7:0]         commits_applied,
    output logic [3:0][15:0]   underrun_count,

    output logic               program_active,
    output logic               program_line_start,
    output logic               program_field,
    output logic [10:0]        program_line,
    output logic [9:0]         program_y,
    output logic [9:0]         program_c,
    output logic [9:0]         program_key,

    output logic [9:0]         clean_1_y,
    output logic [9:0]         clean_1_c,
    output logic [9:0]         clean_1_key,
    output logic [9:0]         clean_2_y,
    output logic [9:0]         clean_2_c,
    output logic [9:0]         clean_2_key
);

    // Background input to program output, in pixel clocks. It adds up the input
    // register, the background select, the interpolator (9), four layers (3 each)
    // and the decimator (3), and the unit test checks it.
    localparam int LATENCY = 26;

    // Layer p reads its player one layer latency per layer after layer 0
    localparam int LAYER_STEP = 3;

    // Field 2 has its first active line after 20 + ACTIVE_LINES + 3 + 20 lines
    localparam logic [10:0] FIELD_2_ACTIVE = 11'(44 + ACTIVE_LINES);

    localparam logic [9:0] BLACK_Y = 10'd64;
    localparam logic [9:0] BLACK_C = 10'd512;

    // Settings crossing

    typedef struct packed {
        logic [7:0]        count;
        logic [3:0]        layer_enable;
        logic [3:0][9:0]   layer_clip;
        logic [3:0][15:0]  layer_gain;
        logic [3:0][10:0]  layer_opacity;
        logic [3:0]        layer_key_source;
        logic [3:0][19:0]  layer_key_colour;
        logic              background_enable;
        logic [1:0]        clean_1_select;
        logic [1:0]        clean_2_select;
    } settings_t;

    // Concatenate in field order
    localparam settings_t SETTINGS_RESET = {8'd0, 4'b0000, {4{10'd0}}, {4{16'd256}}, {4{11'd1024}}, 4'b0000,
                                            {4{10'd105, 10'd167}}, 1'b0, 2'd0, 2'd1};

    settings_t  settings_boundary;
    settings_t  settings_holding;
    logic       settings_request;
    logic [1:0] acknowledge_sync;
    logic [2:0] settle_count;
    logic       settings_acknowledge;
    logic       memory_ready;
    logic       send_wanted;
    logic [1:0] pixel_reset_sync;
    logic       pixel_reset_seen;
    logic       reset_ended;
    logic       send_now;

    assign memory_ready = (settle_count == 3'd4);
    assign reset_ended = pixel_reset_seen && !pixel_reset_sync[1];
    assign send_now = memory_ready && settings_request == acknowledge_sync[1] && send_wanted
                      && !field_latched && !reset_ended;

    // Follow the pixel reset on the memory clock, asserted at once
    always_ff @(posedge clk_memory or posedge reset_pixel) begin
        if (reset_pixel) pixel_reset_sync <= 2'b11;
        else             pixel_reset_sync <= {pixel_reset_sync[0], 1'b0};
    end

    // Capture the committed set in the clock that the scheduler latches the
    // commands, and send it. Send the same set again when a pixel reset ends.
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            acknowledge_sync <= '0;
            settle_count <= '0;
            settings_request <= 1'b0;
            settings_boundary <= SETTINGS_RESET;
            send_wanted <= 1'b0;
            pixel_reset_seen <= 1'b0;
        end else begin
            acknowledge_sync <= {acknowledge_sync[0], settings_acknowledge};
            pixel_reset_seen <= pixel_reset_sync[1];
            if (!memory_ready) settle_count <= settle_count + 3'd1;

            if (field_latched)
                settings_boundary <= {committed_count, layer_enable, layer_clip, layer_gain, layer_opacity,
                                      layer_key_source, layer_key_colour, background_enable, clean_1_select,
                                      clean_2_select};

            if (field_latched || reset_ended) begin
                send_wanted <= 1'b1;
            end else if (send_now) begin
                send_wanted <= 1'b0;
                settings_request <= ~settings_request;
            end
        end
    end

    // Holding is left out of reset so that a capture on the pixel side
    // during a memory reset sees stable bits
    always_ff @(posedge clk_memory) begin
        if (send_now)
            settings_holding <= settings_boundary;
    end

    // Apply each set as it arrives. It arrives in the first line of a field,
    // where no output depends on it, or just after a pixel reset.
    logic [1:0] request_sync;
    settings_t  settings_applied;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            request_sync <= '0;
            settings_acknowledge <= 1'b0;
            settings_applied <= SETTINGS_RESET;
        end else begin
            request_sync <= {request_sync[0], settings_request};
            if (request_sync[1] != settings_acknowledge) begin
                settings_applied <= settings_holding;
                settings_acknowledge <= request_sync[1];
            end
        end
    end

    assign commits_applied = settings_applied.count;

    // Raster input

    logic        raster_active, raster_line_start, raster_field;
    logic [10:0] raster_line;
    logic [9:0]  raster_y, raster_c, raster_key;
    logic        previous_active;
    logic        running;
    logic        restart_seen;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            raster_active <= 1'b0;
            raster_line_start <= 1'b0;
            raster_field <= 1'b0;
            raster_line <= 11'd0;
            previous_active <= 1'b0;
            running <= 1'b0;
            restart_seen <= 1'b0;
        end else begin
            raster_active <= active;
            raster_line_start <= line_start;
            raster_field <= field;
            raster_line <= line;
            previous_active <= raster_active;
            running <= 1'b1;
            restart_seen <= raster_restart;
        end
    end

    always_ff @(posedge clk_pixel) begin
        raster_y <= background_y;
        raster_c <= background_c;
        raster_key <= background_key;
    end

    // Mark the first pixel of each line and the first active line of a field
    logic first_pixel, first_line;

    assign first_pixel = raster_active && !previous_active;
    assign first_line = (raster_line == 11'd21 || raster_line == FIELD_2_ACTIVE);

    // Stagger the reading window of each player. The restart marks the first
    // position of the new line in each window.
    localparam int WINDOW_DEPTH = 3 * LAYER_STEP;
    logic [4:0] window_delay [WINDOW_DEPTH];
    logic [3:0] window_active, window_first_pixel, window_first_line, window_restart, window_line_start;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            for (int i = 0; i < WINDOW_DEPTH; i++) window_delay[i] <= '0;
        end else begin
            window_delay[0] <= {raster_line_start, restart_seen, first_line, first_pixel, raster_active};
            for (int i = 1; i < WINDOW_DEPTH; i++) window_delay[i] <= window_delay[i - 1];
        end
    end

    always_comb begin
        {window_line_start[0], window_restart[0], window_first_line[0], window_first_pixel[0], window_active[0]} =
            {raster_line_start, restart_seen, first_line, first_pixel, raster_active};
        for (int p = 1; p < 4; p++) begin
            {window_line_start[p], window_restart[p], window_first_line[p], window_first_pixel[p], window_active[p]} =
                window_delay[LAYER_STEP * p - 1];
        end
    end

    // Lane reads and underruns

    // Synchronize the playing flags
    logic [3:0] playing_first, playing_second;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            playing_first <= '0;
            playing_second <= '0;
        end else begin
            playing_first <= player_playing;
            playing_second <= playing_first;
        end
    end

    logic [3:0]       reading;
    logic [3:0]       take;
    logic [3:0]       underrun;
    logic [11:0]      lane_missed;
    logic [3:0][9:0]  player_y, player_c, player_key;
    logic [3:0]       player_active;
    logic [3:0]       player_valid;

    for (genvar p = 0; p < 4; p++) begin : readers
        logic [2:0][17:0] head;
        logic [2:0]       head_valid, head_good, head_stale;
        logic             field_start, reading_now;
        logic             in_tail, field_begun, field_cut;
        logic             window_behind, key_out_pending, key_out;

        assign head = lane_data[3 * p +: 3];
        assign head_valid = lane_valid[3 * p +: 3];

        // Read only at this player's field start if it plays this field. Start no
        // field in the tail of a cut line, nor again in a first active line that a
        // re-phase cut after this player began it.
        assign field_start = window_active[p] && window_first_pixel[p] && window_first_line[p];
        assign reading_now = field_start ? playing_second[p] && !in_tail && !field_cut : reading[p];

        // Check each head for presence and the expected row and field marks
        for (genvar c = 0; c < 3; c++) begin : lanes
            assign head_good[c] = head_valid[c] && head[c][10] == window_first_pixel[p]
                                  && head[c][11] == field_start;
            assign head_stale[c] = head_valid[c] && !head[c][11];
        end

        assign take[p] = running && window_active[p] && reading_now && (&head_good);
        assign underrun[p] = running && window_active[p] && reading_now && !(&head_good);
        assign lane_missed[3 * p +: 3] = underrun[p] ? ~head_good : 3'b000;

        // Drop stale entries up to the next first-of-field mark while not reading
        assign lane_pop[3 * p +: 3] = take[p] ? 3'b111 : (running && !reading_now) ? head_stale : 3'b000;

        // Track a re-phase through this player's window. A re-phase onto the same
        // first active line after the player began it leaves its lanes past the
        // field's first samples, which can't be read again, so that field start is
        // skipped without an underrun and the stale entries are dropped up to the
        // next field's mark. A re-phase onto any other line forgets the cut as the
        // window leaves the line.
        always_ff @(posedge clk_pixel or posedge reset_pixel) begin
            if (reset_pixel) begin
                in_tail <= 1'b0;
                field_begun <= 1'b0;
                field_cut <= 1'b0;
            end else begin
                if (window_restart[p])                 in_tail <= 1'b0;
                else if (restart_seen)                 in_tail <= 1'b1;

                if (field_start)                       field_begun <= reading_now;
                else if (!window_first_line[p])        field_begun <= 1'b0;

                if (restart_seen && (field_begun || (field_start && reading_now)))
                    field_cut <= 1'b1;
                else if ((field_start && !in_tail) || !window_first_line[p])
                    field_cut <= 1'b0;
            end
        end

        // Key the player out at the re-phase, or, while its window is still in
        // the line before the cut, when the window reaches the cut. A cut in the
        // first 3p words of a line would otherwise black the last active words
        // of the line before it, which the cut does not touch.
        assign key_out = (restart_seen && !window_behind) || (key_out_pending && window_restart[p]);

        always_ff @(posedge clk_pixel or posedge reset_pixel) begin
            if (reset_pixel) begin
                window_behind <= 1'b0;
                key_out_pending <= 1'b0;
            end else begin
                if (window_line_start[p])   window_behind <= 1'b0;
                else if (raster_line_start) window_behind <= 1'b1;

                if (window_restart[p])                      key_out_pending <= 1'b0;
                else if (restart_seen && window_behind)     key_out_pending <= 1'b1;
            end
        end

        always_ff @(posedge clk_pixel or posedge reset_pixel) begin
            if (reset_pixel) begin
                reading[p] <= 1'b0;
                player_restart[p] <= 1'b0;
                player_active[p] <= 1'b0;
                player_valid[p] <= 1'b0;
            end else begin
                // Key every player out when the raster is re-phased
                reading[p] <= reading_now && !underrun[p] && !key_out;
                if (underrun[p]) player_restart[p] <= ~player_restart[p];
                player_active[p] <= window_active[p];
                player_valid[p] <= take[p];
            end
        end

        // Register the player samples, black when the player is keyed out
        always_ff @(posedge clk_pixel) begin
            player_y[p] <= take[p] ? head[0][9:0] : BLACK_Y;
            player_c[p] <= take[p] ? head[1][9:0] : BLACK_C;
            player_key[p] <= take[p] ? head[2][9:0] : 10'd0;
        end
    end

    // Count underruns per lane, in gray code for the memory side
    logic [11:0][15:0] lane_gray;

    underrun_counter counter (
        .clk_pixel   (clk_pixel),
        .reset_pixel (reset_pixel),
        .lane_missed (lane_missed),
        .lane_gray   (lane_gray)
    );

    // Clear the memory side of the counts with the pixel reset as seen on the
    // memory clock, and never with the memory reset. The clear asserts with
    // the gray word's own reset, so no half-cleared word gets past the first
    // flop, and the counts survive a memory reset, as the pixel domain keeps them.
    underrun_totals totals (
        .clk_memory     (clk_memory),
        .reset_counts   (pixel_reset_sync[1]),
        .lane_gray      (lane_gray),
        .underrun_count (underrun_count)
    );

    // Background and layers

    logic       background_active;
    logic [9:0] background_y_1, background_c_1, background_key_1;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) background_active <= 1'b0;
        else background_active <= raster_active;
    end

    always_ff @(posedge clk_pixel) begin
        background_y_1 <= settings_applied.background_enable ? raster_y : BLACK_Y;
        background_c_1 <= settings_applied.background_enable ? raster_c : BLACK_C;
        background_key_1 <= settings_applied.background_enable ? raster_key : 10'd0;
    end

    logic [4:0]       mix_active;
    logic [4:0][9:0]  mix_y, mix_cb, mix_cr, mix_key;

    chroma_interpolator background_interpolator (
        .clk        (clk_pixel),
        .reset      (reset_pixel),
        .in_active  (background_active),
        .in_y       (background_y_1),
        .in_c       (background_c_1),
        .in_key     (background_key_1),
        .out_active (mix_active[0]),
        .out_y      (mix_y[0]),
        .out_cb     (mix_cb[0]),
        .out_cr     (mix_cr[0]),
        .out_key    (mix_key[0])
    );

    for (genvar p = 0; p < 4; p++) begin : layers
        keyer_layer layer (
            .clk           (clk_pixel),
            .reset         (reset_pixel),
            .enable        (settings_applied.layer_enable[p]),
            .clip          (settings_applied.layer_clip[p]),
            .gain          (settings_applied.layer_gain[p]),
            .opacity       (settings_applied.layer_opacity[p]),
            .key_source    (settings_applied.layer_key_source[p]),
            .key_cb        (settings_applied.layer_key_colour[p][9:0]),
            .key_cr        (settings_applied.layer_key_colour[p][19:10]),
            .player_active (player_active[p]),
            .player_valid  (player_valid[p]),
            .player_y      (player_y[p]),
            .player_c      (player_c[p]),
            .player_key    (player_key[p]),
            .below_active  (mix_active[p]),
            .below_y       (mix_y[p]),
            .below_cb      (mix_cb[p]),
            .below_cr      (mix_cr[p]),
            .below_key     (mix_key[p]),
            .out_active    (mix_active[p + 1]),
            .out_y         (mix_y[p + 1]),
            .out_cb        (mix_cb[p + 1]),
            .out_cr        (mix_cr[p + 1]),
            .out_key       (mix_key[p + 1])
        );
    end

    // Program and clean outputs

    logic decimator_active;

    chroma_decimator program_decimator (
        .clk        (clk_pixel),
        .reset      (reset_pixel),
        .in_active  (mix_active[4]),
        .in_y       (mix_y[4]),
        .in_cb      (mix_cb[4]),
        .in_cr      (mix_cr[4]),
        .in_key     (mix_key[4]),
        .out_active (decimator_active),
        .out_y      (program_y),
        .out_c      (program_c),
        .out_key    (program_key)
    );

    // Delay the raster to the program output
    localparam int RASTER_DELAY = LATENCY - 1;
    logic [13:0] raster_delay [RASTER_DELAY];

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            for (int i = 0; i < RASTER_DELAY; i++) raster_delay[i] <= '0;
        end else begin
            raster_delay[0] <= {raster_active, raster_line_start, raster_field, raster_line};
            for (int i = 1; i < RASTER_DELAY; i++) raster_delay[i] <= raster_delay[i - 1];
        end
    end

    assign {program_active, program_line_start, program_field, program_line} = raster_delay[RASTER_DELAY - 1];

    crosspoint #(
        .FIRST_DELAY (LATENCY - 2),
        .STEP        (LAYER_STEP)
    ) clean_crosspoint (
        .clk         (clk_pixel),
        .reset       (reset_pixel),
        .select_1    (settings_applied.clean_1_select),
        .select_2    (settings_applied.clean_2_select),
        .player_y    (player_y),
        .player_c    (player_c),
        .player_key  (player_key),
        .clean_1_y   (clean_1_y),
        .clean_1_c   (clean_1_c),
        .clean_1_key (clean_1_key),
        .clean_2_y   (clean_2_y),
        .clean_2_c   (clean_2_c),
        .clean_2_key (clean_2_key)
    );

    logic unused;
    assign unused = decimator_active;

endmodule
