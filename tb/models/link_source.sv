// Mixer link transmitter, bit level

module link_source #(
    parameter bit  BIT_LEVEL = 1'b1,
    parameter real OFFSET_PPM = 0.0,
    parameter real DRIFT_PPM = 0.0,
    parameter real DRIFT_PERIOD_US = 2000.0
) (
    input  logic       rate,
    input  logic       connected,
    input  int         skew_ps [5],
    input  logic       sample_clock,
    input  real        sample_next_ps,
    input  int         sample_delay_ps [5],
    output logic       clock_pair,
    output logic [3:0] data_pairs,
    output logic [4:0] sampled_pairs
);
    timeunit 1ps;
    timeprecision 1ps;

    import "DPI-C" function int unsigned mixer_word(output int line, output int position);

    // Words ahead of the pins, with the time of their first bit
    localparam int RING = 16;
    int unsigned ring_word [RING];
    real         ring_time [RING];
    real         ring_period [RING];
    int          ring_position [RING];
    int          ring_line [RING];
    longint      made = 0;

    // Input EAV times at the pins by line number, for the program delay
    real eav_time [int];
    int  current_line = 0;
    int  current_position = 0;
    real start_phase;

    // A jump moves every later word, as a different source would on reconnection
    real jump_ps = 0.0;

    // Source faults, all off by default. A broken data pair stays low while the
    // clock pair runs, and a positive slip makes a pair's bits late.
    real        offset_ppm = OFFSET_PPM;
    real        extra_ppm = 0.0;
    real        drift_ppm = DRIFT_PPM;
    real        drift_period_us = DRIFT_PERIOD_US;
    real        ppm_now = OFFSET_PPM;
    int         slip_bits [4] = '{0, 0, 0, 0};
    logic [3:0] broken = 4'b0000;
    bit         clock_stopped = 1'b0;

    // Damaged words: from the next line start, for `flip_lines` lines, every word
    // from `flip_first` to `flip_last` of the line is sent with `flip_mask` flipped
    int unsigned flip_mask = 0;
    int          flip_first = 0, flip_last = -1;
    int          flip_lines = 0;
    bit          flipping = 1'b0;

    // Edge jitter, peak to peak, drawn uniformly and independently for every bit of
    // every pair. The draw is a hash of the pair, word and bit, so that the sampled
    // pairs of the fast build see the same edges as the bit-level pins.
    real         jitter_ps = 0.0;
    int unsigned jitter_seed;
    bit          sampled_jitter = 1'b1;

    // Intersymbol interference, peak to peak: a transition after a single bit comes
    // early by half of it and one after a run of three or more late by half. The
    // data pairs can also carry an extra uniform jitter (`closure_ps`) that stands in
    // for eye items the bench has no model of, such as the sampler's setup and hold.
    real         isi_ps = 0.0;
    real         closure_ps = 0.0;

    function automatic real edge_jitter(int pair, longint index, int bit_index);
        int unsigned mixed;
        real spread, shift;
        spread = pair == 4 ? jitter_ps : jitter_ps + closure_ps;
        shift = 0.0;
        if (spread != 0.0) begin
            mixed = jitter_seed ^ (32'(index) * 32'h9E3779B1) ^ (32'(pair * 8 + bit_index) * 32'h85EBCA77);
            mixed ^= mixed >> 15;
            mixed *= 32'h2C1B3C6D;
            mixed ^= mixed >> 12;
            mixed *= 32'h297A2D39;
            mixed ^= mixed >> 15;
            shift = spread * (real'(mixed) / 4294967295.0 - 0.5);
        end
        if (isi_ps != 0.0 && pair != 4) shift += isi_shift(pair, index * 8 + longint'(bit_index));
        return shift;
    endfunction

    // Shift of the edge that starts bit `place` of a data pair, from the run before it
    function automatic real isi_shift(int pair, longint place);
        logic last;
        int run;
        last = place_bit(pair, place - 1);
        run = 1;
        while (run < 3 && place_bit(pair, place - 1 - longint'(run)) == last) run++;
        if (run == 1) return -isi_ps / 2.0;
        if (run == 3) return isi_ps / 2.0;
        return 0.0;
    endfunction

    function automatic logic place_bit(int pair, longint place);
        if (place < 0) return 1'b0;
        return pair_bit(pair, place / 8, int'(place % 8));
    endfunction

    initial begin
        real edge_time;
        jitter_seed = $urandom;
        start_phase = 6.2831853 * real'($urandom_range(1000)) / 1000.0;
        edge_time = 1000.0 + real'($urandom_range(20000));
        forever begin
            real nominal, ppm, period;
            longint ahead_ps;
            int line, position;
            int slot;
            nominal = rate ? 74.25e6 / 1.001 : 74.25e6;
            ppm = offset_ppm + extra_ppm + drift_ppm * $sin(start_phase + 6.2831853 * edge_time / (drift_period_us * 1.0e6));
            period = 1.0e12 / (nominal * (1.0 + ppm * 1.0e-6));
            ppm_now = ppm;
            slot = int'(made % RING);
            ring_word[slot] = mixer_word(line, position);
            if (position == 0) begin
                flipping = flip_lines > 0;
                if (flipping) flip_lines--;
            end
            if (flipping && position >= flip_first && position <= flip_last) ring_word[slot] ^= flip_mask;
            ring_position[slot] = position;
            ring_line[slot] = line;
            ring_time[slot] = edge_time;
            ring_period[slot] = period;
            if (position == 0) eav_time[line] = edge_time + real'(skew_ps[4]);
            current_line = line;
            current_position = position;
            made++;

            // Stay two words ahead of the pins. Skip a wait that rounds to zero,
            // because the fast build is compiled without zero-delay scheduling.
            ahead_ps = longint'(edge_time - period * 2.0) - longint'($realtime);
            if (ahead_ps > 0) #(ahead_ps);
            edge_time += period + jump_ps;
            jump_ps = 0.0;
        end
    end

    // Drive each pair from the ring, changing only when the bit changes
    logic [4:0] pins;
    assign data_pairs = pins[3:0];
    assign clock_pair = pins[4];

    for (genvar pair = 0; pair < 5; pair++) begin : lane
        logic pin = 1'b0;
        assign pins[pair] = pin;

        if (BIT_LEVEL) initial begin
            longint index;
            index = 0;
            wait (made > 2);
            forever begin
                int slot;
                slot = int'(index % RING);
                wait (made > index + 1);
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    logic value;
                    real at;
                    if (pair == 4) value = bit_index < 4 && !clock_stopped;
                    else           value = pair_bit(pair, index, bit_index);
                    value = value & connected;
                    if (value != pin) begin
                        at = ring_time[slot] + real'(skew_ps[pair]) + real'(bit_index) * ring_period[slot] / 8.0
                             + edge_jitter(pair, index, bit_index);
                        if (at > $realtime) #(longint'(at) - longint'($realtime));
                        pin = value;
                    end
                end
                index++;
            end
        end
    end

    // Pick a data pair's bit, shifted by its slip
    function automatic logic pair_bit(int pair, longint index, int bit_index);
        longint place;
        place = index * 8 + longint'(bit_index) - longint'(slip_bits[pair]);
        if (place < 0 || broken[pair]) return 1'b0;
        return ring_word[int'((place / 8) % RING)][8 * pair + int'(place % 8)];
    endfunction

    // Time at which the lane changes a pin to a bit, rounded as its wait is. The
    // model check clears sampled_jitter to show that the comparison sees the jitter.
    function automatic real edge_at(int pair, longint index, int bit_index);
        int slot;
        real jitter;
        slot = int'(index % RING);
        jitter = sampled_jitter ? edge_jitter(pair, index, bit_index) : 0.0;
        return real'(longint'(ring_time[slot] + real'(skew_ps[pair]) + real'(bit_index) * ring_period[slot] / 8.0
                              + jitter));
    endfunction

    function automatic logic bit_of(int pair, longint index, int bit_index);
        if (pair == 4) return bit_index < 4 && !clock_stopped && connected;
        return pair_bit(pair, index, bit_index) & connected;
    endfunction

    // Level of a pair at a time, as the bit-level lane would have driven it. The
    // jitter is below half a bit, so the bit at a time is the one that its
    // unjittered position gives or a neighbour, and the first bit of the next word
    // may already have started.
    function automatic logic level_at(int pair, real at);
        longint oldest;
        oldest = made > RING ? made - RING : 0;
        for (longint index = made - 1; index >= oldest; index--) begin
            int slot, bit_index;
            real start, step;
            slot = int'(index % RING);
            start = ring_time[slot] + real'(skew_ps[pair]);
            if (real'(longint'(start)) < at) begin
                if (index + 1 < made && edge_at(pair, index + 1, 0) < at) return bit_of(pair, index + 1, 0);
                step = ring_period[slot] / 8.0;
                bit_index = int'($floor((at - start) / step));
                if (bit_index > 7) bit_index = 7;
                if (bit_index < 0) bit_index = 0;
                while (bit_index < 7 && edge_at(pair, index, bit_index + 1) < at) bit_index++;
                while (bit_index >= 0 && edge_at(pair, index, bit_index) >= at) bit_index--;
                if (bit_index >= 0) return bit_of(pair, index, bit_index);
                if (index > oldest) return bit_of(pair, index - 1, 7);
                return 1'b0;
            end
        end
        return 1'b0;
    endfunction

    // Line and word at a pair's pin at a time
    function automatic void word_at(int pair, real at, output int line, output int position);
        longint oldest;
        oldest = made > RING ? made - RING : 0;
        line = 0;
        position = -1;
        for (longint index = made - 1; index >= oldest; index--) begin
            int slot;
            slot = int'(index % RING);
            if (ring_time[slot] + real'(skew_ps[pair]) <= at) begin
                line = ring_line[slot];
                position = ring_position[slot];
                return;
            end
        end
    endfunction

    // Sampled pairs for a receiver that reads the pairs only on the edges of its
    // own sampling clock. At every edge, set each pair to the level that the
    // bit-level pair shows at the next edge, earlier by that pair's input delay.
    // These outputs change only on sampling clock edges, which saves every time
    // step of the bit-level pins.
    initial sampled_pairs = '0;
    always @(sample_clock)
        for (int pair = 0; pair < 5; pair++)
            sampled_pairs[pair] <= level_at(pair, sample_next_ps - real'(sample_delay_ps[pair]));

endmodule
