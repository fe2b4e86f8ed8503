// Link receiver for the card's outputs, bit level

module link_sink #(
    parameter int LINK = 0
) (
    input  logic       clock_pair,
    input  logic [3:0] data_pairs,
    input  logic       enable
);
    timeunit 1ps;
    timeprecision 1ps;

    import "DPI-C" function void output_word(int link, int unsigned word);

    // Output EAV times by line number, and the newest EAV
    real    eav_time [int];
    int     eav_count = 0;
    int     eav_line = 0;
    real    eav_at = 0.0;
    longint words = 0;
    logic [31:0] last_word = '0;
    int     last_line = 0;
    logic   previous_eav = 1'b0;

    // Framing: lines whose EAV does not follow T words after the last, and the
    // shortest and longest word periods since the last clear
    int     line_clocks = 2200;
    longint since_eav = -1;
    int     breaks = 0;
    longint eavs = 0;
    real    shortest_period = 1.0e9;
    real    longest_period = 0.0;

    // Training run ahead of a restarted transmitter's first line: words 0x55555555,
    // one word 0x33333333, then the EAV and line number of line 1. A run that starts
    // where the cut line carries its own training word 0x55555555 may hold that word,
    // which no receiver can tell from the first word of the reset.
    int     run_length = 0;
    longint run_position = 0;
    int     held_length = 0;
    bit     held_shared = 1'b0;
    real    held_end = 0.0;
    int     since_held = 3;
    int     reset_runs = 0;
    int     reset_run_length = 0;
    bit     reset_run_shared = 1'b0;
    real    reset_run_end = 0.0;

    function automatic void clear_framing();
        breaks = 0;
        shortest_period = 1.0e9;
        longest_period = 0.0;
    endfunction

    // Record every data transition, so that sampling adds no time steps of its own
    real  change_time [4][$];
    logic change_value [4][$];
    logic start_value [4];

    for (genvar pair = 0; pair < 4; pair++) begin : watch
        always @(data_pairs[pair]) begin
            change_time[pair].push_back($realtime);
            change_value[pair].push_back(data_pairs[pair]);
        end
    end

    // Rebuild the word that ends at each rising edge of the clock pair from its bit centres
    real last_edge = -1.0;
    always @(posedge clock_pair) begin
        real edge_time;
        logic [31:0] word;
        edge_time = $realtime;
        if (last_edge >= 0.0 && edge_time - last_edge < 20000.0) begin
            for (int pair = 0; pair < 4; pair++) begin
                logic value;
                value = start_value[pair];
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    real centre;
                    centre = last_edge + (real'(bit_index) + 0.5) * (edge_time - last_edge) / 8.0;
                    while (change_time[pair].size() != 0 && change_time[pair][0] <= centre) begin
                        void'(change_time[pair].pop_front());
                        value = change_value[pair].pop_front();
                    end
                    word[8 * pair + bit_index] = value;
                end
                start_value[pair] = value;
            end
            take(word, last_edge, edge_time - last_edge);
        end

        // Keep only transitions that belong to the word now starting
        for (int pair = 0; pair < 4; pair++)
            while (change_time[pair].size() != 0 && change_time[pair][0] < edge_time) begin
                void'(change_time[pair].pop_front());
                start_value[pair] = change_value[pair].pop_front();
            end
        last_edge = edge_time;
    end

    function automatic void take(logic [31:0] word, real word_start, real word_period);
        logic eav;
        words++;
        last_word = word;
        if (word_period < shortest_period) shortest_period = word_period;
        if (word_period > longest_period) longest_period = word_period;
        eav = word[30] && word[29:28] == 2'd0 && !word[25] && ^word;
        if (since_eav >= 0) since_eav++;
        if (eav) begin
            if (since_eav >= 0 && since_eav != longint'(line_clocks)) begin
                breaks++;
                if (breaks <= 4)
                    $display("link_sink %0d: line after %0d ended after %0d words at %0.3f ms", LINK, last_line,
                             since_eav, word_start * 1.0e-9);
            end
            since_eav = 0;
            eavs++;
        end
        if (previous_eav && word[30] && word[29:28] == 2'd2) begin
            last_line = int'(word[10:0]);
            eav_time[last_line] = word_start - word_period;
            eav_line = last_line;
            eav_at = word_start - word_period;
            eav_count++;
            if (last_line == 1 && since_held == 1) begin
                reset_runs++;
                reset_run_length = held_length;
                reset_run_shared = held_shared;
                reset_run_end = held_end;
            end
        end

        // Hold a training run that 0x33333333 ends, for the two words after it
        if (since_held < 3) since_held++;
        if (word == 32'h3333_3333 && run_length > 0) begin
            held_length = run_length;
            held_shared = run_position >= 3 && run_position <= 258 && run_position % 4 == 3;
            held_end = word_start;
            since_held = 0;
        end
        if (word == 32'h5555_5555) begin
            if (run_length == 0) run_position = since_eav;
            run_length++;
        end else begin
            run_length = 0;
        end
        previous_eav = word[30] && word[29:28] == 2'd0 && !word[25];
        if (enable) output_word(LINK, word);
    endfunction

endmodule
