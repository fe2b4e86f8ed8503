// Card core

module core #(
    parameter int ACTIVE_LINES = 540,
    parameter int LED_MILLISECOND = 125_000
) (
    // Clocks and resets
    input  logic              clk_pixel,
    input  logic              reset_pixel,
    input  logic              reset_genlock,
    input  logic              clk_memory,
    input  logic              reset_memory,
    input  logic              reset_power_on_memory,
    input  logic              clk_decode,
    input  logic              reset_decode,
    input  logic              clk_bridge,
    input  logic              reset_bridge,
    input  logic              clk_left_sclk,
    input  logic              reset_left_sclk,
    input  logic              left_sclk_phase,
    input  logic              left_sclk_aligned,
    input  logic              clk_right_sclk,
    input  logic              reset_right_sclk,
    input  logic [4:0]        clock_status,
    output logic [3:0]        reset_request,

    // Links
    input  logic [4:0][3:0]   rx_bits,
    output logic [4:0]        delay_loadn,
    output logic [4:0]        delay_move,
    output logic [4:0]        delay_direction,
    output logic [4:0][3:0]   program_tx_bits,
    output logic [4:0][3:0]   clean1_tx_bits,
    output logic [4:0][3:0]   clean2_tx_bits,
    output logic              vcxo_rate_select,
    output logic              vcxo_steer,

    // SDRAM
    output logic [2:0]        sdram_cs_n,
    output logic [2:0]        sdram_ras_n,
    output logic [2:0]        sdram_cas_n,
    output logic [2:0]        sdram_we_n,
    output logic [2:0]        sdram_cke,
    output logic [1:0]        sdram_ba [3],
    output logic [12:0]       sdram_addr [3],
    output logic [3:0]        sdram_dqm [3],
    output logic [31:0]       sdram_dq_out [3],
    output logic [2:0]        sdram_dq_oe,
    input  logic [31:0]       sdram_dq_in [3],

    // Bridge
    input  logic [15:0]       bridge_data_in,
    input  logic [1:0]        bridge_be_in,
    input  logic              bridge_rxf_n,
    input  logic              bridge_txe_n,
    output logic [15:0]       bridge_data_out,
    output logic [1:0]        bridge_be_out,
    output logic              bridge_data_oe,
    output logic              bridge_wr_n,
    output logic              bridge_rd_n,
    output logic              bridge_oe_n,
    output logic              bridge_reset_n,

    // Flash and board
    output logic              flash_cs_n,
    output logic              flash_mosi,
    input  logic              flash_miso,
    output logic              flash_wp_n,
    output logic              flash_hold_n,
    output logic              reload_request,
    output logic [1:0]        led
);

    // Link receiver and genlock
    logic [31:0] rx_word; logic rx_word_valid, rx_locked;
    logic clock_present, link_qualified, pull_enable, link_rate, link_rate_valid, training_failed;
    logic rate_unsupported;
    logic signed [13:0] phase_error;
    logic [5:0][15:0] link_counts; logic link_count_clear, restart;
    logic local_rate, phase_locked, holdover; logic [15:0] steering, clock_phase;

    link_rx #(.ACTIVE_LINES(ACTIVE_LINES)) receiver (
        .clk_sclk(clk_left_sclk), .reset_sclk(reset_left_sclk), .sclk_phase(left_sclk_phase), .rx_bits(rx_bits),
        .clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .local_rate(local_rate), .phase_locked(phase_locked),
        .rephase(restart), .count_clear(link_count_clear),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rx_word(rx_word), .rx_word_valid(rx_word_valid), .rx_locked(rx_locked),
        .clock_present(clock_present), .link_qualified(link_qualified), .pull_enable(pull_enable),
        .link_rate(link_rate), .link_rate_valid(link_rate_valid), .track_valid(), .track_bit(),
        .clock_tap(), .phase_error(phase_error), .data_tap(), .training_failed(training_failed),
        .rate_unsupported(rate_unsupported), .rx_status(),
        .crc_error(), .parity_error(), .timing_error(), .link_counts(link_counts));

    genlock loop (
        .clk_pixel(clk_pixel), .power_on_reset(reset_genlock), .pull_enable(pull_enable),
        .phase_error(phase_error),
        .link_qualified(link_qualified), .link_rate(link_rate), .link_rate_valid(link_rate_valid),
        .vcxo_steer(vcxo_steer), .rate_select(local_rate), .phase_locked(phase_locked),
        .holdover(holdover), .steering(steering), .clock_phase(clock_phase));
    assign vcxo_rate_select = local_rate;

    // Output raster
    localparam int PROGRAM_DELAY = 256;
    localparam int LINK_LATENCY = 13;
    localparam int PIXEL_LATENCY = 26;
    // The raster puts position 0 of an output line one clock after its
    // countdown from the input EAV ends, so the background waits one clock
    // longer than the countdown.
    localparam int BACKGROUND_DELAY = PROGRAM_DELAY - LINK_LATENCY - PIXEL_LATENCY + 1;

    logic [10:0] line, raster_line; logic active, line_start, field;
    raster #(.ACTIVE_LINES(ACTIVE_LINES), .DELAY(PROGRAM_DELAY), .LINK_LATENCY(LINK_LATENCY)) timing (
        .clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .rate(local_rate),
        .rx_word(rx_word), .rx_word_valid(rx_word_valid), .rx_locked(rx_locked),
        .pixel_latency(8'(PIXEL_LATENCY)),
        .position(), .line(line), .raster_line(raster_line), .raster_rate(), .active(active),
        .line_start(line_start), .field(field), .vertical_blank(), .sav(), .raster_locked(),
        .restart(restart), .restart_hold());

    // Keyer settings on the memory clock
    // KEY_GAIN holds 12 bits and the layers take 16, so the gain is zero-extended.
    logic background_enable;
    logic [1:0] clean1_select, clean2_select;
    logic [3:0][9:0] key_clip; logic [3:0][11:0] key_gain; logic [3:0][10:0] key_opacity; logic [3:0] layer_enable;
    logic [3:0][15:0] layer_gain;
    logic [3:0] key_source; logic [3:0][19:0] key_colour;
    logic [7:0] committed_count, commits_applied;
    logic field_last_line, field_first_line, field_boundary, field_latched;
    for (genvar p = 0; p < 4; p++) begin : gain
        assign layer_gain[p] = {4'd0, key_gain[p]};
    end

    // Delay the background to the output raster
    // Black replaces the words while the link is not locked.
    localparam logic [29:0] BLACK = {10'd0, 10'd512, 10'd64};

    logic [7:0]  background_address = '0;
    logic [29:0] background_ram [256];
    logic [29:0] background_word;

    always_ff @(posedge clk_pixel) begin
        background_address <= background_address + 1'b1;
        background_ram[background_address] <= rx_locked ? rx_word[29:0] : BLACK;
        background_word <= background_ram[background_address - 8'(BACKGROUND_DELAY - 1)];
    end

    // Pixel path
    logic [11:0] lane_valid, lane_pop; logic [11:0][17:0] lane_data;
    logic [3:0] player_on_air, player_restart;
    logic [3:0][15:0] player_underruns;
    logic program_active, program_line_start, program_field; logic [10:0] program_line;
    logic [9:0] program_y, program_c, program_key, clean_1_y, clean_1_c, clean_1_key, clean_2_y, clean_2_c, clean_2_key;

    pixel_path #(.ACTIVE_LINES(ACTIVE_LINES)) video (
        .clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .clk_memory(clk_memory), .reset_memory(reset_memory),
        .active(active), .line_start(line_start), .field(field), .line(line), .raster_restart(restart),
        .background_y(background_word[9:0]), .background_c(background_word[19:10]), .background_key(background_word[29:20]),
        .lane_valid(lane_valid), .lane_data(lane_data), .lane_pop(lane_pop),
        .player_playing(player_on_air), .player_restart(player_restart),
        .layer_enable(layer_enable), .layer_clip(key_clip), .layer_gain(layer_gain), .layer_opacity(key_opacity),
        .layer_key_source(key_source), .layer_key_colour(key_colour),
        .background_enable(background_enable), .clean_1_select(clean1_select), .clean_2_select(clean2_select),
        .committed_count(committed_count), .field_latched(field_latched), .commits_applied(commits_applied),
        .underrun_count(player_underruns),
        .program_active(program_active), .program_line_start(program_line_start), .program_field(program_field),
        .program_line(program_line), .program_y(program_y), .program_c(program_c), .program_key(program_key),
        .clean_1_y(clean_1_y), .clean_1_c(clean_1_c), .clean_1_key(clean_1_key),
        .clean_2_y(clean_2_y), .clean_2_c(clean_2_c), .clean_2_key(clean_2_key));

    // Transmitters
    link_tx #(.ACTIVE_LINES(ACTIVE_LINES), .FIXED_PHASE(1'b1)) program_tx (.clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .rate(local_rate),
        .y(program_y), .cb(program_c), .cr(program_c), .key(program_key), .active(program_active),
        .line_start(program_line_start), .field(program_field), .line(program_line),
        .clk_sclk(clk_left_sclk), .reset_sclk(reset_left_sclk), .sclk_phase(left_sclk_phase),
        .tx_bits(program_tx_bits), .tx_underflow());
    link_tx #(.ACTIVE_LINES(ACTIVE_LINES), .FIXED_PHASE(1'b0)) clean1_tx (.clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .rate(local_rate),
        .y(clean_1_y), .cb(clean_1_c), .cr(clean_1_c), .key(clean_1_key), .active(program_active),
        .line_start(program_line_start), .field(program_field), .line(program_line),
        .clk_sclk(clk_right_sclk), .reset_sclk(reset_right_sclk), .sclk_phase(1'b0),
        .tx_bits(clean1_tx_bits), .tx_underflow());
    link_tx #(.ACTIVE_LINES(ACTIVE_LINES), .FIXED_PHASE(1'b0)) clean2_tx (.clk_pixel(clk_pixel), .reset_pixel(reset_pixel), .rate(local_rate),
        .y(clean_2_y), .cb(clean_2_c), .cr(clean_2_c), .key(clean_2_key), .active(program_active),
        .line_start(program_line_start), .field(program_field), .line(program_line),
        .clk_sclk(clk_right_sclk), .reset_sclk(reset_right_sclk), .sclk_phase(1'b0),
        .tx_bits(clean2_tx_bits), .tx_underflow());

    // Decode lanes and their output FIFOs
    logic [11:0] buffer_write; logic [107:0] buffer_data; logic [11:0][9:0] buffer_room;
    logic [11:0] row_valid, row_pop; logic [11:0][107:0] row_data;

    // Flush the buffers on a memory reset and two lines after a raster jump
    logic lane_flush, buffer_flush;
    assign buffer_flush = reset_memory | lane_flush;

    prefetch_buffer buffers (
        .clk_memory(clk_memory), .reset_memory(buffer_flush),
        .buffer_write(buffer_write), .buffer_data(buffer_data), .buffer_room(buffer_room),
        .clk_decode(clk_decode), .reset_decode(reset_decode),
        .row_valid(row_valid), .row_data(row_data), .row_pop(row_pop));

    // Restart the lanes and flush their sample FIFOs when a memory or pixel reset
    // flushes the FIFO on either side of them, and with the buffer flush after a
    // raster jump. Otherwise a lane keeps the rows of a field that the scheduler
    // has abandoned, and its first-of-field sample is shown when the player is
    // next on air.
    logic lane_reset;
    reset_synchronizer lane_reset_sync (
        .clk(clk_decode), .async_reset(reset_decode | buffer_flush | reset_pixel), .sync_reset(lane_reset));

    for (genvar l = 0; l < 12; l++) begin : lane
        logic sample_valid, sample_ready; logic [17:0] sample_data;
        decode_lane #(.COMPONENT(l % 3), .ROWS_PER_FIELD(ACTIVE_LINES)) decoder (
            .clk_decode(clk_decode), .reset_decode(lane_reset),
            .row_valid(row_valid[l]), .row_data(row_data[l]), .row_pop(row_pop[l]),
            .sample_valid(sample_valid), .sample_data(sample_data), .sample_ready(sample_ready),
            .player_restart(player_restart[l / 3]), .row_error());
        async_fifo #(.WIDTH(18), .ADDRESS_WIDTH(10)) samples (
            .write_clk(clk_decode), .write_reset(lane_reset), .write_valid(sample_valid),
            .write_ready(sample_ready), .write_data(sample_data), .write_level(),
            .read_clk(clk_pixel), .read_reset(reset_pixel), .read_valid(lane_valid[l]),
            .read_data(lane_data[l]), .read_pop(lane_pop[l]), .read_level());
    end

    // Memory side
    logic request_valid, request_ready, request_write; logic [24:0] request_address;
    logic [8:0] request_length; logic [4:0] request_tag, read_tag, write_done_tag;
    logic read_valid, read_first, read_last, write_data_ready, write_done, refresh_request, refresh_ack, init_done;
    logic [95:0] read_data, write_data;
    logic host_write_valid, host_write_ready, host_data_valid, host_data_ready, host_write_done;
    logic [24:0] host_write_address; logic [5:0] host_write_length; logic [95:0] host_data;
    logic [3:0] player_command_valid; logic [3:0][2:0] player_command; logic [3:0][23:0] player_clip_address;
    logic [3:0][2:0] player_state; logic [3:0][15:0] player_field;
    logic row_slack_valid; logic [3:0] row_slack_lane; logic [15:0] row_slack;

    // The scheduler measures the line length in memory clocks from the line
    // counter, so it needs no rate input.
    scheduler #(.ACTIVE_LINES(ACTIVE_LINES)) deadlines (
        .clk_memory(clk_memory), .reset_memory(reset_memory), .raster_line(raster_line),
        .player_command_valid(player_command_valid), .player_command(player_command),
        .player_clip_address(player_clip_address), .player_state(player_state), .player_field(player_field),
        .player_least_slack(), .player_on_air(player_on_air),
        .field_line(), .field_last_line(field_last_line), .field_first_line(field_first_line),
        .field_boundary(field_boundary), .field_latched(field_latched),
        .host_write_valid(host_write_valid), .host_write_ready(host_write_ready),
        .host_write_address(host_write_address), .host_write_length(host_write_length),
        .host_data_valid(host_data_valid), .host_data_ready(host_data_ready), .host_data(host_data),
        .host_write_done(host_write_done),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_length(request_length), .request_tag(request_tag),
        .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag), .read_first(read_first),
        .read_last(read_last), .write_data_ready(write_data_ready), .write_data(write_data),
        .write_done(write_done), .write_done_tag(write_done_tag),
        .refresh_request(refresh_request), .refresh_ack(refresh_ack), .init_done(init_done),
        .buffer_write(buffer_write), .buffer_data(buffer_data), .buffer_room(buffer_room),
        .row_slack_valid(row_slack_valid), .row_slack_lane(row_slack_lane), .row_slack(row_slack),
        .lane_least_slack(), .return_error(), .lane_flush(lane_flush));

    // Read data reaches the controller one clock after the pins through the
    // input registers of io_sdram, so the latency is 7 and not the default 8.
    sdram_ctrl #(.READ_LATENCY(7)) memory (.clk_memory(clk_memory), .reset_memory(reset_memory),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(request_address), .request_length(request_length), .request_tag(request_tag),
        .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag), .read_first(read_first),
        .read_last(read_last), .write_data_ready(write_data_ready), .write_data(write_data),
        .write_done(write_done), .write_done_tag(write_done_tag),
        .refresh_request(refresh_request), .refresh_ack(refresh_ack), .init_done(init_done),
        .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_cke(sdram_cke), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq_in));

    // Host side
    logic rx_valid, rx_ready, crossing_flush, tx_valid, tx_ready; logic [26:0] rx_data; logic [15:0] tx_data;
    logic crossing_flush_decoder, crossing_flush_import;
    bridge_fifo #(.INPUT_STAGES(2), .OUTPUT_STAGES(1)) bridge (
        .clk_bridge(clk_bridge), .reset_bridge(reset_bridge), .clk_memory(clk_memory), .reset_memory(reset_memory),
        .bridge_data_in(bridge_data_in), .bridge_be_in(bridge_be_in), .bridge_rxf_n(bridge_rxf_n), .bridge_txe_n(bridge_txe_n),
        .bridge_data_out(bridge_data_out), .bridge_be_out(bridge_be_out), .bridge_data_oe(bridge_data_oe),
        .bridge_wr_n(bridge_wr_n), .bridge_rd_n(bridge_rd_n), .bridge_oe_n(bridge_oe_n),
        .bridge_reset_n(bridge_reset_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .crossing_flush(crossing_flush),
        .crossing_flush_decoder(crossing_flush_decoder), .crossing_flush_import(crossing_flush_import),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data));

    logic register_write, register_read, register_read_valid, protocol_error;
    logic [9:0] register_address; logic [31:0] register_write_data, register_read_data;
    logic import_valid, import_ready, import_last, import_close, import_idle; logic [24:0] import_address; logic [95:0] import_data;
    packet_decoder packets (
        .clk_memory(clk_memory), .reset_memory(reset_memory),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .crossing_flush(crossing_flush_decoder),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
        .register_write(register_write), .register_read(register_read), .register_address(register_address),
        .register_write_data(register_write_data), .register_read_data(register_read_data),
        .register_read_valid(register_read_valid),
        .import_valid(import_valid), .import_ready(import_ready), .import_address(import_address),
        .import_data(import_data), .import_last(import_last), .import_close(import_close),
        .import_idle(import_idle), .protocol_error(protocol_error), .discarding());

    logic import_lost, import_lost_clear; logic [7:0] import_clear_epoch, import_loss_count;
    logic [31:0] import_words_written; logic [15:0] import_writes_outstanding;
    import_dma host_import (
        .clk_memory(clk_memory), .reset_memory(reset_memory), .reset_power_on(reset_power_on_memory),
        .import_valid(import_valid), .import_ready(import_ready), .import_address(import_address),
        .import_data(import_data), .import_last(import_last), .import_close(import_close),
        .import_idle(import_idle), .crossing_flush(crossing_flush_import),
        .host_write_valid(host_write_valid), .host_write_ready(host_write_ready),
        .host_write_address(host_write_address), .host_write_length(host_write_length),
        .host_data_valid(host_data_valid), .host_data_ready(host_data_ready), .host_data(host_data),
        .host_write_done(host_write_done), .import_lost_clear(import_lost_clear),
        .import_clear_epoch(import_clear_epoch), .import_lost(import_lost), .import_loss_count(import_loss_count),
        .import_words_written(import_words_written), .import_writes_outstanding(import_writes_outstanding));

    logic flash_register_write, flash_register_read; logic [7:0] flash_register_address;
    logic [31:0] flash_register_write_data, flash_register_read_data;
    logic seen_link_locked, seen_holdover, seen_genlock_locked;
    register_bus registers (
        .clk_memory(clk_memory), .reset_memory(reset_memory), .reset_power_on(reset_power_on_memory),
        .clk_pixel(clk_pixel), .reset_pixel(reset_pixel),
        .register_write(register_write), .register_read(register_read), .register_address(register_address),
        .register_write_data(register_write_data), .register_read_data(register_read_data),
        .register_read_valid(register_read_valid), .memory_ready(init_done), .protocol_error(protocol_error),
        .import_lost(import_lost), .reset_request(reset_request), .import_lost_clear(import_lost_clear),
        .import_clear_epoch(import_clear_epoch), .import_loss_count(import_loss_count),
        .import_words_written(import_words_written), .import_writes_outstanding(import_writes_outstanding),
        .player_command_valid(player_command_valid), .player_command(player_command),
        .player_clip_address(player_clip_address), .field_last_line(field_last_line),
        .field_first_line(field_first_line), .field_boundary(field_boundary),
        .player_state(player_state), .player_field(player_field),
        .row_slack_valid(row_slack_valid), .row_slack_lane(row_slack_lane), .row_slack(row_slack),
        .flash_register_write(flash_register_write), .flash_register_read(flash_register_read),
        .flash_register_address(flash_register_address), .flash_register_write_data(flash_register_write_data),
        .flash_register_read_data(flash_register_read_data),
        .link_locked(rx_locked), .link_present(clock_present), .link_rate(link_rate), .holdover(holdover),
        .training_failed(training_failed), .rate_unsupported(rate_unsupported),
        .sclk_aligned(left_sclk_aligned), .genlock_locked(phase_locked),
        .genlock_steering(steering), .genlock_phase(clock_phase), .underrun_count(player_underruns),
        .commits_applied(commits_applied), .link_counts(link_counts), .link_count_clear(link_count_clear),
        .seen_link_locked(seen_link_locked), .seen_holdover(seen_holdover),
        .seen_genlock_locked(seen_genlock_locked),
        .background_enable(background_enable), .clean1_select(clean1_select), .clean2_select(clean2_select),
        .key_clip(key_clip), .key_gain(key_gain), .key_opacity(key_opacity), .layer_enable(layer_enable),
        .key_source(key_source), .key_colour(key_colour), .committed_count(committed_count));

    flash_writer flash (.clk_memory(clk_memory), .reset_memory(reset_memory),
        .flash_register_write(flash_register_write), .flash_register_read(flash_register_read),
        .flash_register_address(flash_register_address), .flash_register_write_data(flash_register_write_data),
        .flash_register_read_data(flash_register_read_data),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .flash_wp_n(flash_wp_n),
        .flash_hold_n(flash_hold_n), .flash_sclk(), .reload_request(reload_request));

    status_leds #(.MILLISECOND(LED_MILLISECOND)) leds (
        .clk_memory(clk_memory), .reset_memory(reset_memory),
        .link_locked(seen_link_locked), .genlock_locked(seen_genlock_locked), .holdover(seen_holdover),
        .underrun_count(player_underruns), .host_burst(host_write_valid && host_write_ready), .led(led));

    logic unused_clock_status;
    assign unused_clock_status = ^clock_status;
endmodule
