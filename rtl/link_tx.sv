// Link transmitter framing

module link_tx #(
    parameter int ACTIVE_LINES = 540,
    parameter bit FIXED_PHASE = 1'b1
) (
    input  logic            clk_pixel,
    input  logic            reset_pixel,
    input  logic            rate,
    input  logic [9:0]      y,
    input  logic [9:0]      cb,
    input  logic [9:0]      cr,
    input  logic [9:0]      key,
    input  logic            active,
    input  logic            line_start,
    input  logic            field,
    input  logic [10:0]     line,

    input  logic            clk_sclk,
    input  logic            reset_sclk,
    input  logic            sclk_phase,
    output logic [4:0][3:0] tx_bits,
    output logic            tx_underflow
);

    // Raster line layout
    localparam logic [10:0] ACTIVE_END1 = 11'(ACTIVE_LINES + 20);
    localparam logic [10:0] ACTIVE_TOP2 = 11'(ACTIVE_LINES + 44);
    localparam logic [10:0] ACTIVE_END2 = 11'(2 * ACTIVE_LINES + 43);

    localparam int ALIGN_CLOCKS = 3;
    localparam logic [31:0] TRAINING [4] = '{32'h5555_5555, 32'h3333_3333,
                                             32'h0F0F_0F0F, 32'hF0F0_F0F0};

    // Register the stream
    logic [9:0]  y_in, cb_in, cr_in, key_in;
    logic        active_in, line_start_in, field_in;
    logic [10:0] line_in;

    logic        blank_in;

    always_ff @(posedge clk_pixel) begin
        blank_in <= !((line >= 11'd21 && line <= ACTIVE_END1) || (line >= ACTIVE_TOP2 && line <= ACTIVE_END2));
        y_in   <= y;
        cb_in  <= cb;
        cr_in  <= cr;
        key_in <= key;
        line_in <= line;
        field_in <= field;
        active_in <= active;
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) line_start_in <= 1'b0;
        else             line_start_in <= line_start;
    end

    // Count clocks within the line
    logic [11:0] position;
    logic [11:0] line_length;
    logic [11:0] sav_position;

    assign line_length  = rate ? 12'd2200 : 12'd2640;
    assign sav_position = line_length - 12'd1921;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel)                           position <= '0;
        else if (line_start)                       position <= '0;
        else if (position >= line_length - 12'd1)  position <= '0;
        else                                       position <= position + 12'd1;
    end

    logic [11:0] word_position;
    assign word_position = position;

    // Latch the line's timing bits at its start
    logic [10:0] line_number;
    logic        field_bit, blank_bit;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            line_number <= 11'd1;
            field_bit <= 1'b0;
            blank_bit <= 1'b1;
        end else if (line_start_in) begin
            line_number <= line_in;
            field_bit <= field_in;
            blank_bit <= blank_in;
        end
    end

    logic [10:0] line_now;
    logic        field_now, blank_line;

    assign line_now   = line_start_in ? line_in : line_number;
    assign field_now  = line_start_in ? field_in : field_bit;
    assign blank_line = line_start_in ? blank_in : blank_bit;

    // Pick the payload of an active word
    logic [29:0] active_payload;
    logic        in_active_words;

    assign in_active_words = word_position > sav_position;

    always_comb begin
        if (blank_line || !active_in)
            active_payload = {10'd64, 10'd512, 10'd64};
        else
            active_payload = {key_in, word_position[0] ? cr_in : cb_in, y_in};
    end

    // Pick the word's payload
    logic [15:0] crc_running, crc_line, crc_next;
    logic [30:0] payload;
    logic        training;

    always_comb begin
        training = 1'b0;
        payload = {1'b1, 2'd1, 28'd0};
        if (word_position == 12'd0)
            payload = {1'b1, 2'd0, field_now, blank_line, 26'd0};
        else if (word_position == 12'd1)
            payload = {1'b1, 2'd2, 17'd0, line_now};
        else if (word_position == 12'd2)
            payload = {1'b1, 2'd3, 12'd0, crc_line};
        else if (word_position <= 12'd258)
            training = 1'b1;
        else if (word_position == sav_position)
            payload = {1'b1, 2'd0, field_now, blank_line, 1'b1, 25'd0};
        else if (in_active_words)
            payload = {1'b0, active_payload};
    end

    logic [30:0] payload_held;
    logic        training_held;
    logic [1:0]  training_index;
    logic        crc_first, crc_enable;

    always_ff @(posedge clk_pixel) begin
        payload_held <= payload;
        training_index <= 2'(word_position - 12'd3);
        crc_first <= word_position == sav_position + 12'd1;
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            training_held <= 1'b1;
            crc_enable <= 1'b0;
        end else begin
            training_held <= training;
            crc_enable <= in_active_words;
        end
    end

    // Run the line check a clock behind the payload

    always_comb begin
        crc_next = crc_first ? 16'hFFFF : crc_running;
        for (int i = 0; i < 30; i++)
            crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ payload_held[i]) ? 16'h1021 : 16'h0000);
    end

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            crc_running <= 16'hFFFF;
            crc_line <= 16'hFFFF;
        end else begin
            if (crc_enable) crc_running <= crc_next;
            if (word_position == 12'd1) crc_line <= crc_running;
        end
    end

    // Add the parity
    logic [31:0] word;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel)        word <= TRAINING[0];
        else if (training_held) word <= TRAINING[training_index];
        else                    word <= {~^payload_held, payload_held};
    end

    // Hand the word to the SCLK side
    logic [31:0] sclk_word;
    logic        sclk_word_first;

    generate
        if (FIXED_PHASE) begin : g_fixed
            // Delay the word by the right-side FIFO's mean latency, so that
            // the clean outputs stay within a pixel clock of the program.
            logic [31:0] word_delay [ALIGN_CLOCKS];

            always_ff @(posedge clk_pixel) begin
                word_delay[0] <= word;
                for (int i = 1; i < ALIGN_CLOCKS; i++) word_delay[i] <= word_delay[i - 1];
            end

            // Take the word on the SCLK edge in the middle of the pixel
            // clock, which leaves half a pixel clock of setup and hold on the
            // fixed-phase transfer.
            always_ff @(posedge clk_sclk) begin
                if (sclk_phase) sclk_word <= word_delay[ALIGN_CLOCKS - 1];
            end

            always_ff @(posedge clk_sclk or posedge reset_sclk) begin
                if (reset_sclk) sclk_word_first <= 1'b0;
                else            sclk_word_first <= sclk_phase;
            end

            assign tx_underflow = 1'b0;
        end else begin : g_fifo
            logic half;
            logic fifo_valid;
            logic [31:0] fifo_word;

            // Keep the pixel reset away from the FIFO. Its training words
            // then reach the clean link at the program's latency, and only a
            // right SCLK reset restarts the FIFO.
            link_word_fifo fifo (
                .clk_write(clk_pixel),
                .write_data(word),
                .clk_read(clk_sclk),
                .reset_read(reset_sclk),
                .read_enable(!half),
                .read_data(fifo_word),
                .read_valid(fifo_valid)
            );

            always_ff @(posedge clk_sclk or posedge reset_sclk) begin
                if (reset_sclk) begin
                    half <= 1'b0;
                    tx_underflow <= 1'b0;
                end else begin
                    half <= fifo_valid ? !half : 1'b0;
                    tx_underflow <= half && !fifo_valid;
                end
            end

            always_ff @(posedge clk_sclk) begin
                if (!half) sclk_word <= fifo_word;
            end

            assign sclk_word_first = half;
        end
    endgenerate

    // Split into nibbles, clock pair 1111 then 0000
    always_ff @(posedge clk_sclk or posedge reset_sclk) begin
        if (reset_sclk) begin
            tx_bits <= '0;
        end else if (sclk_word_first) begin
            for (int p = 0; p < 4; p++) tx_bits[p] <= sclk_word[8 * p +: 4];
            tx_bits[4] <= 4'b1111;
        end else begin
            for (int p = 0; p < 4; p++) tx_bits[p] <= sclk_word[8 * p + 4 +: 4];
            tx_bits[4] <= 4'b0000;
        end
    end

endmodule

// Dual-clock word FIFO for the right-side links

module link_word_fifo #(
    parameter int DEPTH_LOG2 = 3,
    parameter int START_LEVEL = 2
) (
    input  logic        clk_write,
    input  logic [31:0] write_data,
    input  logic        clk_read,
    input  logic        reset_read,
    input  logic        read_enable,
    output logic [31:0] read_data,
    output logic        read_valid
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [31:0] storage [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer, write_gray;
    logic [DEPTH_LOG2:0] read_pointer, read_gray;
    logic [DEPTH_LOG2:0] read_gray_sync [2];
    logic [DEPTH_LOG2:0] write_gray_sync [2];

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
        logic [DEPTH_LOG2:0] result;
        result[DEPTH_LOG2] = value[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
        return result;
    endfunction

    // Release the writer two clocks after the reader
    // The read side's reset sets both sides at once. The writer then starts
    // only after the reader has left reset, so the reader always starts at
    // the same level whichever reset of the card ends last.
    (* async_reg = "true" *) logic [1:0] write_reset_sync;
    logic                reset_write;

    always_ff @(posedge clk_write or posedge reset_read) begin
        if (reset_read) write_reset_sync <= '1;
        else            write_reset_sync <= {write_reset_sync[0], 1'b0};
    end

    assign reset_write = write_reset_sync[1];

    // Write every pixel clock while there is room
    logic [DEPTH_LOG2:0] read_pointer_seen;
    logic                full;

    assign read_pointer_seen = from_gray(read_gray_sync[1]);
    assign full = (write_pointer - read_pointer_seen) == DEPTH[DEPTH_LOG2:0];

    always_ff @(posedge clk_write) begin
        if (!full) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge clk_write or posedge reset_write) begin
        if (reset_write) begin
            write_pointer <= '0;
            write_gray <= '0;
            read_gray_sync[0] <= '0;
            read_gray_sync[1] <= '0;
        end else begin
            read_gray_sync[0] <= read_gray;
            read_gray_sync[1] <= read_gray_sync[0];
            if (!full) begin
                write_pointer <= write_pointer + 1'b1;
                write_gray <= to_gray(write_pointer + 1'b1);
            end
        end
    end

    // Start reading at a level of two words
    logic [DEPTH_LOG2:0] write_pointer_seen;
    logic [DEPTH_LOG2:0] level;
    logic                running;

    assign write_pointer_seen = from_gray(write_gray_sync[1]);
    assign level = write_pointer_seen - read_pointer;
    assign read_valid = running && level != '0;
    assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk_read or posedge reset_read) begin
        if (reset_read) begin
            read_pointer <= '0;
            read_gray <= '0;
            running <= 1'b0;
            write_gray_sync[0] <= '0;
            write_gray_sync[1] <= '0;
        end else begin
            write_gray_sync[0] <= write_gray;
            write_gray_sync[1] <= write_gray_sync[0];
            if (level >= START_LEVEL[DEPTH_LOG2:0])
                running <= 1'b1;
            else if (level == '0)
                running <= 1'b0;
            if (read_enable && read_valid) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray <= to_gray(read_pointer + 1'b1);
            end
        end
    end

endmodule
