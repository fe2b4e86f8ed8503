// Mixer link for the four-state run

`timescale 1ps / 1ps

module xcheck_link #(
    parameter int ACTIVE_LINES = 4,
    parameter real OFFSET_PPM = 7.0
) (
    input  logic       rate,
    input  logic       connected,
    output logic       clock_pair,
    output logic [3:0] data_pairs,
    output int         current_line
);

    localparam logic [31:0] CONTROL = 32'h4000_0000;
    localparam int ACTIVE_WIDTH = 1920;
    localparam int TRAINING_START = 3;
    localparam int TRAINING_WORDS = 256;
    localparam int FRAME_LINES = 2 * ACTIVE_LINES + 45;

    function automatic logic [31:0] with_parity(logic [31:0] word);
        word[31] = 1'b0;
        word[31] = ~^word;
        return word;
    endfunction

    function automatic bit active_line(int line);
        return (line >= 21 && line < 21 + ACTIVE_LINES)
               || (line >= ACTIVE_LINES + 44 && line < 2 * ACTIVE_LINES + 44);
    endfunction

    function automatic logic [31:0] timing_word(int line, bit start_of_active);
        logic [31:0] word;
        word = CONTROL;
        word[27] = line >= ACTIVE_LINES + 24;
        word[26] = !active_line(line);
        word[25] = start_of_active;
        return with_parity(word);
    endfunction

    function automatic logic [15:0] crc_update(logic [15:0] crc, logic [31:0] word);
        for (int b = 0; b < 30; b++)
            crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[b]) ? 16'h1021 : 16'h0000);
        return crc;
    endfunction

    // Word at a position of a line: timing words, training pattern, filler and a ramp in
    // the active lines, black in the others
    logic [15:0] line_crc = 16'hFFFF, previous_crc = 16'hFFFF;

    function automatic logic [31:0] word_at(int line, int position, int sav);
        logic [7:0] training_byte;
        int luma, chroma, key;
        if (position == 0) return timing_word(line, 1'b0);
        if (position == 1) return with_parity(CONTROL | (32'd2 << 28) | 32'(line));
        if (position == 2) return with_parity(CONTROL | (32'd3 << 28) | 32'(previous_crc));
        if (position < TRAINING_START + TRAINING_WORDS) begin
            case ((position - TRAINING_START) % 4)
                0: training_byte = 8'h55;
                1: training_byte = 8'h33;
                2: training_byte = 8'h0F;
                default: training_byte = 8'hF0;
            endcase
            return {4{training_byte}};
        end
        if (position < sav) return with_parity(CONTROL | (32'd1 << 28));
        if (position == sav) return timing_word(line, 1'b1);
        luma = 64;
        chroma = 512;
        key = 64;
        if (active_line(line)) begin
            luma = 64 + (position + 7 * line) % 876;
            chroma = 64 + (3 * position) % 896;
            key = 64 + (position / 2) % 876;
        end
        return with_parity(32'(luma) | (32'(chroma) << 10) | (32'(key) << 20));
    endfunction

    // Lines to skip at the next line end, set by the testbench, so that a returning link
    // carries other line numbers than the held raster expects and the card must re-phase
    int skip_lines = 0;

    // Hold every pair low while the cable is pulled. The timeline runs on, so the link
    // returns at whatever point of its line it has reached.
    logic [4:0] pins;
    assign {clock_pair, data_pairs} = connected ? pins : 5'b00000;

    // Send the words, each pair changing only when its bit changes
    initial begin
        real edge_time, period, at;
        int line_clocks, sav;
        logic [31:0] word;
        logic [4:0] value;
        pins = '0;
        current_line = 1;
        edge_time = 1000.0;
        forever begin
            line_clocks = rate ? 2200 : 2640;
            sav = line_clocks - ACTIVE_WIDTH - 1;
            period = 1.0e12 / ((rate ? 74.25e6 / 1.001 : 74.25e6) * (1.0 + OFFSET_PPM * 1.0e-6));
            line_crc = 16'hFFFF;
            for (int position = 0; position < line_clocks; position++) begin
                word = word_at(current_line, position, sav);
                if (position > sav) line_crc = crc_update(line_crc, word);
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    value = {bit_index < 4, word[24 + bit_index], word[16 + bit_index], word[8 + bit_index],
                             word[bit_index]};
                    if (value != pins) begin
                        at = edge_time + bit_index * period / 8.0;
                        if (at > $realtime) #(at - $realtime);
                        pins = value;
                    end
                end
                edge_time = edge_time + period;
            end
            previous_crc = line_crc;
            current_line = (current_line + skip_lines) % FRAME_LINES + 1;
            skip_lines = 0;
        end
    end

endmodule
