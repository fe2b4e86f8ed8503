// Bridge FIFO bus interface

module bridge_fifo #(
    parameter int OUTPUT_STAGES = 1,
    parameter int INPUT_STAGES  = 1,
    parameter int RX_DEPTH_LOG2 = 12,
    parameter int TX_DEPTH_LOG2 = 4,
    parameter int RX_MARGIN     = 8,
    parameter int READ_BURST    = 64
) (
    input  logic        clk_bridge,
    input  logic        reset_bridge,
    input  logic        clk_memory,
    input  logic        reset_memory,

    input  logic [15:0] bridge_data_in,
    input  logic [1:0]  bridge_be_in,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic [15:0] bridge_data_out,
    output logic [1:0]  bridge_be_out,
    output logic        bridge_data_oe,
    output logic        bridge_wr_n,
    output logic        bridge_rd_n,
    output logic        bridge_oe_n,
    output logic        bridge_reset_n,

    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [26:0] rx_data,
    output logic        crossing_flush,
    output logic        crossing_flush_decoder,
    output logic        crossing_flush_import,

    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [15:0] tx_data
);

    localparam int ROUND_TRIP = OUTPUT_STAGES + INPUT_STAGES;

    // Never reset the bridge chip from here, because its reset stops the bridge clock
    assign bridge_reset_n = 1'b1;

    // Flush both sides when either side is reset
    // Each side has its own synchronizer, set at once by either reset and
    // released on its own clock, and everything on that side, the two FIFOs
    // included, is reset from its last stage. The far domain's reset then
    // reaches only these six flops through the OR, never the wide flush nets.
    logic crossing_request;
    assign crossing_request = reset_bridge | reset_memory;

    logic [1:0] bridge_flush_chain;
    logic       bridge_flush;
    always_ff @(posedge clk_bridge or posedge crossing_request) begin
        if (crossing_request)
            bridge_flush_chain <= 2'b11;
        else
            bridge_flush_chain <= {bridge_flush_chain[0], 1'b0};
    end
    assign bridge_flush = bridge_flush_chain[1];

    logic memory_flush_seed;
    logic memory_flush;
    (* keep *)
    always_ff @(posedge clk_memory or posedge crossing_request) begin
        if (crossing_request) begin
            memory_flush_seed <= 1'b1;
            memory_flush      <= 1'b1;
        end else begin
            memory_flush_seed <= 1'b0;
            memory_flush      <= memory_flush_seed;
        end
    end

    // Keep a memory-side copy for the answer FIFO, which sits beside the bridge
    // pins, far from the receive FIFO's read side and the decoder
    logic [1:0] answer_flush_chain;
    logic       answer_flush;
    (* keep *)
    always_ff @(posedge clk_memory or posedge crossing_request) begin
        if (crossing_request)
            answer_flush_chain <= 2'b11;
        else
            answer_flush_chain <= {answer_flush_chain[0], 1'b0};
    end
    assign answer_flush = answer_flush_chain[1];

    // Tell the memory side with a synchronous level that outlasts the FIFO flush
    // The chain and the level power up set, because the memory reset can end
    // before three memory clocks have filled the chain, and the flush must not
    // start undefined. The level is registered after the last two stages so
    // that the decoder and the DMA see a flop.
    /* verilator lint_off PROCASSINIT */
    logic [2:0] flush_sync = 3'b111;
    logic       flush_level = 1'b1;
    logic       flush_level_decoder = 1'b1;
    logic       flush_level_import = 1'b1;
    /* verilator lint_on PROCASSINIT */
    always_ff @(posedge clk_memory)
        flush_sync <= {flush_sync[1:0], memory_flush_seed};

    // Keep one copy of the level for the bridge side, one for the decoder and
    // one for the import DMA, so that each is placed beside its own loads. A
    // single flop beside the bridge pins reached the decoder through 2.9 ns of
    // routing.
    (* keep *)
    always_ff @(posedge clk_memory)
        flush_level <= flush_sync[1] | flush_sync[2];

    (* keep *)
    always_ff @(posedge clk_memory)
        flush_level_decoder <= flush_sync[1] | flush_sync[2];

    (* keep *)
    always_ff @(posedge clk_memory)
        flush_level_import <= flush_sync[1] | flush_sync[2];

    assign crossing_flush         = flush_level;
    assign crossing_flush_decoder = flush_level_decoder;
    assign crossing_flush_import  = flush_level_import;

    // Receive and answer FIFOs, each flushed on both sides by either reset
    // The receive FIFO holds 4,096 words because the scheduler takes no host
    // burst while it prefetches the first rows of a field (up to 55 us). With
    // the import DMA's 512 words it keeps the bus moving for 71 us at 200 MB/s.
    logic        rx_write;
    logic [19:0] rx_write_data;
    logic        rx_write_ready;
    logic [RX_DEPTH_LOG2:0] rx_level;
    logic [RX_DEPTH_LOG2:0] rx_read_level_unused;
    logic        rx_fifo_valid;
    logic        rx_fifo_pop;
    logic [19:0] rx_fifo_data;

    async_fifo #(
        .WIDTH(20),
        .ADDRESS_WIDTH(RX_DEPTH_LOG2),
        .EXTERNAL_FLUSH(1'b1)
    ) receive_fifo (
        .write_clk   (clk_bridge),
        .write_reset (bridge_flush),
        .write_valid (rx_write),
        .write_ready (rx_write_ready),
        .write_data  (rx_write_data),
        .write_level (rx_level),
        .read_clk    (clk_memory),
        .read_reset  (memory_flush),
        .read_valid  (rx_fifo_valid),
        .read_data   (rx_fifo_data),
        .read_pop    (rx_fifo_pop),
        .read_level  (rx_read_level_unused)
    );

    // Register the received word twice on its way to the packet decoder.
    // The first stage sits beside the block RAMs and the second beside the
    // decoder, which on the card lies about 50 columns away. Each stage has a
    // skid register, so the ready that crosses that distance is a flop and
    // the decoder's ready reaches only the second stage. Every stage is
    // cleared at once by either reset and released with the FIFO's read side
    // on the memory clock.
    logic        skid_valid;
    logic [19:0] skid_data;
    logic        staged_valid;
    logic [19:0] staged_data;
    logic        staged_free;
    logic        staged_take;
    logic        spare_valid;
    logic [26:0] spare_data;
    logic [26:0] staged_word;
    logic        output_free;

    assign rx_fifo_pop = rx_fifo_valid && !skid_valid;
    assign staged_free = !staged_valid || !spare_valid;
    assign staged_take = staged_valid && !spare_valid;
    assign output_free = !rx_valid || rx_ready;

    // Hold the popped word beside the block RAMs
    always_ff @(posedge clk_memory or posedge memory_flush) begin
        if (memory_flush) begin
            staged_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (staged_free) begin
            staged_valid <= skid_valid || rx_fifo_pop;
            skid_valid   <= 1'b0;
        end else if (rx_fifo_pop) begin
            skid_valid <= 1'b1;
        end
    end

    // Load each skid register at every transfer into it, because it is read
    // only while it is marked valid
    always_ff @(posedge clk_memory) begin
        if (staged_free)
            staged_data <= skid_valid ? skid_data : rx_fifo_data;
        if (rx_fifo_pop)
            skid_data <= rx_fifo_data;
    end

    // Decode the header fields, so that the decoder's state logic tests flags
    logic [3:0] staged_type;
    logic       staged_whole;
    logic       staged_write;
    logic       staged_memory;

    assign staged_type   = staged_data[15:12];
    assign staged_whole  = !staged_data[16];
    assign staged_write  = staged_type == 4'h1;
    assign staged_memory = staged_type == 4'h3 && staged_data[11:8] == 4'h0;

    assign staged_word[19:0] = staged_data;
    assign staged_word[20]   = staged_whole && staged_write;
    assign staged_word[21]   = staged_whole && staged_type == 4'h2 && staged_data[11:10] == 2'b00;
    assign staged_word[22]   = staged_whole && staged_type == 4'h2 && staged_data[11:10] != 2'b00;
    assign staged_word[23]   = staged_whole && staged_memory;
    assign staged_word[24]   = !staged_whole
                               || (!staged_data[17] && !staged_write && !staged_memory && staged_type != 4'h2);
    assign staged_word[25]   = staged_data[7:0] == 8'h00;
    assign staged_word[26]   = staged_data[15:9] == 7'h00;

    // Hand the word to the decoder
    always_ff @(posedge clk_memory or posedge memory_flush) begin
        if (memory_flush) begin
            rx_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            rx_valid    <= spare_valid || staged_take;
            spare_valid <= 1'b0;
        end else if (staged_take) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_memory) begin
        if (output_free)
            rx_data <= spare_valid ? spare_data : staged_word;
        if (staged_take)
            spare_data <= staged_word;
    end

    // Register the answer words on their way to the answer FIFO, which sits
    // beside the bridge pins, far from the decoder. A spare register takes a
    // word while the FIFO is full, so the decoder's ready is a flop and its
    // answer state reaches no FIFO pointer. The flush level clears both,
    // because it outlasts the FIFO's own flush.
    logic        answer_valid;
    logic [15:0] answer_data;
    logic        answer_spare_valid;
    logic [15:0] answer_spare;
    logic        answer_fifo_ready;
    logic        answer_push;
    logic        answer_free;

    assign tx_ready    = !answer_spare_valid;
    assign answer_push = tx_valid && !answer_spare_valid;
    assign answer_free = !answer_valid || answer_fifo_ready;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            answer_valid       <= 1'b0;
            answer_spare_valid <= 1'b0;
        end else if (crossing_flush) begin
            answer_valid       <= 1'b0;
            answer_spare_valid <= 1'b0;
        end else if (answer_free) begin
            answer_valid       <= answer_spare_valid || answer_push;
            answer_spare_valid <= 1'b0;
        end else if (answer_push) begin
            answer_spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_memory) begin
        if (answer_free)
            answer_data <= answer_spare_valid ? answer_spare : tx_data;
        if (!answer_free && answer_push)
            answer_spare <= tx_data;
    end

    logic        tx_pop;
    logic        tx_word_valid;
    logic [15:0] tx_word;
    logic [TX_DEPTH_LOG2:0] tx_write_level_unused;
    logic [TX_DEPTH_LOG2:0] tx_read_level_unused;

    async_fifo #(
        .WIDTH(16),
        .ADDRESS_WIDTH(TX_DEPTH_LOG2),
        .EXTERNAL_FLUSH(1'b1)
    ) answer_fifo (
        .write_clk   (clk_memory),
        .write_reset (answer_flush),
        .write_valid (answer_valid),
        .write_ready (answer_fifo_ready),
        .write_data  (answer_data),
        .write_level (tx_write_level_unused),
        .read_clk    (clk_bridge),
        .read_reset  (bridge_flush),
        .read_valid  (tx_word_valid),
        .read_data   (tx_word),
        .read_pop    (tx_pop),
        .read_level  (tx_read_level_unused)
    );

    // Bus sequencer
    typedef enum logic [2:0] {
        IDLE,
        READ_OPEN,
        READ,
        TURN,
        WRITE,
        WRITE_WAIT
    } bus_state_t;

    bus_state_t  bus_state;
    logic        read_strobe;
    logic        write_strobe;
    logic [ROUND_TRIP-1:0] read_history;
    logic [ROUND_TRIP-1:0] write_history;
    logic [1:0]  turn_count;
    logic [7:0]  burst_count;
    logic        rx_room;
    logic        answer_full;
    logic [15:0] answer_word;
    logic        answer_judged;
    logic        answer_accepted;

    assign rx_room = rx_level <= (RX_DEPTH_LOG2 + 1)'((1 << RX_DEPTH_LOG2) - RX_MARGIN);

    // Capture a word at every edge where RD_N and RXF_N were both low
    logic word_arrived;
    logic partial_in;
    assign word_arrived  = read_history[ROUND_TRIP-1] && !bridge_rxf_n;
    assign rx_write      = word_arrived && rx_write_ready;
    assign partial_in    = bridge_be_in != 2'b11;

    // Mark whole words 0x0000, 0xC3C3 and 0xF5A5 for the decoder
    // The marks travel through the FIFO because a 20-bit word lets the 4,096
    // entries map to five block RAMs side by side. A 17-bit word is split in
    // depth, which puts a multiplexer after the block RAM outputs on the
    // memory clock.
    assign rx_write_data = {!partial_in && bridge_data_in == 16'h0000,
                            !partial_in && bridge_data_in == 16'hC3C3,
                            !partial_in && bridge_data_in == 16'hF5A5,
                            partial_in, bridge_data_in};

    // Judge each answer word at the edge where the bridge saw its WR_N
    assign answer_judged   = write_history[ROUND_TRIP-1];
    assign answer_accepted = answer_judged && !bridge_txe_n;

    assign tx_pop      = tx_word_valid && !answer_full;
    assign bridge_rd_n = !read_strobe;
    assign bridge_wr_n = !write_strobe;

    always_ff @(posedge clk_bridge or posedge bridge_flush) begin
        if (bridge_flush) begin
            answer_full <= 1'b0;
            answer_word <= '0;
        end else if (tx_pop) begin
            answer_full <= 1'b1;
            answer_word <= tx_word;
        end else if (answer_accepted) begin
            answer_full <= 1'b0;
        end
    end

    // Send every answer word with both bytes enabled
    assign bridge_be_out = 2'b11;

    always_ff @(posedge clk_bridge or posedge bridge_flush) begin
        if (bridge_flush) begin
            bus_state       <= IDLE;
            read_strobe     <= 1'b0;
            write_strobe    <= 1'b0;
            read_history    <= '0;
            write_history   <= '0;
            turn_count      <= '0;
            burst_count     <= '0;
            bridge_oe_n     <= 1'b1;
            bridge_data_oe  <= 1'b0;
            bridge_data_out <= '0;
        end else begin
            read_history  <= {read_history[ROUND_TRIP-2:0], read_strobe};
            write_history <= {write_history[ROUND_TRIP-2:0], write_strobe};
            write_strobe  <= 1'b0;

            case (bus_state)
                IDLE: begin
                    burst_count <= '0;
                    if ((answer_full || tx_word_valid) && !bridge_txe_n) begin
                        bridge_data_oe <= 1'b1;
                        bus_state      <= WRITE;
                    end else if (!bridge_rxf_n && rx_room) begin
                        bridge_oe_n <= 1'b0;
                        bus_state   <= READ_OPEN;
                    end
                end

                // Give the bridge one cycle to drive the bus before RD_N
                READ_OPEN: begin
                    read_strobe <= 1'b1;
                    bus_state   <= READ;
                end

                READ: begin
                    burst_count <= burst_count + 8'd1;
                    if (bridge_rxf_n || !rx_room
                        || ((answer_full || tx_word_valid) && burst_count >= 8'(READ_BURST))) begin
                        read_strobe <= 1'b0;
                        bridge_oe_n <= 1'b1;
                        turn_count  <= '0;
                        bus_state   <= TURN;
                    end
                end

                // Wait for the bridge to release the bus and for words in flight
                TURN: begin
                    turn_count <= turn_count + 2'd1;
                    if (turn_count == 2'd3)
                        bus_state <= IDLE;
                end

                WRITE: begin
                    if (answer_full && !bridge_txe_n) begin
                        bridge_data_out <= answer_word;
                        write_strobe    <= 1'b1;
                        bus_state       <= WRITE_WAIT;
                    end else if (bridge_txe_n || (!answer_full && !tx_word_valid)) begin
                        bridge_data_oe <= 1'b0;
                        bus_state      <= IDLE;
                    end
                end

                // Send one word per round trip so that a refused word is never overtaken
                WRITE_WAIT:
                    if (answer_judged)
                        bus_state <= WRITE;

                default:
                    bus_state <= IDLE;
            endcase
        end
    end

endmodule
