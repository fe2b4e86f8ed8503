// Link unit tests

#include "Vlink_chain.h"
#include "Vlink_chain___024root.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr double TAP_PS = 25.0;
constexpr double PULL_PPM = 50.0;
constexpr double RC_PS = 16.0e6;
constexpr double JITTER_PS = 25.0;
constexpr int CLOCK_TAP = 97;
constexpr int DELAY = 256;
constexpr uint32_t TRAINING[4] = {0x55555555u, 0x33333333u, 0x0F0F0F0Fu, 0xF0F0F0F0u};

int line_length(int rate) { return rate ? 2200 : 2640; }
double pixel_hz(int rate) { return rate ? 74.25e6 / 1.001 : 74.25e6; }
double field_ms(int rate) { return 562.5 * line_length(rate) / pixel_hz(rate) * 1e3; }
bool active_line(int line) { return (line >= 21 && line <= 560) || (line >= 584 && line <= 1123); }

uint32_t with_parity(uint32_t word) {
    word &= 0x7FFFFFFFu;
    return __builtin_popcount(word) % 2 == 0 ? word | 0x80000000u : word;
}

uint16_t crc_step(uint16_t crc, uint32_t payload) {
    for (int i = 0; i < 30; i++) {
        int feedback = ((crc >> 15) & 1) ^ ((payload >> i) & 1);
        crc = uint16_t(crc << 1);
        if (feedback) crc ^= 0x1021;
    }
    return crc;
}

uint32_t control_word(int type, uint32_t bits) { return with_parity(0x40000000u | uint32_t(type) << 28 | bits); }

// Serializes the mixer's link: words per the line layout, a clock pair, skew per pair
struct LinkSource {
    int rate = 1;
    int length = 2200;
    double period_ps = 0;
    double start_ps = 0;
    int64_t words_made = 0;
    int position = 0;
    int line = 1;
    uint16_t crc_running = 0xFFFF;
    uint16_t crc_line = 0xFFFF;
    std::vector<uint32_t> ring = std::vector<uint32_t>(1 << 14);
    bool clock_on = true;
    bool data_on[4] = {true, true, true, true};
    double skew_ps[5] = {0, 0, 0, 0, 0};
    int flip_bits = 0;
    int64_t flipped_index = -1;
    bool flip_every_parity = false;
    int bad_sav_lines = 0;
    int imitation_column = -1;
    int imitation_every = 1;
    uint32_t payload_mask = 0x3FFFFFFFu;
    std::deque<std::pair<int64_t, int>> eavs;
    uint32_t seed = 1;

    // Sinusoidal frequency wander of the mixer's clock, as the top-level mixer has
    double wander_ppm = 0;
    double wander_period_ps = 3e9;
    double wander_phase = 0;
    double wander_offset_ps = 0;

    // Transmitter jitter moves every bit boundary of every pair by its own
    // amount, uniform over jitter_pp_ps and fixed by the boundary's index
    double jitter_pp_ps = 0;
    uint64_t jitter_seed = 1;

    double edge_shift_ps(int pair, int64_t boundary) const {
        uint64_t x = uint64_t(boundary) * 0x9E3779B97F4A7C15ull ^ (uint64_t(pair) << 56) ^ jitter_seed;
        x ^= x >> 30;
        x *= 0xBF58476D1CE4E5B9ull;
        x ^= x >> 27;
        x *= 0x94D049BB133111EBull;
        x ^= x >> 31;
        return (double(x >> 11) / double(1ull << 53) - 0.5) * jitter_pp_ps;
    }

    double wander_ps(double t) const {
        if (wander_ppm == 0) return wander_offset_ps;
        double w = 2 * M_PI / wander_period_ps;
        return wander_ppm * 1e-6 / w * std::cos(w * t + wander_phase) + wander_offset_ps;
    }

    // Change the clock by a frequency or a phase step without breaking the bit stream
    void frequency_step(double ppm, double at_ps) {
        double period = 1e12 / (pixel_hz(rate) * (1 + ppm * 1e-6));
        start_ps = at_ps - (at_ps - start_ps) * period / period_ps;
        period_ps = period;
    }

    void phase_step(double step_ps) { start_ps += step_ps; }

    // Change the wander's peak keeping its phase continuous
    void set_wander(double ppm, double at_ps) {
        double before = wander_ps(at_ps);
        wander_ppm = ppm;
        wander_offset_ps += before - wander_ps(at_ps);
    }

    void start(int new_rate, double ppm, double at_ps) { start_format(pixel_hz(new_rate), line_length(new_rate), ppm, at_ps); }

    // Any clock and line length, for the unsupported rates
    void start_format(double hz, int new_length, double ppm, double at_ps) {
        rate = hz < 74.2e6;
        length = new_length;
        period_ps = 1e12 / (hz * (1 + ppm * 1e-6));
        start_ps = at_ps;
        words_made = 0;
        position = 0;
        eavs.clear();
    }

    uint32_t noise() {
        seed = seed * 1664525u + 1013904223u;
        return seed >> 2;
    }

    // Three active words that read as an EAV and a line number word one bit
    // early on pair 3: parity 0, then key 512, then key 768 with chroma below 64
    uint32_t imitation(int column) {
        if (column == 0) {
            uint32_t payload = noise() & 0x3FFFFFFFu;
            return __builtin_popcount(payload) % 2 ? payload : payload ^ 1u;
        }
        if (column == 1) return 512u << 20;
        return 768u << 20 | (noise() & 63u) << 10 | (noise() & 1023u);
    }

    void make() {
        int field = line >= 564;
        int blank = !active_line(line);
        uint32_t word;
        if (position == 0) {
            word = control_word(0, uint32_t(field) << 27 | uint32_t(blank) << 26);
            eavs.emplace_back(words_made, line);
            if (eavs.size() > 64) eavs.pop_front();
        } else if (position == 1) {
            word = control_word(2, uint32_t(line));
        } else if (position == 2) {
            word = control_word(3, crc_line);
        } else if (position <= 258) {
            word = TRAINING[(position - 3) & 3];
        } else if (position < length - 1921) {
            word = control_word(1, 0);
        } else if (position == length - 1921) {
            word = control_word(0, uint32_t(field) << 27 | uint32_t(blank) << 26 | 1u << 25);

            // Turn the SAV into a filler word with its parity kept
            if (bad_sav_lines > 0) {
                word ^= 0x10000001u;
                bad_sav_lines--;
            }
        } else {
            uint32_t payload = blank ? (64u << 20 | 512u << 10 | 64u) : noise() & payload_mask;
            int column = position - (length - 1920) - imitation_column;
            if (!blank && imitation_column >= 0 && line % imitation_every == 0 && column >= 0 && column < 3)
                payload = imitation(column);
            word = with_parity(payload);
            crc_running = crc_step(position == length - 1920 ? 0xFFFF : crc_running, word);

            // Flip the parity bit, which the line check does not cover
            if (flip_every_parity && !blank) word ^= 0x80000000u;
            if (flip_bits > 0 && !blank) {
                word ^= flip_bits == 1 ? 0x00000010u : 0x00000030u;
                flipped_index = words_made;
                flip_bits = 0;
            }
        }
        ring[words_made & (ring.size() - 1)] = word;
        words_made++;
        if (++position == length) {
            position = 0;
            crc_line = crc_running;
            line = line == 1125 ? 1 : line + 1;
        }
    }

    uint32_t word(int64_t index) {
        while (words_made <= index) make();
        return ring[index & (ring.size() - 1)];
    }

    // Intersymbol interference delays a transition after a run of two or more
    // equal bits and advances one after a single bit, each by half of isi_pp_ps.
    // A sample within half of window_ps of a transition reads a random bit, as
    // a sampler whose setup or hold time is broken does.
    double isi_pp_ps = 0;
    double window_ps = 0;
    uint64_t metastable = 0x2545F4914F6CDD1Dull;

    int bit_value(int pair, int64_t k) {
        if (k < 0) return 0;
        if (pair == 4) return (k & 7) < 4;
        return int(word(k >> 3) >> (8 * pair + int(k & 7))) & 1;
    }

    double boundary_shift_ps(int pair, int64_t k) {
        double shift = jitter_pp_ps > 0 ? edge_shift_ps(pair, k) : 0;
        if (isi_pp_ps > 0) shift += bit_value(pair, k - 1) == bit_value(pair, k - 2) ? isi_pp_ps / 2 : -isi_pp_ps / 2;
        return shift;
    }

    int value(int pair, double t) {
        if (pair == 4 ? !clock_on : !data_on[pair]) return 0;
        double bits = (t - wander_ps(t) - start_ps - skew_ps[pair]) / period_ps * 8.0;
        if (bits < 0) return 0;
        int64_t k = int64_t(std::floor(bits));
        if (jitter_pp_ps == 0 && isi_pp_ps == 0) return bit_value(pair, k);

        // Find the bit between the shifted boundaries, measured from bit k
        double unit = period_ps / 8.0;
        double into = (bits - double(k)) * unit;
        double before = boundary_shift_ps(pair, k), after = unit + boundary_shift_ps(pair, k + 1);
        if (k > 0 && into < before) {
            after = before;
            before = -unit + boundary_shift_ps(pair, k - 1);
            k--;
        } else if (into >= after) {
            before = after;
            after = 2 * unit + boundary_shift_ps(pair, k + 2);
            k++;
        }
        int bit = bit_value(pair, k);
        if (window_ps > 0) {
            bool near_before = into - before < window_ps / 2 && bit_value(pair, k - 1) != bit;
            bool near_after = after - into < window_ps / 2 && bit_value(pair, k + 1) != bit;
            if (near_before || near_after) {
                metastable ^= metastable << 13;
                metastable ^= metastable >> 7;
                metastable ^= metastable << 17;
                return int(metastable >> 63);
            }
        }
        return bit;
    }

    double word_time(int64_t index) const { return start_ps + double(index) * period_ps; }

    // Word that a pair delivers at time t, and its position in its line
    int64_t word_at(int pair, double t) const {
        return int64_t(std::floor((t - wander_ps(t) - start_ps - skew_ps[pair]) / period_ps));
    }

    bool position_of(int64_t index, int& position, int64_t& line_start) {
        word(index);
        for (auto it = eavs.rbegin(); it != eavs.rend(); ++it) {
            if (it->first <= index) {
                position = int(index - it->first);
                line_start = it->first;
                return position < length;
            }
        }
        return false;
    }
};

// Rebuilds words from a transmitter's nibbles and checks the line layout
struct OutputChecker {
    std::string name;
    bool have_low = false;
    uint32_t low = 0;
    double first_ps = 0;
    bool synced = false;
    int position = 0;
    int length = 2200;
    int line = 0;
    int field = 0, blank = 0;
    uint16_t crc_running = 0xFFFF, crc_line = 0xFFFF;
    bool line_whole = false;
    double eav_ps = 0;
    long errors = 0;
    long lines = 0;
    long breaks = 0;
    std::deque<std::pair<double, int>> eavs;
    std::function<int()> rate;

    void error(const char* what) {
        if (errors < 8) std::printf("    %s: %s at line %d position %d\n", name.c_str(), what, line, position);
        errors++;
    }

    void nibbles(const uint8_t* bits, double at_ps) {
        if (bits[4] == 0xF) {
            low = 0;
            for (int p = 0; p < 4; p++) low |= uint32_t(bits[p]) << (8 * p);
            have_low = true;
            first_ps = at_ps;
        } else if (bits[4] == 0x0 && have_low) {
            uint32_t word = low;
            for (int p = 0; p < 4; p++) word |= uint32_t(bits[p]) << (8 * p + 4);
            have_low = false;
            take(word, first_ps);
        } else {
            have_low = false;
        }
    }

    void take(uint32_t word, double at_ps) {
        bool parity = __builtin_popcount(word) & 1;
        bool eav = parity && (word & 0x7200'0000u) == 0x4000'0000u;
        length = line_length(rate());
        if (eav) {
            if (synced && position != length) breaks++;
            line_whole = synced && position == length;
            if (line_whole) lines++;
            synced = true;
            position = 0;
            eav_ps = at_ps;
            crc_line = crc_running;
            field = (word >> 27) & 1;
            blank = (word >> 26) & 1;
        }
        if (!synced) return;
        if (position == 1) {
            int next = int(word & 0x7FF);
            if (!parity || (word & 0x7000'0000u) != 0x6000'0000u) error("line number word");
            else if (line_whole && line != 0 && next != (line == 1125 ? 1 : line + 1)) error("line number sequence");
            line = next;
            if (field != (line >= 564) || blank != !active_line(line)) error("F or V bit");
            eavs.emplace_back(eav_ps, line);
            if (eavs.size() > 64) eavs.pop_front();
        } else if (position == 2) {
            if (word != control_word(3, line_whole ? crc_line : (word & 0xFFFF))) error("line check");
        } else if (position >= 3 && position <= 258) {
            if (word != TRAINING[(position - 3) & 3]) error("training word");
        } else if (position > 258 && position < length - 1921) {
            if (word != control_word(1, 0)) error("filler word");
        } else if (position == length - 1921) {
            if (word != control_word(0, uint32_t(field) << 27 | uint32_t(blank) << 26 | 1u << 25)) error("SAV");
        } else if (position > length - 1921 && position < length) {
            int n = position - (length - 1920);
            uint32_t expected = 64u << 20 | 512u << 10 | 64u;
            if (active_line(line) && line_whole)
                expected = uint32_t((2 * n + 11 * line) & 1023) << 20 | uint32_t((5 * n + line) & 1023) << 10 |
                           uint32_t((n + 3 * line) & 1023);
            if (!parity) error("parity");
            else if (active_line(line) && !line_whole) {
            } else if ((word & 0x7FFFFFFFu) != expected) error("active word");
            crc_running = crc_step(n == 0 ? 0xFFFF : crc_running, word);
        }
        position++;
    }
};

double ms(double ps) { return ps * 1e-9; }

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vlink_chain> top;
    LinkSource link;
    OutputChecker program{"program"}, clean{"clean"};
    std::mt19937_64 random;
    std::uniform_real_distribution<double> jitter{-JITTER_PS, JITTER_PS};

    double now_ps = 0;
    double sclk_ps = 0;
    double previous_ps = 0;
    int64_t cycle = 0;
    double vcxo_offset_ppm = 0;
    double filter = 0.5;
    double right_phase = 0.37;
    int tap[5] = {0, 0, 0, 0, 0};
    double jitter_scale[5] = {1, 1, 1, 1, 1};
    uint8_t move_before[5] = {0, 0, 0, 0, 0};

    int64_t rx_count = 0;
    int64_t rx_offset = 0;
    bool rx_aligned = false;
    bool rx_eav_before = false;
    long rx_mismatches = 0;
    long rx_checked = 0;
    long crc_pulses = 0, parity_pulses = 0, timing_pulses = 0, restarts = 0;
    std::vector<double> delays;

    // Keep each wrong received word until a loss declared within damage_window_ps
    // explains it
    std::deque<double> damage_ps;
    double damage_window_ps = 4 * 29.66e6;
    long damage_explained = 0, damage_unexplained = 0;
    double damage_last_ps = -1;

    // Data tap moves against the move window and the cap of 3 taps a line
    static constexpr int MOVE_CAP = 3;
    long moves = 0, moves_outside = 0, lines_over_cap = 0;
    int move_first = 1 << 20, move_last = -1;
    int64_t move_line[4] = {-1, -1, -1, -1};
    int move_count[4] = {0, 0, 0, 0};

    // Error continuity, hops at the ends of the clock tap range, attempts
    int error_before = 0;
    bool error_valid_before = false;
    long error_jumps = 0, hops_high = 0, hops_low = 0;
    int error_step_largest = 0, hop_step_largest = 0;
    int hop_reference = 0, hop_clocks = 0;
    long hops_locked = 0, lock_drops = 0;
    int lock_drop_error = 0;
    bool phase_locked_before = false;
    int track_bit_before = 0, clock_tap_before = 0;
    long sweeps = 0, failures = 0, pull_ins = 0;
    bool sweeping_before = false, failed_before = false, pulling_before = false;

    // Line averages against the true error. The true error is the distance
    // of the clock pair's edge without its jitter from the local word, known
    // here up to a constant, so each average is compared with the mean of
    // (measured - true) over its 2,048 clocks, less that mean over the run.
    static constexpr int AVERAGE_CLOCKS = 2048;
    std::vector<double> offset_ring = std::vector<double>(AVERAGE_CLOCKS);
    std::vector<double> error_ring = std::vector<double>(AVERAGE_CLOCKS);
    int64_t ring_index = 0, locked_clocks = 0;
    bool average_before = false;
    std::vector<double> window_offsets;
    double average_arithmetic = 0;

    // Lock, phase error and data taps seen while locked
    long losses = 0;
    bool locked_before = false;
    int error_low = 0, error_high = 0;
    int tap_low[4] = {127, 127, 127, 127}, tap_high[4] = {0, 0, 0, 0};

    explicit Bench(uint64_t seed) : random(seed) {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vlink_chain>(context.get());
        program.rate = [this] { return int(top->raster_rate); };
        clean.rate = [this] { return int(top->raster_rate); };
        link.seed = uint32_t(seed * 2654435761u + 7);
        link.jitter_seed = seed * 0xD1B54A32D192ED03ull;
        link.start(1, 0, 0);
        top->power_on_reset = 1;
        top->reset_pixel = 1;
        top->reset_sclk = 1;
        top->reset_right = 1;
        for (int i = 0; i < 16; i++) step();
        top->power_on_reset = 0;
        top->reset_pixel = 0;
        top->reset_sclk = 0;
        top->reset_right = 0;
    }

    // Place a data tap step in its line from the start of verification, when
    // words can go on air. The sweep and the park may move anywhere.
    void note_move(int pair) {
        if (!((top->rx_status >> 5) & 3)) return;
        int position;
        int64_t line_start;
        if (!link.position_of(link.word_at(pair, sclk_ps - tap[pair] * TAP_PS), position, line_start)) return;
        moves++;
        move_first = std::min(move_first, position);
        move_last = std::max(move_last, position);
        if (position < 259 || position > link.length - 1922) {
            if (moves_outside < 4) std::printf("    pair %d tap %d moved at word %d of the line\n", pair, tap[pair], position);
            moves_outside++;
        }
        if (line_start != move_line[pair]) {
            move_line[pair] = line_start;
            move_count[pair] = 0;
        }
        if (++move_count[pair] == MOVE_CAP + 1) lines_over_cap++;
    }

    // Follow the error that genlock and the follower take, and the tracker.
    // A hop at an end of the clock tap range must leave the error within a
    // tap of its value before the hop for the next four clocks. Hops with the
    // bit count near its 16-bit limit are left out, because the count clips.
    void watch_tracker() {
        auto* root = top->rootp;
        int error = int(int16_t(uint16_t(root->link_chain__DOT__phase_error) << 2) >> 2);
        bool valid = root->link_chain__DOT__track_valid && !top->holdover;
        if (valid && error_valid_before) error_step_largest = std::max(error_step_largest, std::abs(error - error_before));
        if (hop_clocks > 0) {
            int step = std::abs(error - hop_reference);
            hop_step_largest = std::max(hop_step_largest, step);
            if (step > 1) {
                if (error_jumps < 4)
                    std::printf("    error %+d after a hop from %+d, tracked bit %d tap %d\n", error, hop_reference,
                                int(top->track_bit), int(top->clock_tap));
                error_jumps++;
                hop_clocks = 0;
            } else {
                hop_clocks--;
            }
        }
        if (valid && error_valid_before && int(top->track_bit) != track_bit_before && std::abs(error) < 900) {
            bool high = clock_tap_before == 127 && top->clock_tap == 127 - 67;
            bool low = clock_tap_before == 0 && top->clock_tap == 67;
            hops_high += high;
            hops_low += low;
            if ((high || low) && phase_locked_before) hops_locked++;
            if (high || low) {
                hop_reference = error;
                hop_clocks = 4;
            }
        }
        if (phase_locked_before && !top->phase_locked) {
            lock_drop_error = error;
            lock_drops++;
        }
        phase_locked_before = top->phase_locked;
        watch_average(error);
        error_before = error;
        error_valid_before = valid;
        track_bit_before = top->track_bit;
        clock_tap_before = top->clock_tap;

        bool sweeping = (top->rx_status >> 4) & 1;
        if (sweeping && !sweeping_before) sweeps++;
        sweeping_before = sweeping;
        bool failed = top->training_failed;
        if (failed && !failed_before) failures++;
        failed_before = failed;
        bool pulling = !top->holdover;
        if (pulling && !pulling_before) pull_ins++;
        pulling_before = pulling;
    }

    // Link counts: line checks, parity, timing, losses, training, re-phases
    int count(int index) const { return int(top->link_counts[index / 2] >> (16 * (index % 2))) & 0xFFFF; }

    void clear_counts() {
        top->count_clear = 1;
        step();
        step();
        top->count_clear = 0;
    }

    bool counts_zero() const {
        for (int c = 0; c < 6; c++)
            if (count(c)) return false;
        return true;
    }

    void print_counts(const char* when) const {
        std::printf("      counts %s: line checks %d, parity %d, timing %d, losses %d, training %d, re-phases %d\n", when,
                    count(0), count(1), count(2), count(3), count(4), count(5));
    }

    void watch_average(int error) {
        double word_taps = link.period_ps / TAP_PS;
        double edges = (sclk_ps - link.wander_ps(sclk_ps) - link.start_ps - link.skew_ps[4]) / link.period_ps;
        double edge_ps = link.start_ps + std::round(edges) * link.period_ps + link.skew_ps[4] + link.wander_ps(sclk_ps);
        double offset = error - (edge_ps - sclk_ps) / TAP_PS;
        offset -= word_taps * std::round(offset / word_taps);
        offset_ring[ring_index % AVERAGE_CLOCKS] = offset;
        error_ring[ring_index % AVERAGE_CLOCKS] = error;
        ring_index++;
        locked_clocks = top->rx_locked ? locked_clocks + 1 : 0;

        bool ready = top->rootp->link_chain__DOT__receiver__DOT__average_ready;
        if (ready && !average_before && locked_clocks > 2 * AVERAGE_CLOCKS) {
            double offset_sum = 0, error_sum = 0;
            for (int i = 0; i < AVERAGE_CLOCKS; i++) {
                offset_sum += offset_ring[i];
                error_sum += error_ring[i];
            }
            int average = int(int16_t(uint16_t(top->rootp->link_chain__DOT__receiver__DOT__error_average) << 2) >> 2);
            window_offsets.push_back(offset_sum / AVERAGE_CLOCKS);
            average_arithmetic = std::max(average_arithmetic, std::fabs(average - error_sum / AVERAGE_CLOCKS));
        }
        average_before = ready;
    }

    // Largest departure of a line average from the true mean, net of the
    // constant between the measured and the true error
    double average_departure() const {
        if (window_offsets.empty()) return 1e9;
        double mean = 0, largest = 0;
        for (double offset : window_offsets) mean += offset;
        mean /= double(window_offsets.size());
        for (double offset : window_offsets) largest = std::max(largest, std::fabs(offset - mean));
        return largest;
    }

    // Genlock's phase error in taps, with the tracked bit signed
    int phase_error() const {
        int bit = int(top->track_bit);
        if (bit >= 4) bit -= 8;
        return 67 * bit - int(top->clock_tap) + CLOCK_TAP;
    }

    void clear_watch() {
        losses = 0;
        error_low = INT32_MAX;
        error_high = INT32_MIN;
        for (int p = 0; p < 4; p++) {
            tap_low[p] = 127;
            tap_high[p] = 0;
        }
        crc_pulses = parity_pulses = timing_pulses = 0;
        moves = moves_outside = lines_over_cap = 0;
        move_first = 1 << 20;
        move_last = -1;
        error_jumps = hops_high = hops_low = hops_locked = lock_drops = 0;
        damage_last_ps = -1;
        window_offsets.clear();
        average_arithmetic = 0;
        error_step_largest = hop_step_largest = 0;
        sweeps = failures = pull_ins = 0;
    }

    double local_hz() const {
        return pixel_hz(top->rate_select) * (1 + (vcxo_offset_ppm + (filter - 0.5) * 2 * PULL_PPM) * 1e-6);
    }

    double pixel_ps() const { return 1e12 / local_hz(); }

    uint32_t sample_nibble(int pair, double from_ps, double to_ps) {
        uint32_t nibble = 0;
        for (int j = 0; j < 4; j++) {
            double at = from_ps + (to_ps - from_ps) * j / 4.0 - tap[pair] * TAP_PS + jitter(random) * jitter_scale[pair];
            nibble |= uint32_t(link.value(pair, at)) << j;
        }
        return nibble;
    }

    // Advance one SCLK cycle with the right clock at its own phase
    void step() {
        double period = 1e12 / (2 * local_hz());
        uint32_t bits = 0;
        for (int p = 0; p < 5; p++) bits |= sample_nibble(p, previous_ps, sclk_ps) << (4 * p);
        top->rx_bits = bits;
        top->sclk_phase = (cycle & 1) != 0;

        bool pixel_edge = (cycle & 1) == 0;
        struct Event { double at; int kind; };
        Event events[4] = {{0.0, 0}, {0.5, 1}, {right_phase, 2}, {std::fmod(right_phase + 0.5, 1.0), 3}};
        std::sort(events, events + 4, [](const Event& a, const Event& b) { return a.at < b.at; });
        for (const Event& event : events) {
            switch (event.kind) {
            case 0:
                top->clk_sclk = 1;
                top->clk_pixel = pixel_edge;
                top->eval();
                after_sclk_edge(period, pixel_edge);
                break;
            case 1:
                top->clk_sclk = 0;
                top->eval();
                break;
            case 2:
                top->clk_right = 1;
                top->eval();
                {
                    uint8_t nib[5];
                    for (int p = 0; p < 5; p++) nib[p] = uint8_t(top->right_bits >> (4 * p)) & 0xF;
                    clean.nibbles(nib, sclk_ps + (1 + event.at) * period);
                }
                break;
            default:
                top->clk_right = 0;
                top->eval();
                break;
            }
        }
        previous_ps = sclk_ps;
        sclk_ps += period;
        now_ps = sclk_ps;
        cycle++;
        trace();
    }

    void after_sclk_edge(double period, bool pixel_edge) {
        uint8_t nib[5];
        for (int p = 0; p < 5; p++) nib[p] = uint8_t(top->tx_bits >> (4 * p)) & 0xF;
        program.nibbles(nib, sclk_ps + period);
        if (!pixel_edge) return;

        // Move the delay lines as the cell would
        for (int p = 0; p < 5; p++) {
            uint8_t move = (top->delay_move >> p) & 1;
            if (!((top->delay_loadn >> p) & 1)) tap[p] = 0;
            else if (move && !move_before[p]) {
                if (p < 4) note_move(p);
                tap[p] += ((top->delay_direction >> p) & 1) ? -1 : 1;
            }
            tap[p] = std::max(0, std::min(127, tap[p]));
            move_before[p] = move;
        }
        watch_tracker();

        // Filter the steering bit
        filter += (double(top->vcxo_steer) - filter) * (2 * period / RC_PS);

        // Watch the lock, the error and the data taps
        bool locked = top->rx_locked;
        if (locked_before && !locked) {
            losses++;
            damage_explained += long(damage_ps.size());
            damage_ps.clear();
        }
        locked_before = locked;
        while (!damage_ps.empty() && damage_ps.front() < now_ps - damage_window_ps) {
            damage_unexplained++;
            damage_ps.pop_front();
        }
        if (locked) {
            int error = phase_error();
            error_low = std::min(error_low, error);
            error_high = std::max(error_high, error);
            for (int p = 0; p < 4; p++) {
                int data = int(top->data_tap >> (7 * p)) & 0x7F;
                tap_low[p] = std::min(tap_low[p], data);
                tap_high[p] = std::max(tap_high[p], data);
            }
        }

        crc_pulses += top->crc_error;
        parity_pulses += top->parity_error;
        timing_pulses += top->timing_error;
        restarts += top->restart;
        check_rx_word();
        rx_count++;
    }

    // Compare received words with the source once aligned on a line number
    void check_rx_word() {
        if (!top->rx_word_valid) {
            rx_aligned = false;
            rx_eav_before = false;
            return;
        }
        uint32_t word = top->rx_word;
        if (!rx_aligned) {
            if (rx_eav_before && (word & 0x7000'0000u) == 0x6000'0000u) {
                int line = int(word & 0x7FF);
                for (auto it = link.eavs.rbegin(); it != link.eavs.rend(); ++it) {
                    if (it->second == line) {
                        rx_offset = it->first + 1 - rx_count;
                        rx_aligned = true;
                        break;
                    }
                }
            }
            rx_eav_before = (word & 0x7200'0000u) == 0x4000'0000u;
            return;
        }
        rx_checked++;
        if (word != link.word(rx_count + rx_offset)) {
            damage_ps.push_back(now_ps);
            damage_last_ps = now_ps;
            if (rx_mismatches < 4)
                std::printf("    rx word %08x, sent %08x\n", word, link.word(rx_count + rx_offset));
            rx_mismatches++;
        }
    }

    double trace_ps = 0;
    void trace() {
        static const bool enabled = std::getenv("LINK_TRACE") != nullptr;
        if (!enabled || now_ps < trace_ps) return;
        trace_ps = now_ps + 0.25e9;
        std::printf("    %7.2f ms status %02x edge bit %d tap %3d steering %5u vcxo %+6.1f ppm\n", ms(now_ps),
                    top->rx_status, top->track_bit, top->clock_tap, top->steering,
                    (filter - 0.5) * 2 * PULL_PPM + vcxo_offset_ppm);
    }

    void run_ps(double span) {
        double end = now_ps + span;
        while (now_ps < end) step();
    }

    bool run_until(const std::function<bool()>& done, double limit_ps) {
        double end = now_ps + limit_ps;
        while (now_ps < end) {
            step();
            if (done()) return true;
        }
        return false;
    }

    // Program delay less 256 pixel clocks, from the latest output EAV
    bool measure_delay(double& residue_ps) {
        if (program.eavs.empty()) return false;
        auto [out_ps, line] = program.eavs.back();
        for (auto it = link.eavs.rbegin(); it != link.eavs.rend(); ++it) {
            double in_ps = link.word_time(it->first);
            if (it->second == line && in_ps < out_ps) {
                residue_ps = out_ps - in_ps - DELAY * pixel_ps();
                return true;
            }
        }
        return false;
    }
};

struct Result {
    bool pass = true;
    void expect(bool condition, const char* what) {
        std::printf("    %-58s %s\n", what, condition ? "ok" : "FAILED");
        if (!condition) pass = false;
    }
};

void set_skew(Bench& bench) {
    const double skew[5] = {120, -210, 330, -60, 0};
    for (int p = 0; p < 5; p++) bench.link.skew_ps[p] = skew[p];
}

bool lock_from(Bench& bench, double& lock_ms, double limit_ms = 20) {
    double start = bench.now_ps;
    bool locked = bench.run_until([&] { return bench.top->rx_locked != 0; }, limit_ms * 1e9);
    lock_ms = ms(bench.now_ps - start);
    return locked;
}

int parked_tap(Bench& bench, int pair) { return int(bench.top->data_tap >> (7 * pair)) & 0x7F; }

// Watch a link that must not train: no lock, the failure reported, and the
// attempts counted by their entries into the sweep
void watch_no_lock(Bench& bench, double span_ps, bool& locked, bool& failed, int& attempts) {
    locked = false;
    failed = false;
    attempts = 0;
    bool sweeping_before = (bench.top->rx_status >> 4) & 1;
    bench.run_until([&] {
        bool sweeping = (bench.top->rx_status >> 4) & 1;
        if (sweeping && !sweeping_before) attempts++;
        sweeping_before = sweeping;
        locked |= bench.top->rx_locked != 0;
        failed |= bench.top->training_failed != 0;
        return false;
    }, span_ps);
}

// Tests

bool test_lock_and_words(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.vcxo_offset_ppm = 18;
    bench.link.start(1, -4, 3171.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    std::printf("    lock after %.2f ms, taps %d %d %d %d, clock tap %d, edge bit %d\n", lock_ms,
                bench.top->data_tap & 0x7F, (bench.top->data_tap >> 7) & 0x7F, (bench.top->data_tap >> 14) & 0x7F,
                (bench.top->data_tap >> 21) & 0x7F, bench.top->clock_tap, bench.top->track_bit);
    result.expect(lock_ms < 12.0, "lock within 2 ms qualify and 10 ms pull-in");
    bench.run_ps(6 * 29.66e6);
    result.expect(bench.top->raster_locked, "raster follows the input");
    long program_errors = bench.program.errors, clean_errors = bench.clean.errors;
    bench.run_ps(20 * 29.66e6);
    std::printf("    rx words checked %ld, program lines %ld, clean lines %ld\n", bench.rx_checked,
                bench.program.lines, bench.clean.lines);
    result.expect(bench.rx_checked > 40000 && bench.rx_mismatches == 0, "received words equal the sent words");
    std::printf("    error pulses: %ld line check, %ld parity, %ld timing\n", bench.crc_pulses, bench.parity_pulses, bench.timing_pulses);
    result.expect(bench.crc_pulses == 0 && bench.parity_pulses == 0 && bench.timing_pulses == 0,
                  "no line check, parity or timing errors");
    result.expect(bench.program.errors == program_errors && bench.program.lines >= 19, "program framing and content");
    result.expect(bench.clean.errors == clean_errors && bench.clean.lines >= 19, "clean output framing and content");
    double residue;
    result.expect(bench.measure_delay(residue), "program delay measured");
    std::printf("    program delay 256 pixel clocks %+.0f ps\n", residue);
    result.expect(std::fabs(residue - CLOCK_TAP * TAP_PS) < 300, "program delay is 256 pixel clocks and the clock tap");
    double skew = bench.clean.eavs.back().first - bench.program.eavs.back().first;
    std::printf("    clean output leads the program by %.0f ps\n", -skew);
    result.expect(std::fabs(skew) < bench.pixel_ps(), "clean output within one pixel clock of the program");
    result.expect(!bench.top->right_underflow, "right-side FIFO never runs dry");
    return result.pass;
}

bool test_line_errors(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, 3, 900.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_ps(3 * 29.66e6);
    bench.crc_pulses = bench.parity_pulses = bench.timing_pulses = 0;

    // Flip one bit, then two bits of one active word
    bench.link.flip_bits = 1;
    bench.run_until([&] { return bench.link.flip_bits == 0; }, 60 * 29.66e6);
    bench.run_ps(4 * 29.66e6);
    std::printf("    after one flipped bit: %ld parity, %ld line check errors\n", bench.parity_pulses, bench.crc_pulses);
    result.expect(bench.parity_pulses == 1 && bench.crc_pulses == 1, "single bit error gives one parity and one line check error");
    bench.link.flip_bits = 2;
    bench.run_until([&] { return bench.link.flip_bits == 0; }, 60 * 29.66e6);
    bench.run_ps(4 * 29.66e6);
    std::printf("    after two flipped bits: %ld parity, %ld line check errors\n", bench.parity_pulses, bench.crc_pulses);
    result.expect(bench.parity_pulses == 1 && bench.crc_pulses == 2, "double bit error passes parity, fails the line check");
    result.expect(bench.top->rx_locked && bench.timing_pulses == 0, "link stays locked");
    return result.pass;
}

bool test_loss_and_return(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, 2, 5000.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_ps(60 * 29.66e6);
    double before;
    bench.measure_delay(before);
    long breaks = bench.program.breaks;
    long errors = bench.program.errors;

    // Pull the cable mid-line
    bench.run_ps(11.3e6);
    result.expect(bench.top->rx_locked && bench.top->raster_locked, "locked before the pull");
    long mismatches = bench.rx_mismatches;
    double pulled = bench.now_ps;
    bench.link.clock_on = false;
    for (auto& on : bench.link.data_on) on = false;
    bool lost = bench.run_until([&] { return !bench.top->rx_locked; }, 3 * 29.66e6);
    std::printf("    loss seen after %.2f us\n", (bench.now_ps - pulled) * 1e-6);
    result.expect(lost, "loss detected within three lines");
    bench.run_ps(1e6);
    result.expect(bench.rx_mismatches == mismatches, "no word from the dead link is marked valid");
    bench.run_ps(0.2e9);
    uint16_t held = bench.top->steering;
    bool steady = true;
    for (int i = 0; i < 20; i++) {
        bench.run_ps(1e9);
        if (bench.top->steering != held || !bench.top->holdover) steady = false;
    }
    result.expect(steady, "steering held on holdover");
    result.expect(bench.program.breaks == breaks && bench.program.errors == errors, "output raster runs on unbroken");

    // Restore at a new phase
    bench.link.start(1, 2, bench.now_ps + 1234.5);
    bench.link.clock_on = true;
    for (auto& on : bench.link.data_on) on = true;
    double restored = bench.now_ps;
    bench.restarts = 0;
    result.expect(lock_from(bench, lock_ms, 40), "receiver locks again");
    bool phased = bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * 29.66e6);
    double relock_ms = ms(bench.now_ps - restored);
    std::printf("    relock and re-phase %.2f ms after the return\n", relock_ms);
    result.expect(phased && relock_ms < 33.4, "relock within two fields");
    result.expect(bench.restarts == 1 && bench.top->restart_hold, "one planned restart");
    double hold_start = bench.now_ps;
    bool resumed = bench.run_until([&] { return !bench.top->restart_hold; }, 700 * 29.66e6);
    double hold_lines = (bench.now_ps - hold_start) / (line_length(1) * bench.pixel_ps());
    std::printf("    players held for %.1f lines, resumed on line %d\n", hold_lines, int(bench.program.line));
    result.expect(resumed && hold_lines >= 39.5, "playback resumes at a field start 40 or more lines on");
    bench.run_ps(10 * 29.66e6);
    double after;
    bench.measure_delay(after);
    std::printf("    program delay before %+.0f ps, after %+.0f ps\n", before, after);
    result.expect(std::fabs(after - before) < 100, "program delay unchanged after relock");
    return result.pass;
}

bool test_clock_before_data(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, -1, 2222.0);

    // Run the clock pair alone, with every data pair dead
    for (auto& on : bench.link.data_on) on = false;
    bool moved = false, unsupported = false, locked = false;
    bool told = bench.run_until([&] {
        moved |= bench.top->rate_select != 1;
        unsupported |= bench.top->rate_unsupported != 0;
        locked |= bench.top->rx_locked != 0;
        return bench.top->training_failed != 0;
    }, 15e9);
    std::printf("    no rate decided, training failed after %.2f ms with the clock pair alone\n", ms(bench.now_ps));
    result.expect(told, "no decision without data, and the host is told");
    bench.run_ps(8e9);
    result.expect(!moved && !unsupported && !locked && bench.top->holdover,
                  "rate select kept, no unsupported rate, genlock on holdover");

    // Bring back every pair but one
    for (auto& on : bench.link.data_on) on = true;
    bench.link.data_on[2] = false;
    bool pulled = false;
    bench.run_until([&] {
        pulled |= bench.top->phase_locked != 0;
        return false;
    }, 22e9);
    result.expect(!bench.top->rx_locked && pulled && bench.top->rate_select == 1,
                  "no lock while the pair is dead, genlock follows the clock");
    bench.link.data_on[2] = true;
    double lock_ms;
    result.expect(lock_from(bench, lock_ms, 20), "locks once the data returns");
    std::printf("    locked %.2f ms after the data returned\n", lock_ms);
    result.expect(lock_ms <= 8.0, "lock within the retry interval and one sweep");
    result.expect(!bench.top->training_failed, "training failure cleared");
    return result.pass;
}

bool test_rate_change(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, 1, 400.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks at 59.94");
    bench.run_ps(10 * 29.66e6);
    double before;
    bench.measure_delay(before);

    for (int rate : {0, 1}) {
        bench.link.start(rate, 1, bench.now_ps + 777.0);
        bench.rx_aligned = false;
        double changed = bench.now_ps;
        bool followed = bench.run_until([&] { return bench.top->rate_select == rate && bench.top->raster_rate == rate; }, 10e9);
        std::printf("    rate select %s after %.2f ms\n", rate ? "59.94" : "50", ms(bench.now_ps - changed));
        result.expect(followed, rate ? "raster and VCXO follow back to 59.94" : "raster and VCXO follow to 50");
        bench.run_until([&] { return !bench.top->rx_locked; }, 1e9);
        result.expect(lock_from(bench, lock_ms, 40), "receiver locks at the new rate");
        bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * 29.66e6);
        double relock_ms = ms(bench.now_ps - changed);
        std::printf("    locked %.2f ms after the change, two fields are %.2f ms\n", relock_ms, 2 * field_ms(rate));
        result.expect(relock_ms < 2 * field_ms(rate), "relock within two fields of the change");
        long errors = bench.program.errors;
        bench.run_ps(8 * line_length(rate) * bench.pixel_ps());
        result.expect(bench.program.errors == errors && bench.program.length == line_length(rate), "output lines have the new length");
        double after = 1e9;
        bool measured = bench.measure_delay(after);
        std::printf("    program delay %+.0f ps%s, output line %d, input lines %d to %d\n", after, measured ? "" : " (not found)",
                    bench.program.eavs.back().second, bench.link.eavs.front().second, bench.link.eavs.back().second);
        result.expect(std::fabs(after - before) < 100, "program delay unchanged");
    }
    return result.pass;
}

// Send 60.00 fields (2,200 clocks at 74.25 MHz) to a card locked at local_rate,
// then return to return_rate
bool unsupported_run(uint64_t seed, int local_rate, int return_rate) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(local_rate, 1, 400.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms, 40), local_rate ? "receiver locks at 59.94" : "receiver locks at 50");
    bench.run_ps(10 * 29.66e6);
    long breaks = bench.program.breaks, errors = bench.program.errors;

    // Switch the mixer to 60.00 fields
    bench.link.start_format(74.25e6, 2200, 1, bench.now_ps + 555.0);
    double changed = bench.now_ps;
    result.expect(bench.run_until([&] { return !bench.top->rx_locked; }, 4 * 29.66e6), "loss of the old rate seen");
    std::printf("    loss seen %.1f us after the change\n", (bench.now_ps - changed) * 1e-6);
    bench.run_ps(1e6);
    breaks = bench.program.breaks;
    errors = bench.program.errors;
    bool moved = false, relocked = false;
    auto watch = [&] {
        moved |= bench.top->rate_select != local_rate || bench.top->raster_rate != local_rate;
        relocked |= bench.top->rx_locked != 0;
        return false;
    };
    bool flagged = bench.run_until([&] { watch(); return bench.top->rate_unsupported != 0; }, 20e9);
    double flag_ms = ms(bench.now_ps - changed);
    std::printf("    unsupported rate reported %.2f ms after the change\n", flag_ms);
    result.expect(flagged && flag_ms < 8.0, "60.00 fields reported as unsupported");
    bench.run_ps(0.2e9);
    uint16_t held = bench.top->steering;
    bool steady = true, kept = true;
    for (int i = 0; i < 40; i++) {
        bench.run_until(watch, 0.5e9);
        if (bench.top->steering != held || !bench.top->holdover) steady = false;
        if (!bench.top->rate_unsupported) kept = false;
    }
    result.expect(kept, "unsupported rate stays reported across the retries");
    result.expect(!moved, "rate select and raster stay at the last supported rate");
    result.expect(!relocked, "link never locks");
    result.expect(steady, "genlock on holdover, steering held");
    std::printf("    program lines %ld, breaks %ld, errors %ld, line length %d\n", bench.program.lines,
                bench.program.breaks - breaks, bench.program.errors - errors, bench.program.length);
    result.expect(bench.program.breaks == breaks && bench.program.errors == errors &&
                      bench.program.length == line_length(local_rate),
                  "outputs run on the local raster unbroken");

    // Return to a supported rate
    bench.link.start(return_rate, 1, bench.now_ps + 321.0);
    double back = bench.now_ps;
    result.expect(lock_from(bench, lock_ms, 60), "receiver locks at the returned rate");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * 29.66e6);
    double relock_ms = ms(bench.now_ps - back);
    std::printf("    locked %.2f ms after the return, two fields are %.2f ms\n", relock_ms, 2 * field_ms(return_rate));
    result.expect(relock_ms < 2 * field_ms(return_rate), "relock within two fields of the return");
    result.expect(!bench.top->rate_unsupported && bench.top->rate_select == return_rate, "rate supported again");
    return result.pass;
}

bool test_unsupported_from_5994(uint64_t seed) { return unsupported_run(seed, 1, 0); }
bool test_unsupported_from_50(uint64_t seed) { return unsupported_run(seed, 0, 0); }

// Put the imitating words at one column of every active line, or of every
// fourth line, pull the link and return it mid-field at the same rate
bool imitation_run(uint64_t seed, int every, const std::vector<double>& return_phases) {
    Result result;
    for (int rate : {1, 0})
    for (double return_phase : return_phases) {
        const char* name = rate ? "59.94" : "50";
        std::printf("    %s fields, imitation at column 1000 of %s, return at %+.0f ps\n", name,
                    every == 1 ? "every active line" : "every fourth active line", return_phase);
        Bench bench(seed);
        set_skew(bench);
        bench.link.start(rate, 1, 400.0);
        double lock_ms;
        result.expect(lock_from(bench, lock_ms, 40), "receiver locks without the imitation");
        bench.link.imitation_column = 1000;
        bench.link.imitation_every = every;
        bench.run_ps(10 * 29.66e6);

        // Pull the link and return it at line 40, so that the rate is measured in active lines
        bench.link.clock_on = false;
        for (auto& on : bench.link.data_on) on = false;
        bench.run_until([&] { return !bench.top->rx_locked; }, 3 * 29.66e6);
        bench.run_ps(1e9);
        bench.link.start(rate, 1, bench.now_ps + return_phase);
        bench.link.line = 40;
        bench.link.clock_on = true;
        for (auto& on : bench.link.data_on) on = true;
        double back = bench.now_ps;

        bool qualified = bench.run_until([&] { return bench.top->link_qualified != 0; }, 4e9);
        double qualified_ps = bench.now_ps;
        bool unsupported = false;
        bool decided = bench.run_until([&] {
            unsupported |= bench.top->rate_unsupported != 0;
            return bench.top->link_rate_valid != 0;
        }, 4e9);
        double decide_ms = ms(bench.now_ps - qualified_ps);
        std::printf("    rate %s %.2f ms after the return, %.2f ms after qualifying, on input line %d\n",
                    decided ? "decided" : "not decided", ms(bench.now_ps - back), decide_ms, bench.link.line);
        result.expect(qualified && decided && decide_ms <= 2.1, "rate decided within one rate step (2.1 ms)");
        result.expect(!unsupported && bench.top->rate_select == rate, "rate decided as supported and unchanged");

        bool locked = bench.run_until([&] {
            unsupported |= bench.top->rate_unsupported != 0;
            return bench.top->rx_locked && bench.top->raster_locked;
        }, 20e9);
        double relock_ms = ms(bench.now_ps - back);
        std::printf("    relock and re-phase %.2f ms after the return\n", relock_ms);
        result.expect(locked && relock_ms <= 12.03, "relock within 2 ms qualify, 10 ms pull-in and one line");
        result.expect(!unsupported, "no unsupported rate reported");
        long mismatches = bench.rx_mismatches;
        bench.run_ps(10 * line_length(rate) * bench.pixel_ps());
        result.expect(bench.rx_mismatches == mismatches && bench.rx_checked > 0, "received words equal the sent words");
    }
    return result.pass;
}

// Return the link at three phases a third of a bit apart, so that pair 3 is
// framed at each of the offsets around the clock edge
bool test_imitated_eav_every_line(uint64_t seed) { return imitation_run(seed, 1, {987.0, 1548.0, 2109.0}); }
bool test_imitated_eav_every_fourth_line(uint64_t seed) { return imitation_run(seed, 4, {987.0}); }

bool test_same_bit_any_phase(uint64_t seed) {
    Result result;
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> phase(0, 1), ppm(-25, 25);
    std::vector<double> residues;
    for (int trial = 0; trial < 6; trial++) {
        Bench bench(seed + 100 + trial);
        set_skew(bench);
        bench.vcxo_offset_ppm = ppm(random);
        bench.right_phase = phase(random);
        double start = (trial + phase(random)) / 6.0 * 1e12 / pixel_hz(1);
        bench.link.start(1, ppm(random) * 0.2, start);
        double lock_ms;
        bool locked = lock_from(bench, lock_ms);
        bench.run_ps(4 * 29.66e6);
        double residue = 0;
        bool measured = bench.measure_delay(residue);
        double lag = bench.clean.eavs.empty() ? 1e9 : bench.clean.eavs.back().first - bench.program.eavs.back().first;
        std::printf("    start %6.0f ps, vcxo %+5.1f ppm: lock %.2f ms, edge bit %d, clock tap %d, delay %+.0f ps, clean lag %.0f ps\n",
                    start, bench.vcxo_offset_ppm, lock_ms, bench.top->track_bit, bench.top->clock_tap, residue, lag);
        if (std::fabs(lag) >= bench.pixel_ps()) result.expect(false, "clean output within one pixel clock of the program");
        if (!locked || !measured || bench.top->track_bit != 0 || std::abs(int(bench.top->clock_tap) - CLOCK_TAP) > 3) {
            result.expect(false, "lock at bit 0 and the fixed tap");
            continue;
        }
        residues.push_back(residue);
    }
    auto [low, high] = std::minmax_element(residues.begin(), residues.end());
    bool all = residues.size() == 6;
    result.expect(all, "every start locks at bit 0 and the fixed tap");
    if (all) std::printf("    program delay spread %.0f ps\n", *high - *low);
    result.expect(all && *high - *low < 100, "program delay the same after every lock");
    return result.pass;
}

// Slip data pair 2 by one bit late. With bit 23 clear in every active word the
// EAV, line number and SAV still read whole, so only the line check sees it.
bool test_pair_slip(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.payload_mask = 0x3F7FFFFFu;
    bench.link.start(1, 2, 650.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_ps(4 * 29.66e6);
    bench.timing_pulses = 0;

    // Delay pair 2 by one unit interval
    double line_ps = line_length(1) * bench.pixel_ps();
    bench.link.skew_ps[2] += bench.link.period_ps / 8;
    double slipped = bench.now_ps;
    bool lost = bench.run_until([&] { return !bench.top->rx_locked; }, 12 * line_ps);
    double lines = (bench.now_ps - slipped) / line_ps;
    std::printf("    lock %s %.2f lines after the slip, %ld timing errors, %ld line check errors\n",
                lost ? "lost" : "kept", lines, bench.timing_pulses, bench.crc_pulses);
    result.expect(lost && lines <= 4.2, "slipped pair ends the lock within a partial line and three more");
    bench.run_ps(0.2e9);
    result.expect(bench.top->holdover != 0, "genlock holds over");

    // Expect every attempt to fail while the slip is in place
    bool locked, failed;
    int attempts;
    watch_no_lock(bench, 12e9, locked, failed, attempts);
    std::printf("    %d training attempts in 12 ms with pair 2 slipped\n", attempts);
    result.expect(!locked && failed && attempts >= 2, "no lock with the slip, training failed reported and retried");

    // Put the pair back
    bench.link.skew_ps[2] -= bench.link.period_ps / 8;
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks again with the pair back");
    std::printf("    relock %.2f ms after the pair came back, pair 2 tap %d\n", lock_ms, parked_tap(bench, 2));
    result.expect(lock_ms <= 12.03, "relock within 2 ms qualify, 10 ms pull-in and one line");
    long mismatches = bench.rx_mismatches, checked = bench.rx_checked;
    bench.run_ps(10 * line_ps);
    result.expect(bench.rx_mismatches == mismatches && bench.rx_checked > checked + 10000,
                  "received words equal the sent words");
    return result.pass;
}

// Train with data pairs at the ends of the usable skew, and outside it by a
// whole bit or with a narrow eye whose centre lies beyond half a bit. The
// narrow eye comes from 400 ps of jitter on the data pairs alone.
bool test_usable_skew(uint64_t seed) {
    struct Case { const char* name; double skew[4]; double jitter; bool locks; };
    const double bit = 1684.0;
    const Case cases[] = {
        {"pairs 0 and 1 at -700 ps, 2 and 3 at +700 ps", {-700, -700, 700, 700}, 1, true},
        {"the same with a narrow eye", {-700, -700, 700, 700}, 16, true},
        {"pair 3 early by a bit", {120, -210, 330, -60 - bit}, 1, false},
        {"pair 2 late by a bit", {120, -210, 330 + bit, -60}, 1, false},
        {"pair 1 at -1,000 ps with a narrow eye", {120, -1000, 330, -60}, 16, false},
        {"pair 2 at +1,000 ps with a narrow eye", {120, -210, 1000, -60}, 16, false},
    };
    Result result;
    int index = 0;
    for (const Case& test : cases) {
        Bench bench(seed + 200 + index++);
        set_skew(bench);
        for (int p = 0; p < 4; p++) {
            bench.link.skew_ps[p] = test.skew[p];
            bench.jitter_scale[p] = test.jitter;
        }
        bench.link.start(1, 3, 910.0);
        std::printf("    %s\n", test.name);
        if (test.locks) {
            double lock_ms;
            bool locked = lock_from(bench, lock_ms);
            std::printf("      lock %s after %.2f ms, taps %d %d %d %d\n", locked ? "reached" : "not reached", lock_ms,
                        parked_tap(bench, 0), parked_tap(bench, 1), parked_tap(bench, 2), parked_tap(bench, 3));
            long mismatches = bench.rx_mismatches;
            bench.run_ps(10 * 29.66e6);
            std::printf("      %ld words checked, %ld wrong\n", bench.rx_checked, bench.rx_mismatches - mismatches);
            result.expect(locked && lock_ms < 12.0 && bench.rx_checked > 10000 && bench.rx_mismatches == mismatches,
                          "lock within 12 ms and every word exact");
            continue;
        }
        bool locked, failed;
        int attempts;
        watch_no_lock(bench, 20e9, locked, failed, attempts);
        std::printf("      %d training attempts in 20 ms, %s, last taps %d %d %d %d\n", attempts,
                    locked ? "locked" : "no lock", parked_tap(bench, 0), parked_tap(bench, 1), parked_tap(bench, 2),
                    parked_tap(bench, 3));
        result.expect(!locked && failed && attempts >= 3, "no lock, training failed reported and retried");
    }
    return result.pass;
}

// Hold the link beyond the VCXO pull, then bring it back to the centre, which
// is a pull-in step of about 50 ppm. The lock must hold once it is reported.
bool test_beyond_pull(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, 0, 1300.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks at the centre");
    for (double beyond : {-56.0, 56.0}) {
        bool locked = false, phase = false, unsupported = false;
        auto watch = [&] {
            locked |= bench.top->rx_locked != 0;
            phase |= bench.top->phase_locked != 0;
            unsupported |= bench.top->rate_unsupported != 0;
        };
        std::printf("    link at %+.0f ppm\n", beyond);
        bench.link.start(1, beyond, bench.now_ps + 430.0);
        double moved = bench.now_ps;
        bench.run_until([&] { return !bench.top->rx_locked; }, 1e9);
        bool told = bench.run_until([&] { watch(); return bench.top->training_failed != 0; }, 12e9);
        double told_ms = ms(bench.now_ps - moved);
        std::printf("    training failed %s %.2f ms after the move, steering %u\n", told ? "reported" : "not reported",
                    told_ms, bench.top->steering);
        result.expect(told && told_ms <= 2.0 + 2.1 + 4.0 + 0.1, "failed pull-in reported within qualify, rate and 4 ms");

        // Count the attempts over 12 ms
        bench.clear_watch();
        int attempts = 0;
        bool pulling_before = bench.top->holdover == 0;
        bench.run_until([&] {
            watch();
            bool pulling = bench.top->holdover == 0;
            if (pulling && !pulling_before) attempts++;
            pulling_before = pulling;
            return false;
        }, 12e9);
        std::printf("    %d pull-in attempts in 12 ms, steering %u\n", attempts, bench.top->steering);
        result.expect(attempts >= 2, "pull-in retried while the link stays beyond the pull");
        result.expect(bench.top->steering == (beyond > 0 ? 65535 : 0), "steering at its limit on the side of the link");
        std::printf("    %ld hops at tap 127, %ld at tap 0, error within %d taps across them\n", bench.hops_high,
                    bench.hops_low, bench.hop_step_largest);
        result.expect((beyond > 0 ? bench.hops_high : bench.hops_low) > 10 && bench.error_jumps == 0,
                      "tracker hops at the end of its range, error moves a tap at most");
        result.expect(!locked && !phase && !unsupported && bench.top->training_failed,
                      "no lock, no phase lock, rate supported, failure still reported");

        // Return to the centre
        bench.link.start(1, 0, bench.now_ps + 430.0);
        result.expect(lock_from(bench, lock_ms, 20), "receiver locks at the centre again");
        std::printf("    locked %.2f ms after the return, steering %u\n", lock_ms, bench.top->steering);
        result.expect(lock_ms <= 12.03, "lock within 2 ms qualify, 10 ms pull-in and one line");
        result.expect(!bench.top->training_failed, "training failure cleared");
        bool dropped = bench.run_until([&] { return !bench.top->rx_locked; }, 10e9);
        std::printf("    %s, steering %u\n", dropped ? "lock lost again" : "lock held for 10 ms", bench.top->steering);
        result.expect(!dropped, "lock held for 10 ms after the pull-in step");
    }
    return result.pass;
}

// Return from below the pull to the centre with the mixer's clock wandering 3 ppm
// over 3 ms, as at the top level, at several phases of the wander. Every
// received word must be exact for 10 ms after each lock.
bool test_wander_return(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.wander_ppm = 3;
    bench.link.start(1, 0, 1300.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks at the centre with the wander");
    int losses = 0, late = 0;
    long wrong = 0;
    for (int trial = 0; trial < 6; trial++) {
        bench.link.start(1, -56, bench.now_ps + 430.0);
        bench.run_until([&] { return !bench.top->rx_locked; }, 1e9);
        bench.run_ps(12e9 + 0.37e9 * trial);
        bench.link.start(1, 0, bench.now_ps + 430.0);
        bool locked = lock_from(bench, lock_ms, 34);
        long mismatches = bench.rx_mismatches;
        bool dropped = locked && bench.run_until([&] { return !bench.top->rx_locked; }, 10e9);
        std::printf("    return %d: %s %.2f ms after the return, %s, %ld words wrong\n", trial,
                    locked ? "locked" : "not locked", lock_ms, !locked ? "no lock" : dropped ? "lock lost" : "lock held for 10 ms",
                    bench.rx_mismatches - mismatches);
        losses += dropped || !locked;
        late += lock_ms > 12.03;
        wrong += bench.rx_mismatches - mismatches;
    }
    result.expect(losses == 0 && wrong == 0, "every lock held with every word exact");
    result.expect(late == 0, "every lock within 2 ms qualify, 10 ms pull-in and one line");
    return result.pass;
}

// Input link tolerance

struct Tolerance {
    int rate;
    double mixer_ppm;
    double vcxo_ppm;
    double wander_ppm;
    double wander_period_ms;
    double jitter_pp_ps;
    double skew_ps[4];
    bool clean = false;
};

constexpr double USABLE_SKEW_PS = 180.0;
constexpr double TOLERANCE_JITTER_PS = 300.0;

double relock_budget_ms(int rate) { return rate ? 12.03 : 12.04; }
double line_time_ps(int rate) { return line_length(rate) * 1e12 / pixel_hz(rate); }

// A bad line check lets the rest of the line and three more reach the program
// before the loss, and a jump or a tap out of range one line
constexpr double CHECK_DAMAGE_LINES = 4.0;
constexpr double JUMP_DAMAGE_LINES = 1.0;

// Close the eye by the other items of the receiver budget: intersymbol
// interference, the sampler window and 100 ps of ECLK jitter
void set_budget_eye(Bench& bench) {
    bench.link.isi_pp_ps = 250;
    bench.link.window_ps = 250;
    for (int p = 0; p < 5; p++) bench.jitter_scale[p] = 50.0 / JITTER_PS;
}

// Set the bench to one point of the tolerance and start the link
void prepare(Bench& bench, const Tolerance& test, std::mt19937_64& random) {
    std::uniform_real_distribution<double> unit(0, 1);
    bench.vcxo_offset_ppm = test.vcxo_ppm;
    for (int p = 0; p < 4; p++) bench.link.skew_ps[p] = test.skew_ps[p];
    bench.link.jitter_pp_ps = test.jitter_pp_ps;
    if (!test.clean) set_budget_eye(bench);
    bench.link.wander_ppm = test.wander_ppm;
    bench.link.wander_period_ps = test.wander_period_ms * 1e9;
    bench.link.wander_phase = 2 * M_PI * unit(random);
    bench.link.start(test.rate, test.mixer_ppm, unit(random) * 1e12 / pixel_hz(test.rate));
    bench.damage_window_ps = (CHECK_DAMAGE_LINES + 1) * line_time_ps(test.rate);
    std::printf("    %s, mixer %+.0f ppm, VCXO centre %+.0f ppm, wander %.0f ppm at %.0f ms, jitter %.0f ps, skew %+.0f %+.0f %+.0f %+.0f ps\n",
                test.rate ? "59.94" : "50", test.mixer_ppm, test.vcxo_ppm, test.wander_ppm, test.wander_period_ms,
                test.jitter_pp_ps, test.skew_ps[0], test.skew_ps[1], test.skew_ps[2], test.skew_ps[3]);
    std::fflush(stdout);
}

// Print the error, taps and moves seen while locked
void report_watch(Bench& bench) {
    if (bench.error_low <= bench.error_high)
        std::printf("      phase error %+d to %+d taps while locked, data taps %d-%d %d-%d %d-%d %d-%d\n", bench.error_low,
                    bench.error_high, bench.tap_low[0], bench.tap_high[0], bench.tap_low[1], bench.tap_high[1],
                    bench.tap_low[2], bench.tap_high[2], bench.tap_low[3], bench.tap_high[3]);
    if (bench.moves > 0)
        std::printf("      %ld data tap steps at words %d to %d, %ld outside the filler, %ld lines over the cap\n",
                    bench.moves, bench.move_first, bench.move_last, bench.moves_outside, bench.lines_over_cap);
}

// Lock from the bench's present state, counting the sweeps until the lock
bool lock_first_attempt(Bench& bench, double budget_ms, double& lock_ms, const char* what, Result& result,
                        bool first = true) {
    double from_ps = bench.now_ps;
    bench.clear_watch();
    if (first) bench.clear_counts();
    bool locked = bench.run_until([&] { return bench.top->rx_locked && bench.top->raster_locked; }, 40e9);
    lock_ms = ms(bench.now_ps - from_ps);
    std::printf("      %s: lock %s after %.2f ms, %ld sweeps, %ld failed, taps %d %d %d %d\n", what,
                locked ? "reached" : "not reached", lock_ms, bench.sweeps, bench.failures, parked_tap(bench, 0),
                parked_tap(bench, 1), parked_tap(bench, 2), parked_tap(bench, 3));
    report_watch(bench);
    result.expect(locked && lock_ms <= budget_ms, "lock within the relock budget");
    bench.run_ps(2 * line_time_ps(bench.link.rate));
    bench.print_counts("two lines after the lock");
    if (first) result.expect(bench.sweeps == 1 && bench.failures == 0 && bench.count(4) == 0, "lock at the first attempt");
    result.expect(bench.count(5) <= 1 && (bench.count(5) == 1 || std::string(what) != "from power-on"),
                  "one re-phase at most, exactly one from power-on");
    result.expect(bench.moves_outside == 0 && bench.lines_over_cap == 0,
                  "verify taps move in the filler, 3 a line at most");
    return locked;
}

// Run a locked link and expect nothing to go wrong
void expect_quiet(Bench& bench, double span_ps, int rate, Result& result, bool dither_check = false) {
    bench.clear_watch();
    bench.clear_counts();
    long mismatches = bench.rx_mismatches, checked = bench.rx_checked;
    long program_errors = bench.program.errors, clean_errors = bench.clean.errors;
    long program_breaks = bench.program.breaks, clean_breaks = bench.clean.breaks;
    long program_lines = bench.program.lines, clean_lines = bench.clean.lines;
    bench.run_ps(span_ps);
    long lines = long(span_ps / line_time_ps(rate));
    std::printf("      %.1f ms: %ld words checked, %ld wrong, %ld losses, pulses %ld line check %ld parity %ld timing\n",
                ms(span_ps), bench.rx_checked - checked, bench.rx_mismatches - mismatches, bench.losses,
                bench.crc_pulses, bench.parity_pulses, bench.timing_pulses);
    std::printf("      program %ld lines %ld errors %ld breaks, clean %ld lines %ld errors %ld breaks\n",
                bench.program.lines - program_lines, bench.program.errors - program_errors,
                bench.program.breaks - program_breaks, bench.clean.lines - clean_lines,
                bench.clean.errors - clean_errors, bench.clean.breaks - clean_breaks);
    report_watch(bench);
    std::printf("      %zu line averages: largest departure from the true mean %.2f taps, from the mean of the error samples %.2f taps\n",
                bench.window_offsets.size(), bench.average_departure(), bench.average_arithmetic);
    if (dither_check)
        result.expect(bench.average_departure() <= 2.0, "line averages within 2 taps of the true mean");
    bench.print_counts("after the run");
    result.expect(bench.counts_zero(), "every link count zero");
    result.expect(bench.losses == 0 && bench.top->rx_locked && bench.top->raster_locked, "no loss declared");
    result.expect(bench.rx_mismatches == mismatches && bench.rx_checked - checked > 1000 * lines,
                  "every received word exact");
    result.expect(bench.crc_pulses == 0 && bench.parity_pulses == 0 && bench.timing_pulses == 0 && bench.failures == 0,
                  "no line check, parity, timing or training error");
    result.expect(bench.moves_outside == 0 && bench.lines_over_cap == 0, "taps move in the filler, 3 a line at most");
    result.expect(bench.program.errors == program_errors && bench.program.breaks == program_breaks &&
                      bench.program.lines - program_lines >= lines - 1,
                  "program words exact");
    result.expect(bench.clean.errors == clean_errors && bench.clean.breaks == clean_breaks &&
                      bench.clean.lines - clean_lines >= lines - 1,
                  "clean words exact");
}

// Pull the link for part of a line and return it at the given wander phase
void pull_and_return(Bench& bench, const Tolerance& test, double phase, std::mt19937_64& random) {
    std::uniform_real_distribution<double> unit(0, 1);
    double line_ps = line_time_ps(test.rate);
    bench.link.clock_on = false;
    for (auto& on : bench.link.data_on) on = false;
    bench.run_until([&] { return !bench.top->rx_locked; }, 3 * line_ps);
    bench.run_ps((0.2 + unit(random)) * line_ps);
    int line = bench.link.line;
    double at = bench.now_ps + unit(random) * 1e12 / pixel_hz(test.rate);
    bench.link.start(test.rate, test.mixer_ppm, at);
    bench.link.line = line;
    bench.link.wander_offset_ps = 0;
    bench.link.wander_phase = phase - 2 * M_PI / bench.link.wander_period_ps * at;
    bench.link.clock_on = true;
    for (auto& on : bench.link.data_on) on = true;
}

// Lock at one point of the tolerance and run for a number of wander periods,
// then pull the link for part of a line and do the same again at a new phase
void tolerance_run(uint64_t seed, const Tolerance& test, int periods, Result& result, bool dither_check = true) {
    Bench bench(seed);
    std::mt19937_64 random(seed * 7919 + 3);
    std::uniform_real_distribution<double> unit(0, 1);
    prepare(bench, test, random);
    double span_ps = std::max(periods * test.wander_period_ms * 1e9, 200 * line_time_ps(test.rate));
    for (int pass = 0; pass < 2; pass++) {
        double lock_ms;
        if (!lock_first_attempt(bench, relock_budget_ms(test.rate), lock_ms, pass ? "after a pull" : "from power-on",
                                result))
            return;
        bench.run_ps(2 * line_time_ps(test.rate));
        expect_quiet(bench, span_ps, test.rate, result, dither_check);
        if (pass == 0) pull_and_return(bench, test, 2 * M_PI * unit(random), random);
    }
}

// The four corners of the mixer and VCXO offsets at one rate and wander
// period, with the usable skew at both ends
bool tolerance_corners(uint64_t seed, int rate, double period_ms, int periods) {
    Result result;
    const double corners[4][2] = {{10, -20}, {-10, 20}, {10, 20}, {-10, -20}};
    int index = 0;
    for (const auto& corner : corners) {
        double sign = index % 2 ? -1 : 1;
        Tolerance test{rate, corner[0], corner[1], 3.0, period_ms, TOLERANCE_JITTER_PS,
                       {-sign * USABLE_SKEW_PS, -sign * USABLE_SKEW_PS, sign * USABLE_SKEW_PS, sign * USABLE_SKEW_PS}};
        tolerance_run(seed + 300 + index++, test, periods, result);
    }
    return result.pass;
}

bool test_tolerance_5994_3ms(uint64_t seed) { return tolerance_corners(seed, 1, 3, 3); }
bool test_tolerance_50_3ms(uint64_t seed) { return tolerance_corners(seed, 0, 3, 3); }
bool test_tolerance_5994_30ms(uint64_t seed) { return tolerance_corners(seed, 1, 30, 1); }
bool test_tolerance_50_30ms(uint64_t seed) { return tolerance_corners(seed, 0, 30, 1); }

// A link at exactly 50 fields against a VCXO at exactly 59.94 has the exact
// ratio of 1.001, which exact_ratio tests on its own. The tests of the centre
// put the mixer half a ppm off so that they reach their own checks.
constexpr double NEAR_CENTRE_PPM = 0.5;

bool test_exact_ratio(uint64_t seed) {
    Result result;
    for (int rate : {0, 1})
    for (int start = 0; start < 6; start++) {
        Tolerance test{rate, 0, 0, 0, 3, 0, {120, -210, 330, -60}, true};
        Bench bench(seed + 460 + 10 * rate + start);
        std::mt19937_64 random(seed * 5 + 10 * rate + start);
        prepare(bench, test, random);
        double lock_ms;
        lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, "from power-on", result);
    }
    return result.pass;
}

const Tolerance EDGE_CORNER{1, 10, -20, 3.0, 3, TOLERANCE_JITTER_PS,
                            {-USABLE_SKEW_PS, -USABLE_SKEW_PS, USABLE_SKEW_PS, USABLE_SKEW_PS}};

// Check the bench's eye without the wander, which the receiver of release
// 1.1 already passes, so that a failure with the wander is the wander's
bool test_eye_without_wander(uint64_t seed) {
    Result result;
    Tolerance test = EDGE_CORNER;
    test.wander_ppm = 0;
    tolerance_run(seed + 290, test, 3, result);
    return result.pass;
}

// The cheapest point of the tolerance for CI: the corner that takes the most
// pull, with the wander at 3 ms and the skew at both ends. The departure of
// the line averages is reported here and judged in the corner tests.
bool test_tolerance_quick(uint64_t seed) {
    Result result;
    tolerance_run(seed + 290, EDGE_CORNER, 3, result, false);
    return result.pass;
}

// Return the link at eight phases of the wander with the data pairs at the
// ends of the usable skew. Every return must train at the first attempt.
// Pairs at 0.90 ns either way must then fail every attempt.
bool usable_skew_wander(uint64_t seed, int rate) {
    Result result;
    Tolerance test = EDGE_CORNER;
    test.rate = rate;
    Bench bench(seed + 440);
    std::mt19937_64 random(seed * 31337 + 1);
    prepare(bench, test, random);
    double lock_ms;
    lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, "from power-on", result);
    for (int phase = 0; phase < 8; phase++) {
        pull_and_return(bench, test, 2 * M_PI * phase / 8, random);
        char what[48];
        std::snprintf(what, sizeof what, "return at %d/8 of the wander", phase);
        if (!lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, what, result)) continue;
        bench.run_ps(2 * line_time_ps(rate));
        expect_quiet(bench, 20 * line_time_ps(rate), rate, result);
    }

    for (int pair : {1, 2}) {
        double skew = pair == 1 ? -900 : 900;
        bench.link.skew_ps[pair] = skew;
        pull_and_return(bench, test, 0, random);
        bool locked, failed;
        int attempts;
        bench.clear_watch();
        bench.clear_counts();
        watch_no_lock(bench, 20e9, locked, failed, attempts);
        std::printf("      pair %d at %+.0f ps: %d sweeps in 20 ms, %d failed attempts counted, %s\n", pair, skew,
                    attempts, bench.count(4), locked ? "locked" : "no lock");
        result.expect(!locked && failed && attempts >= 3, "no lock, training failed reported and retried");
        result.expect(bench.count(4) >= attempts - 1 && bench.count(4) <= attempts + 1, "every failed attempt counted");
        bench.link.skew_ps[pair] = test.skew_ps[pair];
    }
    return result.pass;
}

bool test_usable_skew_5994(uint64_t seed) { return usable_skew_wander(seed, 1); }
bool test_usable_skew_50(uint64_t seed) { return usable_skew_wander(seed, 0); }

// Beyond the tolerance

// Lock, run exact at the tolerance, apply a disturbance and take it away.
// While it lasts every wrong word must be followed by a declared loss within
// the damage window. From its end the link must be locked within two fields
// and then stay locked and exact.
struct Beyond {
    const char* name;
    std::function<void(Bench&)> apply, remove;
    double span_ms;
    double damage_lines;
};

struct BeyondResult {
    long losses = 0, wrong = 0;
    double first_loss_lines = -1;
};

BeyondResult beyond_run(uint64_t seed, const Tolerance& test, const Beyond& disturbance, Result& result) {
    BeyondResult outcome;
    Bench bench(seed);
    std::mt19937_64 random(seed * 104729 + 11);
    prepare(bench, test, random);
    double line_ps = line_time_ps(test.rate);
    bench.damage_window_ps = (disturbance.damage_lines + 1) * line_ps;
    double lock_ms;
    if (!lock_first_attempt(bench, relock_budget_ms(test.rate), lock_ms, "from power-on", result)) return outcome;
    bench.run_ps(2 * line_ps);
    expect_quiet(bench, std::max(test.wander_period_ms * 1e9, 100 * line_ps), test.rate, result);

    // Disturb and count what reaches the output
    std::printf("      %s for %.1f ms\n", disturbance.name, disturbance.span_ms);
    bench.clear_watch();
    bench.clear_counts();
    bench.damage_explained = bench.damage_unexplained = 0;
    long mismatches = bench.rx_mismatches;
    disturbance.apply(bench);
    double applied = bench.now_ps;
    bench.run_until([&] {
        if (bench.losses > 0 && outcome.first_loss_lines < 0) outcome.first_loss_lines = (bench.now_ps - applied) / line_ps;
        return false;
    }, disturbance.span_ms * 1e9);
    disturbance.remove(bench);
    double back = bench.now_ps;
    outcome.losses = bench.losses;
    outcome.wrong = bench.rx_mismatches - mismatches;
    std::printf("      during it: %ld losses (first %.1f lines in), %ld wrong words, pulses %ld line check %ld parity %ld timing\n",
                bench.losses, outcome.first_loss_lines, outcome.wrong, bench.crc_pulses, bench.parity_pulses,
                bench.timing_pulses);
    report_watch(bench);

    // Expect a lock within two fields of the end, then a quiet link
    bool relocked = bench.run_until([&] { return bench.top->rx_locked && bench.top->raster_locked; },
                                    2 * field_ms(test.rate) * 1e9);
    double relock_ms = ms(bench.now_ps - back);
    std::printf("      locked %.2f ms after the end\n", relock_ms);
    bench.run_ps(2 * line_ps);
    bench.run_until([] { return false; }, bench.damage_window_ps);
    std::printf("      %ld wrong words explained by a loss, %ld not\n", bench.damage_explained, bench.damage_unexplained);
    result.expect(bench.damage_unexplained == 0, "every wrong word followed by a loss within its allowance");
    bench.print_counts("after the disturbance");
    result.expect(bench.count(3) == bench.losses, "every loss counted in LINK_TIMING 31:16");
    result.expect(relocked && relock_ms < 2 * field_ms(test.rate), "locked within two fields of the end");
    expect_quiet(bench, std::max(2 * test.wander_period_ms * 1e9, 100 * line_ps), test.rate, result);
    return outcome;
}

// Wait for the wander's frequency to pass zero, so that a change of its peak
// is neither a phase nor a frequency step
void at_wander_zero(Bench& bench) {
    double w = 2 * M_PI / bench.link.wander_period_ps;
    bench.run_until([&] { return std::fabs(std::sin(w * bench.now_ps + bench.link.wander_phase)) < 0.02; },
                    bench.link.wander_period_ps);
}

bool beyond_wander(uint64_t seed, int rate) {
    Result result;
    Tolerance test = EDGE_CORNER;
    test.rate = rate;
    Beyond twice{"wander of 6 ppm at 3 ms",
                 [](Bench& bench) { at_wander_zero(bench); bench.link.set_wander(6, bench.now_ps); },
                 [](Bench& bench) { at_wander_zero(bench); bench.link.set_wander(3, bench.now_ps); }, 12,
                 CHECK_DAMAGE_LINES};
    beyond_run(seed + 400, test, twice, result);
    return result.pass;
}

bool test_beyond_wander_5994(uint64_t seed) { return beyond_wander(seed, 1); }
bool test_beyond_wander_50(uint64_t seed) { return beyond_wander(seed, 0); }

// Steps of the input's phase on a clean link, each placed between two line
// averages (word 300) and inside one (word 1200). The outcome and the words
// that may be damaged depend on the size of the step.
void run_to_position(Bench& bench, int position) {
    bench.run_until([&] {
        int at;
        int64_t line_start;
        return bench.link.position_of(bench.link.word_at(4, bench.now_ps), at, line_start) && at == position;
    }, 2 * line_time_ps(bench.link.rate));
}

bool phase_step(uint64_t seed, int rate) {
    Result result;
    Tolerance test{rate, 3, -5, 0, 3, 0, {120, -210, 330, -60}, true};
    int index = 0;
    for (double taps : {6.0, 12.0, 24.0, 40.0})
    for (int position : {300, 1200}) {
        double sign = position == 300 ? 1 : -1;
        double step = sign * taps * TAP_PS;
        Bench bench(seed + 420 + index++);
        std::mt19937_64 random(seed * 7 + index);
        std::printf("    phase step of %+.0f taps at word %d\n", sign * taps, position);
        prepare(bench, test, random);
        double line_ps = line_time_ps(rate), pixel_ps = 1e12 / pixel_hz(rate);
        double lock_ms;
        if (!lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, "from power-on", result)) continue;
        bench.run_ps(20 * line_ps);

        // Step at the chosen word and watch until the loss or for ten lines
        bench.clear_watch();
        bench.clear_counts();
        run_to_position(bench, position);
        bench.link.phase_step(step);
        double stepped = bench.now_ps;
        long mismatches = bench.rx_mismatches;
        bool phase_dropped = false;
        double phase_drop_ps = 0;
        bool lost = bench.run_until([&] {
            if (!phase_dropped && !bench.top->phase_locked) {
                phase_dropped = true;
                phase_drop_ps = bench.now_ps;
            }
            return !bench.top->rx_locked;
        }, 10 * line_ps);
        double loss_lines = (bench.now_ps - stepped) / line_ps;
        double rest_ps = (line_length(rate) - position) * pixel_ps;
        long wrong = bench.rx_mismatches - mismatches;
        double last_lines = wrong ? (bench.damage_last_ps - stepped) / line_ps : 0;
        std::printf("      %s %.2f lines after the step, phase lock %s %.0f clocks after it, %ld wrong words up to %.2f lines after it\n",
                    lost ? "loss" : "no loss in", loss_lines, phase_dropped ? "dropped" : "kept",
                    phase_dropped ? (phase_drop_ps - stepped) / pixel_ps : 0.0, wrong, last_lines);
        bench.print_counts("after the step");

        // Judge the outcome by the size and the place of the step
        double allowance_ps = 0;
        if (taps <= 7) {
            report_watch(bench);
            result.expect(!lost && wrong == 0, "a small step followed with every word exact");
            result.expect(bench.lines_over_cap == 0 && bench.moves_outside == 0 && bench.moves >= 4 * taps,
                          "the step followed in the filler at 3 taps a line");
        } else if (taps >= 30) {
            result.expect(phase_dropped && phase_drop_ps - stepped <= 380 * pixel_ps && lost,
                          "phase lock lost within 380 pixel clocks");
            allowance_ps = 380 * pixel_ps;
        } else if (taps > 20) {
            result.expect(lost && bench.now_ps - stepped <= rest_ps + line_ps, "a loss by the second move window");
            allowance_ps = rest_ps + line_ps;
        } else if (position == 300) {
            result.expect(lost && bench.now_ps - stepped <= rest_ps + 280 * pixel_ps, "a loss at the next move window");
            allowance_ps = rest_ps;
        } else {
            result.expect(lost || wrong == 0, "a loss, or followed with every word exact");
            allowance_ps = rest_ps + 3 * line_ps;
        }
        if (wrong > 0)
            result.expect(bench.damage_last_ps - stepped <= allowance_ps + 64 * pixel_ps,
                          "damaged words only within the allowance");
        if (lost) result.expect(bench.count(3) == 1, "the loss counted once");

        // Expect a relock and a quiet link
        bool relocked = bench.run_until([&] { return bench.top->rx_locked && bench.top->raster_locked; },
                                        2 * field_ms(rate) * 1e9);
        std::printf("      locked %.2f ms after the step\n", ms(bench.now_ps - stepped));
        result.expect(relocked, "locked within two fields");
        bench.run_ps(2 * line_ps);
        expect_quiet(bench, 30 * line_ps, rate, result);
    }
    return result.pass;
}

// Drive a locked error past 30 taps with a wander of 8 ppm at 3 ms, whose
// error changes by about 2 taps a line, well inside the jump rule. Lock must
// drop in the update that reaches 30 taps, before the clock tap can hop.
bool locked_hop(uint64_t seed, int rate) {
    Result result;
    Tolerance test{rate, NEAR_CENTRE_PPM, 0, 0, 3, 0, {120, -210, 330, -60}, true};
    Bench bench(seed + 450);
    std::mt19937_64 random(seed * 3 + 1);
    prepare(bench, test, random);
    double lock_ms;
    if (!lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, "from power-on", result)) return false;
    bench.run_ps(20 * line_time_ps(rate));
    bench.clear_watch();
    bench.link.wander_period_ps = 3e9;
    at_wander_zero(bench);
    bench.link.set_wander(8, bench.now_ps);
    double started = bench.now_ps;
    bench.run_until([&] { return !bench.top->phase_locked; }, 6e9);
    bench.run_ps(0.2e9);
    std::printf("      phase lock dropped %.2f ms into a wander of 8 ppm at an error of %+d taps, %ld hops while phase locked, %ld hops in all\n",
                ms(bench.now_ps - started), bench.lock_drop_error, bench.hops_locked, bench.hops_high + bench.hops_low);
    result.expect(bench.lock_drops >= 1 && std::abs(bench.lock_drop_error) >= 30 && std::abs(bench.lock_drop_error) <= 31,
                  "phase lock dropped as the error reaches 30 taps");
    result.expect(bench.hops_locked == 0, "no hop while phase locked");
    at_wander_zero(bench);
    bench.link.set_wander(0, bench.now_ps);
    double back = bench.now_ps;
    bool relocked = bench.run_until([&] { return bench.top->rx_locked && bench.top->raster_locked; }, 2 * field_ms(rate) * 1e9);
    std::printf("      locked %.2f ms after the wander stopped\n", ms(bench.now_ps - back));
    result.expect(relocked, "locked within two fields of the end of the wander");
    return result.pass;
}

bool test_locked_hop_5994(uint64_t seed) { return locked_hop(seed, 1); }
bool test_locked_hop_50(uint64_t seed) { return locked_hop(seed, 0); }

bool test_phase_step_5994(uint64_t seed) { return phase_step(seed, 1); }
bool test_phase_step_50(uint64_t seed) { return phase_step(seed, 0); }

// Hold the link 56 ppm beyond the VCXO centre on either side, so that the
// edge runs through the word and the tracker hops at both ends of the clock
// tap range, then return it to the centre or to the far corner of the
// tolerance, without wander and with the wander at two opposite phases.
// Across every hop the error moves by one tap at most, the steering stays at
// its limit, and each return relocks at its first attempt within the budget.
bool steering_limit_return(uint64_t seed, int rate) {
    Result result;
    int index = 0;
    for (int side : {1, -1})
    for (bool far : {false, true}) {
        double centre = far ? 20.0 * side : 0.0;
        Tolerance test{rate, far ? -10.0 * side : NEAR_CENTRE_PPM, centre, 0, 3, TOLERANCE_JITTER_PS,
                       {-USABLE_SKEW_PS, -USABLE_SKEW_PS, USABLE_SKEW_PS, USABLE_SKEW_PS}};
        Bench bench(seed + 430 + index++);
        std::mt19937_64 random(seed * 15485863 + 5);
        prepare(bench, test, random);
        double lock_ms;
        lock_first_attempt(bench, relock_budget_ms(rate), lock_ms, "from power-on", result);

        for (double wander_phase : {-1.0, 0.0, M_PI}) {
            // Move beyond the pull and watch the attempts
            double beyond = centre + side * 56.0;
            bench.link.set_wander(0, bench.now_ps);
            bench.link.frequency_step(beyond, bench.now_ps);
            bench.run_until([&] { return !bench.top->rx_locked; }, 1e9);
            bool first = wander_phase < 0;
            double span_ps = first ? 18e9 : 8e9;
            std::printf("      link at %+.0f ppm, %+.0f ppm from the VCXO centre, for %.0f ms\n", beyond, beyond - centre,
                        ms(span_ps));
            bench.clear_watch();
            bench.clear_counts();
            bool locked = false, unsupported = false, limit_seen = false, limit_left = false;
            int integral_high = INT32_MIN, integral_low = INT32_MAX;
            uint16_t limit = side > 0 ? 65535 : 0;
            bench.run_until([&] {
                locked |= bench.top->rx_locked != 0;
                unsupported |= bench.top->rate_unsupported != 0;
                if (bench.top->steering == limit) limit_seen = true;
                else if (limit_seen && bench.top->holdover) limit_left = true;
                int integral = int32_t(uint32_t(bench.top->rootp->link_chain__DOT__loop__DOT__integral) << 7) >> 14;
                integral_high = std::max(integral_high, integral);
                integral_low = std::min(integral_low, integral);
                return false;
            }, span_ps);
            std::printf("      steering %u, %ld pull-ins, %d failed attempts counted, integral term %d to %d\n",
                        bench.top->steering, bench.pull_ins, bench.count(4), integral_low, integral_high);
            std::printf("      %ld hops at tap 127, %ld at tap 0, error within %d taps across them, largest step %d\n",
                        bench.hops_high, bench.hops_low, bench.hop_step_largest, bench.error_step_largest);
            result.expect(!locked && !unsupported && bench.top->training_failed, "no lock beyond the pull, rate supported");
            if (first) {
                result.expect(bench.count(4) >= 2 && bench.count(4) <= 4, "a failed attempt counted about every 6 ms");
                result.expect(integral_low >= -32767 && integral_high <= 32768, "integral within the steering range");
                result.expect((side > 0 ? bench.hops_high : bench.hops_low) > 10 && bench.error_jumps == 0,
                              "tracker hops at the end of its range, error moves a tap at most");
            }
            result.expect(limit_seen && !limit_left && bench.top->steering == limit,
                          "steering held at its limit on holdover");

            // Return inside the tolerance
            if (wander_phase >= 0) {
                bench.link.wander_period_ps = 3e9;
                bench.link.wander_phase = wander_phase - 2 * M_PI / 3e9 * bench.now_ps;
                bench.link.wander_offset_ps = 0;
                bench.link.wander_ppm = 3;
                bench.link.wander_offset_ps = -bench.link.wander_ps(bench.now_ps);
            }
            bench.link.frequency_step(test.mixer_ppm, bench.now_ps);
            std::printf("      link back at %+.0f ppm, %s\n", test.mixer_ppm, wander_phase < 0 ? "no wander" :
                        wander_phase == 0 ? "wander from phase 0" : "wander from phase 180 degrees");
            int failed_before = bench.count(4);
            bench.clear_watch();
            double back = bench.now_ps;
            bool relocked = bench.run_until([&] { return bench.top->rx_locked && bench.top->raster_locked; }, 40e9);
            double relock_ms = ms(bench.now_ps - back);
            std::printf("      locked %.2f ms after the return, %ld sweeps, %d failed attempts counted since\n", relock_ms,
                        bench.sweeps, bench.count(4) - failed_before);
            result.expect(relocked && relock_ms <= relock_budget_ms(rate), "relock within the budget of the return");
            result.expect(bench.sweeps == 1 && bench.count(4) == failed_before, "relock at the first attempt after the return");
            bench.run_ps(2 * line_time_ps(rate));
            expect_quiet(bench, 50 * line_time_ps(rate), rate, result);
        }
    }
    return result.pass;
}

bool test_steering_limit_5994(uint64_t seed) { return steering_limit_return(seed, 1); }
bool test_steering_limit_50(uint64_t seed) { return steering_limit_return(seed, 0); }

// Link counts at the receiver outputs

// Run a number of lines and print what the counts saw
void run_lines(Bench& bench, double lines) { bench.run_ps(lines * line_time_ps(bench.link.rate)); }

bool expect_counts(Bench& bench, const int (&expected)[6], const char* what, Result& result) {
    bench.print_counts(what);
    bool equal = true;
    for (int c = 0; c < 6; c++)
        if (expected[c] >= 0 && bench.count(c) != expected[c]) equal = false;
    result.expect(equal, what);
    return equal;
}

bool test_link_counts(uint64_t seed) {
    Result result;
    Bench bench(seed + 500);
    set_skew(bench);
    bench.link.start(1, 3, 1700.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));
    run_lines(bench, 3);
    expect_counts(bench, {0, 0, 0, 0, 0, 1}, "one re-phase at the first lock, nothing else", result);

    // Clear, then one flipped data bit
    bench.clear_counts();
    expect_counts(bench, {0, 0, 0, 0, 0, 0}, "all six zero after a clear", result);
    bench.link.flip_bits = 1;
    bench.run_until([&] { return bench.link.flip_bits == 0; }, 60 * line_time_ps(1));
    run_lines(bench, 3);
    expect_counts(bench, {1, 1, 0, 0, 0, 0}, "a flipped bit counts one parity error and one line check", result);

    // Damage one SAV, then three in a row
    bench.clear_counts();
    bench.link.bad_sav_lines = 1;
    run_lines(bench, 60);
    expect_counts(bench, {0, 0, 1, 0, 0, 0}, "a bad SAV counts one timing line", result);
    result.expect(bench.top->rx_locked, "one bad line keeps the lock");
    bench.clear_counts();
    bench.restarts = 0;
    bench.link.bad_sav_lines = 3;
    bool lost = bench.run_until([&] { return !bench.top->rx_locked; }, 60 * line_time_ps(1));
    result.expect(lost, "three bad lines end the lock");
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks again");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));
    run_lines(bench, 3);
    std::printf("      relock %.2f ms, %ld raster restarts\n", lock_ms, bench.restarts);
    expect_counts(bench, {0, 0, 3, 1, 0, int(bench.restarts)}, "three timing lines and one loss", result);

    // Flip the parity bit of every active word until the count saturates
    bench.clear_counts();
    bench.link.flip_every_parity = true;
    bench.parity_pulses = 0;
    long checked = bench.rx_checked;
    int active_lines = 0, source_line = bench.link.line;
    bench.run_until([&] {
        if (bench.link.line != source_line) {
            active_lines += active_line(source_line);
            source_line = bench.link.line;
        }
        return active_lines >= 40;
    }, 200 * line_time_ps(1));
    run_lines(bench, 1);
    std::printf("      %ld parity pulses, %ld valid words\n", bench.parity_pulses, bench.rx_checked - checked);
    expect_counts(bench, {0, 65535, 0, 0, 0, 0}, "parity saturates at 65,535 without a loss", result);
    result.expect(bench.top->rx_locked, "lock kept with every parity bit wrong");

    // Clear in the middle of an active line, in the clock of a parity error
    bench.run_until([&] { return bench.top->parity_error != 0; }, 100 * line_time_ps(1));
    run_lines(bench, 0.01);
    bench.run_until([&] { return bench.top->parity_error && bench.top->rx_word_valid && (bench.cycle & 1); },
                    line_time_ps(1));
    bench.clear_counts();
    std::printf("      parity count %d in the clock after a clear taken with an error\n", bench.count(1));
    result.expect(bench.count(1) == 1 && bench.top->parity_error, "the event in the clock of a clear counts one");
    bench.link.flip_every_parity = false;
    run_lines(bench, 2);

    // Kill data pair 2 until several attempts have failed
    bench.clear_counts();
    bench.link.data_on[2] = false;
    bench.run_until([&] { return !bench.top->rx_locked; }, 6 * line_time_ps(1));
    bool locked, failed;
    int attempts;
    watch_no_lock(bench, 14e9, locked, failed, attempts);
    run_lines(bench, 1);
    bench.print_counts("with pair 2 dead");
    std::printf("      %d sweeps in 14 ms\n", attempts);
    result.expect(!locked && bench.count(3) == 1, "a dead pair counts one loss");
    result.expect(bench.count(4) >= attempts && bench.count(4) <= attempts + 1 && attempts >= 2,
                  "every failed attempt counts once");
    bench.link.data_on[2] = true;
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks with the pair back");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));

    // Flap the clock pair: a loss counts once, nothing counts while it is away
    run_lines(bench, 4);
    bench.clear_counts();
    for (int flap = 0; flap < 5; flap++) {
        bench.link.clock_on = false;
        bench.run_ps(10e6);
        bench.link.clock_on = true;
        bench.run_ps(200e6);
    }
    run_lines(bench, 2);
    expect_counts(bench, {-1, -1, -1, 1, 0, 0}, "a flapping clock pair counts one loss", result);
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks after the flapping");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));

    // Send 60.00 fields for 3 ms and return
    run_lines(bench, 4);
    bench.clear_counts();
    bench.link.start_format(74.25e6, 2200, 1, bench.now_ps + 555.0);
    bool unsupported = false;
    bench.run_until([&] { unsupported |= bench.top->rate_unsupported != 0; return false; }, 4e9);
    bench.link.start(1, 3, bench.now_ps + 321.0);
    bench.restarts = 0;
    bool cleared = bench.run_until([&] { return !bench.top->rate_unsupported; }, 10e9);
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks after the unsupported rate");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));
    run_lines(bench, 2);
    std::printf("      unsupported %s and %s, relock %.2f ms, %ld raster restarts\n", unsupported ? "reported" : "not reported",
                cleared ? "cleared" : "still set", lock_ms, bench.restarts);
    result.expect(unsupported && cleared, "unsupported rate reported while it lasts");
    expect_counts(bench, {-1, -1, -1, 1, -1, int(bench.restarts)}, "an unsupported rate that comes and goes counts one loss",
                  result);

    // Reset the pixel domain
    result.expect(!bench.counts_zero(), "counts hold events before the reset");
    bench.top->reset_pixel = 1;
    for (int i = 0; i < 8; i++) bench.step();
    expect_counts(bench, {0, 0, 0, 0, 0, 0}, "a pixel-domain reset zeroes every count", result);
    bench.top->reset_pixel = 0;
    return result.pass;
}

// Slip data pair 2 by a bit with the timing words kept whole, then stop the
// clock pair at eight places in a line. The slip must count exactly three
// line checks, and each clock stop one loss and nothing else.
bool test_counts_slip_and_stops(uint64_t seed) {
    Result result;
    Bench bench(seed + 510);
    set_skew(bench);
    bench.link.payload_mask = 0x3F7FFFFFu;
    bench.link.start(1, 3, 1100.0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));
    run_lines(bench, 4);

    // Slip and restore pair 2
    bench.clear_counts();
    bench.link.skew_ps[2] += bench.link.period_ps / 8;
    bool lost = bench.run_until([&] { return !bench.top->rx_locked; }, 12 * line_time_ps(1));
    run_lines(bench, 1);
    result.expect(lost, "the slip ends the lock");
    expect_counts(bench, {3, 0, 0, 1, -1, 0}, "a slip counts three line checks and one loss", result);
    bench.link.skew_ps[2] -= bench.link.period_ps / 8;
    result.expect(lock_from(bench, lock_ms, 20), "receiver locks with the pair back");

    // Stop the clock pair at eight places in the line
    for (int place = 0; place < 8; place++) {
        bench.run_until([&] { return bench.top->raster_locked != 0; }, 2 * line_time_ps(1));
        run_lines(bench, 4);
        run_to_position(bench, place * 275);
        bench.clear_counts();
        bench.link.clock_on = false;
        bool gone = bench.run_until([&] { return !bench.top->rx_locked; }, 1e6);
        bench.run_ps(20e6);
        char what[64];
        std::snprintf(what, sizeof what, "clock stopped at word %d counts one loss and nothing else", place * 275);
        result.expect(gone, "loss declared within 1 us");
        expect_counts(bench, {0, 0, 0, 1, 0, 0}, what, result);
        bench.link.clock_on = true;
        result.expect(lock_from(bench, lock_ms, 20), "receiver locks with the clock back");
    }
    return result.pass;
}

// Feed the output checker a corrupted line check so that its failure is seen
bool test_checker_catches_errors(uint64_t seed) {
    Result result;
    Bench bench(seed);
    set_skew(bench);
    bench.link.start(1, 0, 0);
    double lock_ms;
    result.expect(lock_from(bench, lock_ms), "receiver locks");
    bench.run_ps(4 * 29.66e6);
    long before = bench.program.errors;
    OutputChecker& checker = bench.program;
    checker.crc_running ^= 0x0100;
    bench.run_ps(2 * 29.66e6);
    std::printf("    checker errors after a planted line check fault: %ld\n", checker.errors - before);
    result.expect(checker.errors > before, "output checker reports the planted fault");
    return result.pass;
}

} // namespace

int main(int argc, char** argv) {
    struct Test { const char* name; bool (*run)(uint64_t); bool full = false; };
    const Test tests[] = {
        {"lock_and_words", test_lock_and_words},
        {"line_errors", test_line_errors},
        {"loss_and_return", test_loss_and_return},
        {"clock_before_data", test_clock_before_data},
        {"rate_change", test_rate_change},
        {"unsupported_from_5994", test_unsupported_from_5994},
        {"unsupported_from_50", test_unsupported_from_50},
        {"imitated_eav_every_line", test_imitated_eav_every_line},
        {"imitated_eav_every_fourth_line", test_imitated_eav_every_fourth_line},
        {"same_bit_any_phase", test_same_bit_any_phase},
        {"pair_slip", test_pair_slip},
        {"usable_skew", test_usable_skew},
        {"beyond_pull", test_beyond_pull},
        {"wander_return", test_wander_return},
        {"checker_catches_errors", test_checker_catches_errors},
        {"link_counts", test_link_counts},
        {"counts_slip_and_stops", test_counts_slip_and_stops},
        {"tolerance_quick", test_tolerance_quick},
        {"eye_without_wander", test_eye_without_wander, true},
        {"tolerance_5994_3ms", test_tolerance_5994_3ms, true},
        {"tolerance_50_3ms", test_tolerance_50_3ms, true},
        {"tolerance_5994_30ms", test_tolerance_5994_30ms, true},
        {"tolerance_50_30ms", test_tolerance_50_30ms, true},
        {"usable_skew_5994", test_usable_skew_5994, true},
        {"usable_skew_50", test_usable_skew_50, true},
        {"beyond_wander_5994", test_beyond_wander_5994, true},
        {"beyond_wander_50", test_beyond_wander_50, true},
        {"phase_step_5994", test_phase_step_5994, true},
        {"phase_step_50", test_phase_step_50, true},
        {"exact_ratio", test_exact_ratio, true},
        {"locked_hop_5994", test_locked_hop_5994, true},
        {"locked_hop_50", test_locked_hop_50, true},
        {"steering_limit_5994", test_steering_limit_5994, true},
        {"steering_limit_50", test_steering_limit_50, true},
    };
    uint64_t seed = 1;
    bool full = false;
    std::vector<std::string> only;
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], "--seed=", 7) == 0) seed = std::strtoull(argv[i] + 7, nullptr, 10);
        else if (std::strcmp(argv[i], "--full") == 0) full = true;
        else if (std::strcmp(argv[i], "--list-full") == 0) {
            for (const Test& test : tests)
                if (test.full) std::printf("%s\n", test.name);
            return 0;
        }
        else if (argv[i][0] != '+') only.emplace_back(argv[i]);
    }
    int passed = 0, failed = 0;
    for (const Test& test : tests) {
        if (only.empty() ? test.full != full : std::find(only.begin(), only.end(), test.name) == only.end()) continue;
        std::printf("link: %s\n", test.name);
        std::fflush(stdout);
        bool ok = test.run(seed);
        std::printf("link: %s %s\n", test.name, ok ? "passed" : "FAILED");
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
