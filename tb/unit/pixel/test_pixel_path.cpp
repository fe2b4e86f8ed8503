// Pixel path tests

#include <algorithm>
#include <array>
#include <deque>
#include <functional>
#include <memory>
#include <vector>

#include "Vpixel_path.h"
#include "harness.hpp"
#include "reference.hpp"

using namespace pixel_reference;

namespace {

constexpr int kLatency = 26;
constexpr long kPixelPeriod = 13468;
constexpr long kMemoryPeriod = 8000;

enum class Fault { none, starved_chroma, short_luma_row, starved_player };

struct FieldPlan {
    std::string name;
    int parity = 0;
    std::array<bool, 4> playing{};
    std::array<Fault, 4> fault{};
    std::array<LayerSettings, 4> settings{};
    bool background_enable = true;
    int select_1 = 0, select_2 = 1;
    // Player whose next field is queued during this one while it is stopped
    int queued_early = -1;
    // Row in which one domain is reset, in the middle of the line
    int pixel_reset_row = -1;
    int memory_reset_row = -1;
    // Row before which the raster is re-phased, in the horizontal blanking
    int restart_row = -1;
    // Load this field's set a few clocks before the scheduler's latch at its own boundary
    bool late_load = false;
};

// Active rows per field, which the build sets to match the RTL, and pixel clocks per line
constexpr int rows = ACTIVE_LINES;
constexpr int kField2Start = 24 + ACTIVE_LINES;
int line_length = 2200;

// Make the samples of one row from its own seed, so that no field is held in memory
Video422 video_for(size_t field, int source, int row) {
    std::mt19937 random(static_cast<uint32_t>((field * 5 + source) * 1000 + row + 99));
    Video422 video{Line(kWidth), Line(kWidth), Line(kWidth)};
    for (Line *line : {&video.y, &video.c, &video.key}) {
        for (int &v : *line) v = static_cast<int>(random() % 1024);
    }
    return video;
}

constexpr int kBackground = 4;

// Where the underrun of a fault falls, as row and pixel
struct Point {
    int row, pixel;
};

Point fault_point(Fault fault) {
    if (fault == Fault::starved_chroma) return {1, 700};
    if (fault == Fault::short_luma_row) return {2, kWidth - 1};
    if (fault == Fault::starved_player) return {1, 0};
    return {rows, 0};
}

// Lanes that a fault leaves without a good sample, as a mask of luma, chroma and key
int fault_lanes(Fault fault) {
    if (fault == Fault::starved_chroma) return 0b010;
    if (fault == Fault::starved_player) return 0b111;
    return 0b001;
}

// Queue one field of a player into its three lanes, with the fault applied
void queue_field(std::array<std::deque<uint32_t>, 12> &lanes, int player, size_t field, const FieldPlan &plan) {
    Fault fault = plan.fault[player];
    for (int row = 0; row < rows; row++) {
        Video422 video = video_for(field, player, row);
        for (int component = 0; component < 3; component++) {
            std::deque<uint32_t> &lane = lanes[3 * player + component];
            const Line &samples = component == 0 ? video.y : component == 1 ? video.c : video.key;
            int count = kWidth;
            if (fault == Fault::starved_chroma && component == 1 && row >= 1) count = row == 1 ? 700 : 0;
            if (fault == Fault::short_luma_row && component == 0 && row == 2) count = kWidth - 1;
            if (fault == Fault::starved_player && row >= 1) count = 0;
            for (int n = 0; n < count; n++) {
                uint32_t entry = static_cast<uint32_t>(samples[n]);
                if (n == 0) entry |= 1u << 10;
                if (n == 0 && row == 0) entry |= 1u << 11;
                lane.push_back(entry);
            }
        }
    }
}

// The player's samples as the layer sees them, black once keyed out
Video422 shown_line(const FieldPlan &plan, size_t field, int player, int row) {
    Video422 line = black_line();
    if (!plan.playing[player]) return line;
    if (plan.pixel_reset_row >= 0 && row > plan.pixel_reset_row) return line;
    if (plan.restart_row >= 0 && row >= plan.restart_row) return line;
    Point stop = fault_point(plan.fault[player]);
    Video422 video = video_for(field, player, row);
    for (int n = 0; n < kWidth; n++) {
        if (row < stop.row || (row == stop.row && n < stop.pixel)) {
            line.y[n] = video.y[n];
            line.c[n] = video.c[n];
            line.key[n] = video.key[n];
        }
    }
    return line;
}

// Pixels of a row whose samples the pixel path takes for a player
int taken_count(const FieldPlan &plan, int player, int row) {
    if (!plan.playing[player]) return 0;
    if (plan.pixel_reset_row >= 0 && row > plan.pixel_reset_row) return 0;
    if (plan.restart_row >= 0 && row >= plan.restart_row) return 0;
    Point stop = fault_point(plan.fault[player]);
    if (row < stop.row) return kWidth;
    return row == stop.row ? stop.pixel : 0;
}

struct Output {
    Video422 program, clean_1, clean_2;
    int line = 0;
    int field = 0;
};

// Results of one field, gathered as its lines leave
struct FieldResult {
    int lines = 0, program_good = 0, clean_good = 0, numbers_good = 0;
    std::string first_program, first_clean, first_number;
};

constexpr int kResetPixel = 500;
constexpr int kPixelResetClocks = 10;
constexpr int kMemoryResetClocks = 20;

}  // namespace

int main(int argc, char **argv) {
    harness::Tally tally = harness::start(argc, argv, "pixel path: lane reads, underruns, layers and outputs");
    static_assert(rows >= 4, "the faults need four rows");
    for (int i = 1; i + 1 < argc; i++) {
        if (std::string(argv[i]) == "--line-length") line_length = std::atoi(argv[i + 1]) == 2640 ? 2640 : 2200;
    }
    const int active_start = line_length - kWidth;
    std::printf("pixel path: %d active rows per field, %d pixel clocks per line\n", rows, line_length);

    // Plan the fields
    auto settings = [](bool enable, int clip, int gain, int opacity) {
        LayerSettings s;
        s.enable = enable;
        s.clip = clip;
        s.gain = gain;
        s.opacity = opacity;
        return s;
    };
    auto chroma = [](bool enable, int clip, int gain, int opacity, int key_cb, int key_cr) {
        LayerSettings s;
        s.enable = enable;
        s.clip = clip;
        s.gain = gain;
        s.opacity = opacity;
        s.key_source = 1;
        s.key_cb = key_cb;
        s.key_cr = key_cr;
        return s;
    };
    std::vector<FieldPlan> plans(14);
    plans[0].name = "all four playing";
    plans[0].playing = {true, true, true, true};
    plans[0].settings = {settings(true, 64, 300, 1024), settings(true, 0, 256, 700), settings(true, 200, 512, 1024),
                         settings(true, 100, 256, 400)};
    plans[1].name = "player 1 starved, player 2 stopped";
    plans[1].parity = 1;
    plans[1].playing = {true, true, false, true};
    plans[1].fault[1] = Fault::starved_chroma;
    plans[1].queued_early = 2;
    plans[1].settings = {settings(true, 0, 1024, 1024), settings(true, 32, 256, 1024), settings(true, 0, 256, 1024),
                         settings(false, 0, 256, 1024)};
    plans[1].select_1 = 1;
    plans[1].select_2 = 3;
    plans[2].name = "players resume";
    plans[2].playing = {true, true, true, true};
    plans[2].settings = plans[0].settings;
    plans[2].select_1 = 2;
    plans[2].select_2 = 1;
    plans[3].name = "short luma row on player 0, player 3 starved on all lanes";
    plans[3].parity = 1;
    plans[3].playing = {true, true, true, true};
    plans[3].fault[0] = Fault::short_luma_row;
    plans[3].fault[3] = Fault::starved_player;
    plans[3].settings = plans[0].settings;
    plans[3].select_1 = 0;
    plans[3].select_2 = 0;
    plans[4].name = "player 0 resumes, background off";
    plans[4].playing = {true, false, true, true};
    plans[4].background_enable = false;
    plans[4].settings = {settings(true, 0, 256, 1024), settings(true, 0, 256, 1024), settings(true, 0, 256, 512),
                         settings(true, 500, 2000, 1024)};
    plans[4].select_1 = 3;
    plans[4].select_2 = 2;
    plans[5].name = "all four playing again";
    plans[5].parity = 1;
    plans[5].playing = {true, true, true, true};
    plans[5].settings = plans[0].settings;
    plans[6].name = "pixel-domain reset in row 1";
    plans[6].playing = {true, true, true, true};
    plans[6].settings = plans[0].settings;
    plans[6].pixel_reset_row = 1;
    plans[7].name = "memory-domain reset in row 1";
    plans[7].parity = 1;
    plans[7].playing = {true, true, true, true};
    plans[7].settings = plans[4].settings;
    plans[7].memory_reset_row = 1;
    plans[8].name = "player 2 starved after both resets";
    plans[8].playing = {true, true, true, true};
    plans[8].fault[2] = Fault::starved_chroma;
    plans[8].settings = plans[1].settings;
    plans[8].settings[3].enable = true;
    plans[8].select_1 = 2;
    plans[8].select_2 = 0;
    plans[9].name = "raster re-phased before row 2";
    plans[9].parity = 1;
    plans[9].playing = {true, true, true, true};
    plans[9].settings = plans[0].settings;
    plans[9].restart_row = 2;

    // Chroma keys: all four layers, faults under them, and the sources switched at each boundary
    plans[10].name = "chroma keys on all four layers";
    plans[10].playing = {true, true, true, true};
    plans[10].settings = {chroma(true, 60, 512, 1024, 167, 105), chroma(true, 0, 256, 700, 0, 0),
                          chroma(true, 300, 4095, 1024, 1023, 1023), chroma(true, 100, 300, 400, 0, 1023)};
    plans[10].select_1 = 3;
    plans[10].select_2 = 0;
    plans[11].name = "chroma keys, player 1 starved, player 2 stopped";
    plans[11].parity = 1;
    plans[11].playing = {true, true, false, true};
    plans[11].fault[1] = Fault::starved_chroma;
    plans[11].queued_early = 2;
    plans[11].settings = {chroma(true, 60, 512, 1024, 167, 105), chroma(true, 60, 512, 1024, 167, 105),
                          chroma(true, 60, 512, 1024, 167, 105), chroma(true, 60, 512, 1024, 167, 105)};
    plans[11].select_1 = 1;
    plans[11].select_2 = 2;
    plans[12].name = "sources swapped, short luma row on chroma player 0, player 3 starved";
    plans[12].playing = {true, true, true, true};
    plans[12].fault[0] = Fault::short_luma_row;
    plans[12].fault[3] = Fault::starved_player;
    plans[12].settings = {chroma(true, 0, 1024, 1024, 1023, 0), settings(true, 0, 256, 700),
                          chroma(true, 0, 256, 1024, 512, 512), settings(true, 100, 256, 400)};
    plans[13].name = "sources swapped back";
    plans[13].parity = 1;
    plans[13].playing = {true, true, true, true};
    plans[13].settings = {settings(true, 64, 300, 1024), chroma(true, 0, 256, 700, 300, 700),
                          settings(true, 200, 512, 1024), chroma(true, 20, 2048, 1024, 167, 105)};
    plans[13].select_1 = 0;
    plans[13].select_2 = 3;
    plans[13].late_load = true;

    // Raster lines of a field: the boundary, a blank line, the active rows and a last blank line
    struct RasterLine {
        int field_index, number, row;
    };
    std::vector<RasterLine> raster;
    for (size_t f = 0; f < plans.size(); f++) {
        int base = plans[f].parity ? kField2Start - 1 : 0;
        raster.push_back({static_cast<int>(f), base + 1, -1});
        raster.push_back({static_cast<int>(f), base + 2, -1});
        for (int row = 0; row < rows; row++) raster.push_back({static_cast<int>(f), base + 21 + row, row});
        raster.push_back({static_cast<int>(f), base + 21 + rows, -1});
    }

    auto dut = std::make_unique<Vpixel_path>();
    std::array<std::deque<uint32_t>, 12> lanes;
    std::array<long, 12> pops{};
    long pixel_time = 0, memory_time = kMemoryPeriod / 2;
    long pixel_cycle = 0;
    Output current;
    std::vector<FieldResult> results(plans.size());
    int stray = 0;

    // Pair output lines with expected ones in order, leaving out the line cut by the pixel-domain reset
    struct Expected {
        size_t field;
        int row;
    };
    std::vector<Expected> expected;
    std::vector<int> broken_lines;
    for (size_t f = 0; f < plans.size(); f++) {
        for (int row = 0; row < rows; row++) {
            int number = (plans[f].parity ? kField2Start - 1 : 0) + 21 + row;
            if (row == plans[f].pixel_reset_row) broken_lines.push_back(number);
            else expected.push_back({f, row});
        }
    }
    size_t next_expected = 0;

    auto compare_line = [&](const Output &got) {
        if (static_cast<int>(got.program.y.size()) != kWidth) {
            if (std::find(broken_lines.begin(), broken_lines.end(), got.line) == broken_lines.end()) stray++;
            return;
        }
        if (next_expected >= expected.size()) {
            stray++;
            return;
        }
        size_t f = expected[next_expected].field;
        int row = expected[next_expected].row;
        next_expected++;
        // After a pixel-domain reset the set of the field's boundary is sent again, so the
        // rows after the reset keep the field's settings
        const FieldPlan &plan = plans[f];
        std::array<Video422, 4> shown;
        std::array<int, 4> taken;
        for (int p = 0; p < 4; p++) {
            shown[p] = shown_line(plan, f, p, row);
            taken[p] = taken_count(plan, p, row);
        }
        Video422 want =
            program_line(video_for(f, kBackground, row), plan.background_enable, shown, plan.settings, taken);
        if (tally.corrupt && row == 1) want.y[kWidth - 1] ^= 1;
        FieldResult &result = results[f];
        result.lines++;
        std::string label = "row " + std::to_string(row);
        std::string where;
        bool ok = harness::same_line(got.program.y, want.y, kWidth, where) &&
                  harness::same_line(got.program.c, want.c, kWidth, where) &&
                  harness::same_line(got.program.key, want.key, kWidth, where);
        result.program_good += ok;
        if (!ok && result.first_program.empty()) result.first_program = ", first miss in " + label + where;
        const Video422 &want_1 = shown[plan.select_1];
        const Video422 &want_2 = shown[plan.select_2];
        ok = harness::same_line(got.clean_1.y, want_1.y, kWidth, where) &&
             harness::same_line(got.clean_1.c, want_1.c, kWidth, where) &&
             harness::same_line(got.clean_1.key, want_1.key, kWidth, where) &&
             harness::same_line(got.clean_2.y, want_2.y, kWidth, where) &&
             harness::same_line(got.clean_2.c, want_2.c, kWidth, where) &&
             harness::same_line(got.clean_2.key, want_2.key, kWidth, where);
        result.clean_good += ok;
        if (!ok && result.first_clean.empty()) result.first_clean = ", first miss in " + label + where;
        int line_want = (plan.parity ? kField2Start - 1 : 0) + 21 + row;
        ok = got.line == line_want && got.field == plan.parity;
        result.numbers_good += ok;
        if (!ok && result.first_number.empty())
            result.first_number = ", first miss in " + label + ": line " + std::to_string(got.line);
    };
    long input_active_start = -1, output_active_start = -1;
    bool output_was_active = false;
    bool raster_lag_ok = true;
    std::vector<std::array<int, 4>> raster_history;

    // Load the committed set of one field on the memory side, with its commit count
    auto load_settings = [&](const FieldPlan &plan) {
        uint64_t clip = 0, gain = 0, opacity = 0;
        int enable = 0, source = 0;
        for (int p = 0; p < 4; p++) {
            harness::put_bits(clip, 10 * p, 10, plan.settings[p].clip);
            harness::put_bits(gain, 16 * p, 16, plan.settings[p].gain);
            harness::put_bits(opacity, 11 * p, 11, plan.settings[p].opacity);
            harness::put_bits(dut->layer_key_colour, 20 * p, 10, plan.settings[p].key_cb);
            harness::put_bits(dut->layer_key_colour, 20 * p + 10, 10, plan.settings[p].key_cr);
            enable |= plan.settings[p].enable << p;
            source |= plan.settings[p].key_source << p;
        }
        dut->layer_key_source = source;
        dut->layer_enable = enable;
        dut->layer_clip = clip;
        dut->layer_gain = gain;
        dut->layer_opacity = opacity;
        dut->background_enable = plan.background_enable;
        dut->clean_1_select = plan.select_1;
        dut->clean_2_select = plan.select_2;
        dut->committed_count = static_cast<int>(&plan - plans.data() + 1) & 0xFF;
    };

    // Pulse the scheduler's latch for one memory clock
    bool latch_due = false;
    auto memory_edge = [&]() {
        dut->field_latched = latch_due;
        dut->clk_memory = 1;
        dut->eval();
        dut->clk_memory = 0;
        latch_due = false;
        dut->field_latched = 0;
        dut->eval();
    };

    // Run one pixel clock with the given raster inputs, letting memory edges fall in between
    auto pixel_clock = [&](bool active, bool line_start, int field, int line, int y, int c, int key) {
        while (memory_time < pixel_time + kPixelPeriod) {
            memory_edge();
            memory_time += kMemoryPeriod;
        }
        dut->active = active;
        dut->line_start = line_start;
        dut->field = field;
        dut->line = line;
        dut->background_y = y;
        dut->background_c = c;
        dut->background_key = key;
        int valid = 0;
        for (int l = 0; l < 12; l++) {
            valid |= (!lanes[l].empty()) << l;
            harness::put_bits(dut->lane_data, 18 * l, 18, lanes[l].empty() ? 0x3FFFF : lanes[l].front());
        }
        dut->lane_valid = valid;
        dut->clk_pixel = 0;
        dut->eval();
        int pop = dut->lane_pop;
        dut->clk_pixel = 1;
        dut->eval();
        pixel_time += kPixelPeriod;
        pixel_cycle++;
        for (int l = 0; l < 12; l++) {
            if ((pop >> l) & 1) {
                if (lanes[l].empty()) {
                    std::printf("pixel path: lane %d popped while empty at clock %ld\n", l, pixel_cycle);
                } else {
                    lanes[l].pop_front();
                    pops[l]++;
                }
            }
        }

        // Check that the raster leaves exactly kLatency clocks later
        if (dut->reset_pixel) raster_history.clear();
        else raster_history.push_back({active, line_start, field, line});
        // A value driven in one clock shows at the outputs after the edge kLatency - 1 clocks later
        if (raster_history.size() >= kLatency) {
            const auto &then = raster_history[raster_history.size() - kLatency];
            if (then[0] != dut->program_active || then[1] != dut->program_line_start || then[2] != dut->program_field ||
                then[3] != dut->program_line) {
                if (raster_lag_ok)
                    std::printf("pixel path: raster differs at clock %ld: line %d, want %d\n", pixel_cycle,
                                dut->program_line, then[3]);
                raster_lag_ok = false;
            }
        }
        if (active && input_active_start < 0) input_active_start = pixel_cycle - 1;
        if (dut->program_active && output_active_start < 0) output_active_start = pixel_cycle;

        // Collect the outputs of active pixels, one line per active run
        if (dut->program_active && !output_was_active) current = Output{};
        if (!dut->program_active && output_was_active) compare_line(current);
        output_was_active = dut->program_active;
        if (dut->program_active) {
            current.program.y.push_back(dut->program_y);
            current.program.c.push_back(dut->program_c);
            current.program.key.push_back(dut->program_key);
            current.clean_1.y.push_back(dut->clean_1_y);
            current.clean_1.c.push_back(dut->clean_1_c);
            current.clean_1.key.push_back(dut->clean_1_key);
            current.clean_2.y.push_back(dut->clean_2_y);
            current.clean_2.c.push_back(dut->clean_2_c);
            current.clean_2.key.push_back(dut->clean_2_key);
            current.line = dut->program_line;
            current.field = dut->program_field;
        }
    };

    // Reset both domains, with the first field's settings already on the register side
    load_settings(plans[0]);
    dut->player_playing = 0;
    dut->reset_pixel = 1;
    dut->reset_memory = 1;
    for (int i = 0; i < 4; i++) pixel_clock(false, false, 0, 1125, 64, 512, 0);
    dut->reset_pixel = 0;
    dut->reset_memory = 0;
    raster_history.clear();
    for (int i = 0; i < 200; i++) pixel_clock(false, false, 0, 1125, 64, 512, 0);

    // Drive the raster
    std::vector<int> applied_counts(plans.size(), -1);
    std::array<int, 12> missed_want{};
    std::array<int, 4> restarts_want{};
    std::vector<long> field_end_pops;
    Video422 background;
    for (size_t n = 0; n < raster.size(); n++) {
        const RasterLine &rl = raster[n];
        const FieldPlan &plan = plans[rl.field_index];
        if (rl.row == -1 && (rl.number == 1 || rl.number == kField2Start)) {
            std::printf("pixel path: field %d, %s\n", rl.field_index, plan.name.c_str());
        }
        for (int x = 0; x < line_length; x++) {
            bool start = x == 0;
            // Play the scheduler at the boundary: its latch, playing flags, then the lanes' first rows
            if (rl.row == -1 && (rl.number == 1 || rl.number == kField2Start)) {
                if (x == 16 && plan.late_load) load_settings(plan);
                if (x == 20) latch_due = true;
                if (x == 100) {
                    int playing = 0;
                    for (int p = 0; p < 4; p++) playing |= plan.playing[p] << p;
                    dut->player_playing = playing;
                }
                if (x == 200) {
                    for (int p = 0; p < 4; p++) {
                        bool early_last_field = rl.field_index > 0 && plans[rl.field_index - 1].queued_early == p;
                        if (plan.playing[p] && !early_last_field) queue_field(lanes, p, rl.field_index, plan);
                    }
                    if (plan.queued_early >= 0 && rl.field_index + 1 < static_cast<int>(plans.size()))
                        queue_field(lanes, plan.queued_early, rl.field_index + 1, plans[rl.field_index + 1]);
                }
            }
            // Change the committed set in the middle of the first active line, for the next field
            if (rl.row == 0 && x == active_start)
                applied_counts[rl.field_index] = dut->commits_applied;
            if (rl.row == 0 && x == active_start + 960 && rl.field_index + 1 < static_cast<int>(plans.size()) &&
                !plans[rl.field_index + 1].late_load)
                load_settings(plans[rl.field_index + 1]);
            // Reset one domain alone in the middle of the line
            if (rl.row >= 0 && rl.row == plan.pixel_reset_row) {
                if (x == active_start + kResetPixel) {
                    std::printf("pixel path: pixel-domain reset at row %d, pixel %d\n", rl.row, kResetPixel);
                    dut->reset_pixel = 1;
                    missed_want.fill(0);
                    restarts_want.fill(0);
                }
                if (x == active_start + kResetPixel + kPixelResetClocks) dut->reset_pixel = 0;
            }
            if (rl.row >= 0 && rl.row == plan.memory_reset_row) {
                if (x == active_start + kResetPixel) {
                    std::printf("pixel path: memory-domain reset at row %d, pixel %d\n", rl.row, kResetPixel);
                    dut->reset_memory = 1;
                    load_settings(plan);
                }
                // Change the settings in the first clock after the reset
                if (x == active_start + kResetPixel + kMemoryResetClocks) {
                    dut->reset_memory = 0;
                    if (rl.field_index + 1 < static_cast<int>(plans.size())) load_settings(plans[rl.field_index + 1]);
                }
            }
            // Pulse the re-phase in the horizontal blanking, as the raster does
            dut->raster_restart = rl.row >= 0 && rl.row == plan.restart_row && x == 100;
            bool active = rl.row >= 0 && x >= active_start;
            int y = 64, c = 512, key = 0;
            if (x == 0 && rl.row >= 0) background = video_for(rl.field_index, kBackground, rl.row);
            if (active) {
                const Video422 &b = background;
                y = b.y[x - active_start];
                c = b.c[x - active_start];
                key = b.key[x - active_start];
            }
            pixel_clock(active, start, rl.number >= kField2Start, rl.number, y, c, key);
        }
        // Tally what each field should leave behind
        if (n + 1 == raster.size() || raster[n + 1].field_index != rl.field_index) {
            for (int p = 0; p < 4; p++) {
                if (plan.fault[p] != Fault::none) {
                    for (int c = 0; c < 3; c++) missed_want[3 * p + c] += (fault_lanes(plan.fault[p]) >> c) & 1;
                    restarts_want[p]++;
                }
            }
            std::string counts, counts_want;
            for (int p = 0; p < 4; p++) {
                counts += " " + std::to_string(harness::get_bits(dut->underrun_count, 16 * p, 16));
                counts_want += " " + std::to_string(missed_want[3 * p] + missed_want[3 * p + 1] + missed_want[3 * p + 2]);
            }
            tally.check(counts == counts_want, "field " + std::to_string(rl.field_index) +
                                                   ": underrun counts on the memory side" + counts + ", want" +
                                                   counts_want);
            long total = 0;
            for (long v : pops) total += v;
            field_end_pops.push_back(total);
            // Check the lanes of a keyed-out player were emptied up to the next field
            for (int p = 0; p < 4; p++) {
                if (plan.fault[p] == Fault::none && plan.pixel_reset_row < 0 && plan.restart_row < 0) continue;
                bool empty = lanes[3 * p].empty() && lanes[3 * p + 1].empty() && lanes[3 * p + 2].empty();
                tally.check(empty, "field " + std::to_string(rl.field_index) + ": lanes of player " +
                                       std::to_string(p) + " dropped to the end of the field");
            }
            if (plan.queued_early >= 0) {
                int p = plan.queued_early;
                size_t expect = static_cast<size_t>(rows) * kWidth;
                bool kept = lanes[3 * p].size() == expect && lanes[3 * p + 1].size() == expect &&
                            lanes[3 * p + 2].size() == expect;
                tally.check(kept, "field " + std::to_string(rl.field_index) + ": stopped player " +
                                      std::to_string(p) + " left its queued field unread");
            }
        }
    }
    for (int i = 0; i < 400; i++) pixel_clock(false, false, 1, 1125, 64, 512, 0);

    // Compare latency and every output line with the reference
    tally.check(output_active_start - input_active_start == kLatency,
                "latency from background to program " + std::to_string(output_active_start - input_active_start) +
                    " pixel clocks, want " + std::to_string(kLatency));
    tally.check(raster_lag_ok, "program raster follows the input raster by exactly the latency");
    tally.check(stray == 0, "no cut or extra lines outside the reset line (" + std::to_string(stray) + " found)");
    tally.check(next_expected == expected.size(), "program line count " + std::to_string(next_expected) +
                                                      ", want " + std::to_string(expected.size()));
    for (size_t f = 0; f < plans.size(); f++) {
        const FieldResult &r = results[f];
        std::string field = "field " + std::to_string(f) + ": ";
        std::string of = " of " + std::to_string(r.lines) + " lines";
        tally.check(r.lines > 0 && r.program_good == r.lines,
                    field + "program matches the model in " + std::to_string(r.program_good) + of + r.first_program);
        tally.check(r.lines > 0 && r.clean_good == r.lines,
                    field + "clean 1 from player " + std::to_string(plans[f].select_1) + ", clean 2 from player " +
                        std::to_string(plans[f].select_2) + " in " + std::to_string(r.clean_good) + of + r.first_clean);
        tally.check(r.lines > 0 && r.numbers_good == r.lines,
                    field + "line numbers and field flag right in " + std::to_string(r.numbers_good) + of +
                        r.first_number);
    }

    // Compare the commit counts that the pixel path applied at each field's start
    for (size_t f = 0; f < plans.size(); f++) {
        int want = static_cast<int>(f + 1) & 0xFF;
        tally.check(applied_counts[f] == want, "field " + std::to_string(f) + ": commit count " +
                                                   std::to_string(applied_counts[f]) + " applied, want " +
                                                   std::to_string(want));
    }

    // Compare the underrun counts on the memory side and the restart toggles
    for (int p = 0; p < 4; p++) {
        int count = static_cast<int>(harness::get_bits(dut->underrun_count, 16 * p, 16));
        int want = missed_want[3 * p] + missed_want[3 * p + 1] + missed_want[3 * p + 2] + (tally.corrupt && p == 1);
        tally.check(count == want, "player " + std::to_string(p) + " lane underrun count " + std::to_string(count) +
                                       ", want " + std::to_string(want));
    }
    for (int p = 0; p < 4; p++) {
        int toggle = (dut->player_restart >> p) & 1;
        tally.check(toggle == (restarts_want[p] & 1), "player " + std::to_string(p) + " restart toggle " +
                                                          std::to_string(toggle) + " after " +
                                                          std::to_string(restarts_want[p]) + " underruns");
    }
    bool drained = true;
    for (const auto &lane : lanes) drained &= lane.empty();
    tally.check(drained, "every lane FIFO read to empty by the end");

    return tally.finish();
}
