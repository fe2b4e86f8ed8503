// Host packet decoder

module packet_decoder (
    input  logic        clk_memory,
    input  logic        reset_memory,

    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [26:0] rx_data,
    input  logic        crossing_flush,

    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [15:0] tx_data,

    output logic        register_write,
    output logic        register_read,
    output logic [9:0]  register_address,
    output logic [31:0] register_write_data,
    input  logic [31:0] register_read_data,
    input  logic        register_read_valid,

    output logic        import_valid,
    input  logic        import_ready,
    output logic [24:0] import_address,
    output logic [95:0] import_data,
    output logic        import_last,
    output logic        import_close,
    input  logic        import_idle,

    output logic        protocol_error,
    output logic        discarding
);

    localparam logic [15:0] RESYNC_FIRST = 16'hF5A5;

    typedef enum logic [3:0] {
        DISCARD,
        HEADER,
        RESYNC_CHECK,
        WRITE_LOW,
        WRITE_HIGH,
        WRITE_FENCE,
        READ_WAIT,
        ANSWER,
        ADDRESS_LOW,
        ADDRESS_HIGH,
        MEMORY_DATA
    } state_t;

    state_t      state;
    logic        marker_seen;
    logic        stuffing_due;
    logic        close_pending;
    logic [11:0] header_address;
    logic [31:0] value;
    logic [1:0]  answer_index;
    logic [24:0] word_address;
    logic [8:0]  words_left;
    logic        last_word;
    logic        import_quiet;
    logic [2:0]  part_index;
    logic        last_part;
    logic [79:0] parts;

    logic [15:0] word;
    logic        partial;
    logic        take;
    logic        flush_pending;

    assign word    = rx_data[15:0];
    assign partial = rx_data[16];

    // Classify the word for the packet states
    logic        in_packet;
    logic        is_marker;
    logic        is_second;
    logic        is_stuffing;
    logic        packet_take;
    logic        packet_marker;
    logic        packet_resync;
    logic        packet_malformed;
    logic [15:0] packet_word;

    always_comb begin
        case (state)
            WRITE_LOW, WRITE_HIGH, ADDRESS_LOW, ADDRESS_HIGH, MEMORY_DATA: in_packet = 1'b1;
            default:                                                       in_packet = 1'b0;
        endcase
    end

    // Take the whole-word marks and header flags that the bridge FIFO sets
    logic is_write_header;
    logic is_bus_read;
    logic is_unmapped_read;
    logic is_memory_header;
    logic is_bad_header;
    logic is_count_zero;
    logic is_high_zero;

    assign is_marker        = rx_data[17];
    assign is_second        = rx_data[18];
    assign is_stuffing      = rx_data[19];
    assign is_write_header  = rx_data[20];
    assign is_bus_read      = rx_data[21];
    assign is_unmapped_read = rx_data[22];
    assign is_memory_header = rx_data[23];
    assign is_bad_header    = rx_data[24];
    assign is_count_zero    = rx_data[25];
    assign is_high_zero     = rx_data[26];

    // Accept words only in states that consume them, and none during a flush.
    // The sixth part waits while a memory word is still pending for the
    // import DMA. Testing the pending word alone, and not the DMA's ready,
    // keeps the DMA out of this path and costs no rate, because a memory word
    // takes six transfers.
    logic flow;
    logic part_held;

    assign flow      = rx_valid && !crossing_flush;
    assign part_held = state == MEMORY_DATA && last_part && import_valid;

    always_comb begin
        case (state)
            WRITE_FENCE, READ_WAIT, ANSWER: rx_ready = 1'b0;
            default:                        rx_ready = !crossing_flush && !part_held;
        endcase
    end
    assign take = rx_valid && rx_ready;

    // A packet word 0xF5A5 is held until its stuffing word arrives, and only
    // then taken as data, because a following 0xC3C3 makes it a resync. The
    // terms are spelled out from registers to keep the enables shallow.
    logic packet_flow;

    assign packet_flow      = flow && in_packet && !part_held;
    assign packet_word      = stuffing_due ? RESYNC_FIRST : word;
    assign packet_take      = packet_flow && (stuffing_due ? is_stuffing : !partial && !is_marker);
    assign packet_marker    = packet_flow && !stuffing_due && is_marker;
    assign packet_resync    = packet_flow && stuffing_due && is_second;
    assign packet_malformed = packet_flow && (partial || (stuffing_due && !is_stuffing && !is_second));

    // Close the open import burst of an abandoned memory write once its last
    // complete word has been taken
    assign import_close = close_pending && !import_valid;

    // Answer words
    always_comb begin
        case (answer_index)
            2'd0:    tx_data = {4'h2, header_address};
            2'd1:    tx_data = value[15:0];
            default: tx_data = value[31:16];
        endcase
    end
    assign tx_valid = (state == ANSWER);

    assign register_address    = header_address[9:0];
    assign register_write_data = value;
    assign discarding          = (state == DISCARD);

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            state           <= DISCARD;
            marker_seen     <= 1'b0;
            stuffing_due    <= 1'b0;
            close_pending   <= 1'b0;
            header_address  <= '0;
            value           <= '0;
            answer_index    <= '0;
            word_address    <= '0;
            words_left      <= '0;
            last_word       <= 1'b0;
            part_index      <= '0;
            last_part       <= 1'b0;
            parts           <= '0;
            register_write  <= 1'b0;
            register_read   <= 1'b0;
            import_valid    <= 1'b0;
            import_address  <= '0;
            import_data     <= '0;
            import_last     <= 1'b0;
            protocol_error  <= 1'b0;
        end else begin
            register_write <= 1'b0;
            register_read  <= 1'b0;
            protocol_error <= 1'b0;

            // Release the memory word once the import DMA takes it
            if (import_valid && import_ready)
                import_valid <= 1'b0;

            case (state)
                DISCARD:
                    if (take) begin
                        if (marker_seen && is_second)
                            state <= HEADER;
                        marker_seen <= !partial && word == RESYNC_FIRST;
                    end

                HEADER:
                    if (take) begin
                        header_address <= word[11:0];
                        if (is_bad_header) begin
                            protocol_error <= 1'b1;
                            marker_seen    <= 1'b0;
                            state          <= DISCARD;
                        end else if (is_marker) begin
                            state <= RESYNC_CHECK;
                        end else if (is_write_header) begin
                            state <= WRITE_LOW;
                        end else if (is_memory_header) begin
                            words_left <= {1'b0, word[7:0]} + 9'd1;
                            last_word  <= is_count_zero;
                            state      <= ADDRESS_LOW;
                        end else if (is_unmapped_read) begin
                            // Read unmapped addresses as zero without a bus cycle
                            value        <= '0;
                            answer_index <= '0;
                            state        <= ANSWER;
                        end else if (is_bus_read) begin
                            register_read <= 1'b1;
                            state         <= READ_WAIT;
                        end
                    end

                RESYNC_CHECK:
                    if (take) begin
                        if (is_second) begin
                            state <= HEADER;
                        end else begin
                            protocol_error <= 1'b1;
                            marker_seen    <= is_marker;
                            state          <= DISCARD;
                        end
                    end

                WRITE_LOW:
                    if (packet_take) begin
                        value[15:0] <= packet_word;
                        state       <= WRITE_HIGH;
                    end

                WRITE_HIGH:
                    if (packet_take) begin
                        value[31:16] <= packet_word;
                        state        <= WRITE_FENCE;
                    end

                // Hold the write until every earlier memory write is complete
                WRITE_FENCE:
                    if (import_quiet && !import_valid && !crossing_flush) begin
                        register_write <= (header_address[11:10] == 2'b00);
                        marker_seen    <= 1'b0;
                        state          <= flush_pending ? DISCARD : HEADER;
                    end

                READ_WAIT:
                    if (register_read_valid) begin
                        value        <= register_read_data;
                        answer_index <= '0;
                        state        <= ANSWER;
                    end

                ANSWER:
                    if (tx_ready) begin
                        answer_index <= answer_index + 2'd1;
                        if (answer_index == 2'd2)
                            state <= HEADER;
                    end

                ADDRESS_LOW:
                    if (packet_take) begin
                        word_address[15:0] <= packet_word;
                        state              <= ADDRESS_HIGH;
                    end

                ADDRESS_HIGH:
                    if (packet_take) begin
                        word_address[24:16] <= packet_word[8:0];
                        part_index          <= '0;
                        last_part           <= 1'b0;
                        if (stuffing_due || !is_high_zero) begin
                            protocol_error <= 1'b1;
                            marker_seen    <= 1'b0;
                            state          <= DISCARD;
                        end else begin
                            state <= MEMORY_DATA;
                        end
                    end

                MEMORY_DATA:
                    if (packet_take) begin
                        if (last_part) begin
                            import_valid   <= 1'b1;
                            import_data    <= {packet_word, parts};
                            import_address <= word_address;
                            import_last    <= last_word;
                            word_address   <= word_address + 25'd1;
                            words_left     <= words_left - 9'd1;
                            last_word      <= words_left == 9'd2;
                            part_index     <= '0;
                            last_part      <= 1'b0;
                            if (last_word)
                                state <= HEADER;
                        end else begin
                            parts      <= {packet_word, parts[79:16]};
                            part_index <= part_index + 3'd1;
                            last_part  <= part_index == 3'd4;
                        end
                    end

                default:
                    state <= DISCARD;
            endcase

            // Hold a packet word 0xF5A5 for its stuffing word
            if (packet_marker)
                stuffing_due <= 1'b1;
            else if (take)
                stuffing_due <= 1'b0;

            // Abandon the packet on a resync inside it
            if (packet_resync) begin
                protocol_error <= 1'b1;
                state          <= HEADER;
            end

            // Discard after a malformed packet word. A 0xF5A5 that made the
            // packet malformed may still begin the resync that ends the discard.
            if (packet_malformed) begin
                protocol_error <= 1'b1;
                marker_seen    <= is_marker;
                state          <= DISCARD;
            end

            if ((packet_resync || packet_malformed) && state == MEMORY_DATA)
                close_pending <= 1'b1;
            else if (!import_valid)
                close_pending <= 1'b0;

            // Drop the packet in hand when the crossing is flushed
            if (crossing_flush) begin
                marker_seen   <= 1'b0;
                stuffing_due  <= 1'b0;
                close_pending <= 1'b0;
                import_valid  <= 1'b0;
                if (state != WRITE_FENCE)
                    state <= DISCARD;
            end
        end
    end

    // Register the import DMA's idle flag, so that its wide test stays out of
    // the decoder's next-state logic. It may lag by one clock because no
    // word enters the DMA unless import_valid was set in the clock before.
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory)
            import_quiet <= 1'b0;
        else
            import_quiet <= import_idle && !import_valid;
    end

    // Finish a complete register write caught by a flush, then discard
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory)
            flush_pending <= 1'b0;
        else if (crossing_flush && state == WRITE_FENCE)
            flush_pending <= 1'b1;
        else if (state != WRITE_FENCE)
            flush_pending <= 1'b0;
    end

endmodule
