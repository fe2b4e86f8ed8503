// Top-level testbench model side
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "cases.hpp"
#include "clipgen.hpp"
#include "clipstore_model.hpp"

using namespace clipstore;

namespace {

struct LoadedClip {
    ClipType type;
    uint64_t seed;
    int fields;
    uint32_t base;
};

// A clip written through the bridge during the acceptance run
struct Upload {
    uint32_t base = 0;
    uint32_t end = 0;
    bool intact = true;
    std::vector<Run> runs;
};

struct Harness {
    int active_lines = 4;
    Rate rate = Rate::fields5994;

    MemoryImage image;
    std::vector<Run> runs;
    std::vector<LoadedClip> clips;

    // Background link
    LinkFramer framer{Rate::fields5994, 4};
    std::vector<uint32_t> line_words;
    size_t line_position = 0;
    int line = 1;
    uint32_t pattern_seed = 1;

    // Stream model and its scoreboards
    std::unique_ptr<ClipPlayers> players;
    std::unique_ptr<ProgramModel> model;
    LinkScoreboard scoreboard[3];
    bool model_armed = false;
    bool model_running = false;
    long lines_built = 0;
    long reported[3] = {0, 0, 0};

    // Expected words are dropped up to the next line start after a restart, and
    // masked on lines that a disturbance leaves undefined
    long expected_words = 0;
    bool skip_to_line = false;
    int ignore_first = 0;
    int ignore_last = -1;
    int expected_line = 0;
    bool mask_next_check = false;
    int plant = 0;
    long program_words = 0;
    long words_since_pull = -1;

    // Totals over every scoreboard since the start
    long long total_compared[3] = {0, 0, 0};
    long long total_mismatches[3] = {0, 0, 0};
    long long total_unknown[3] = {0, 0, 0};

    // Acceptance uploads: slots in the memory left free by the preloaded clips.
    // The clip that each player shows, the one it leaves at a pending cue and the
    // newest upload stay protected.
    uint32_t upload_start = 0;
    uint32_t upload_end = 0;
    uint32_t upload_cursor = 0;
    int upload_next_slot = 0;
    std::vector<int> upload_slot_uses;
    std::vector<Upload> uploads;
    uint32_t cued_base[kPlayers][2] = {};

    // Raster line from which the players in the mask are keyed out to the end of their field
    int key_out_line = -1;
    unsigned key_out_players = 0;
    unsigned keyed_out = 0;

    // The model follows the input, waits to finish the line that a pixel reset cut,
    // or runs the raster free until the relock, from line 1 after a pixel reset and
    // from the line in progress after a link pull
    enum class Raster { following, reset_pending, free_running };
    Raster raster = Raster::following;
    int reset_line = 0;
    bool reset_length_due = false;

    // Expected words fed so far, and the last lines fed with the count at their end
    static constexpr int kFedLines = 4;
    long fed_total = 0;
    int fed_line[kFedLines] = {};
    long fed_end[kFedLines] = {};
    int cut_line = 0;
    bool cut_placed = false;

    // Words of the input line in progress and of the line before, for the re-phase
    std::vector<uint32_t> input_words[2];
    int input_number[2] = {0, 0};

    // Line numbers above the frame, sent in place of the real ones while asked
    bool numbers_hidden = false;
    int hidden_lines = 0;
};

Harness* harness = nullptr;

// Background samples: ramps and a slow pattern that move from line to line
void background_line(int line, uint32_t seed, Line422& samples)
{
    for (int n = 0; n < kActiveWidth; ++n) {
        samples.y[n] = static_cast<uint16_t>(64 + (3 * n + 7 * line + seed) % 877);
        samples.c[n] = static_cast<uint16_t>(64 + (5 * n + 11 * line + 3 * seed) % 897);
        samples.k[n] = static_cast<uint16_t>((n + 13 * line + seed) & 1023);
    }
}

void frame_next_line()
{
    Harness& h = *harness;
    h.line_words.clear();
    h.line_position = 0;
    if (vertical_blanking(h.line, h.active_lines)) {
        h.framer.frame_line(h.line, nullptr, h.line_words);
    } else {
        static Line422 samples;
        background_line(h.line, h.pattern_seed, samples);
        h.framer.frame_line(h.line, &samples, h.line_words);
    }
}

void build_model()
{
    Harness& h = *harness;
    h.model = std::make_unique<ProgramModel>(
        h.rate,
        [](int player, int line, Line422& samples) {
            if (((harness->keyed_out >> player) & 1) != 0 || cases_keyed_out(player, line))
                return false;
            return harness->players->line(player, line, samples);
        },
        h.active_lines);
    h.model->line_hook = [](int line) {
        if (line == 1 || line == harness->active_lines + 24)
            harness->keyed_out = 0;
        if (line == harness->key_out_line) {
            harness->keyed_out = harness->key_out_players;
            harness->key_out_line = -1;
        }
        if (cases_line(line))
            harness->players->raster_line(line);
        harness->lines_built++;
    };
    for (auto& board : h.scoreboard)
        board = LinkScoreboard(line_clocks(h.rate));
    for (long& count : h.reported)
        count = 0;
    h.expected_words = 0;
    h.skip_to_line = false;
    h.raster = Harness::Raster::following;
    h.reset_length_due = false;
    h.key_out_line = -1;
    h.key_out_players = 0;
    h.keyed_out = 0;
}

void place_reset_cut();

// Move the model's finished lines into the scoreboards
void feed_expected()
{
    Harness& h = *harness;
    OutputWords expected;
    int length = line_clocks(h.rate);
    while (h.model->pop(expected)) {
        // Lines after the one that a reset cut were never sent
        if (h.raster == Harness::Raster::reset_pending && h.cut_placed)
            continue;
        long clock = h.expected_words++ % length;
        if (clock == 0)
            h.skip_to_line = false;
        if (h.skip_to_line)
            continue;
        if (clock == 1)
            h.expected_line = static_cast<int>(expected.program.value & 0x7FF);
        bool ignored = clock >= 2 && ((h.expected_line >= h.ignore_first && h.expected_line <= h.ignore_last) ||
                                      cases_masked(h.expected_line));
        if (clock == 2 && (h.expected_line == h.ignore_last + 1 || h.mask_next_check ||
                           cases_masked(h.expected_line - 1))) {
            ignored = true;
            h.mask_next_check = false;
        }
        for (int output = 0; output < 3; ++output) {
            ExpectedWord item = output == 0 ? expected.program : expected.clean[output - 1];
            if (ignored)
                item.mask = 0;
            h.scoreboard[output].expect(item);
        }
        ++h.fed_total;
        if (clock == length - 1) {
            for (int i = Harness::kFedLines - 1; i > 0; --i) {
                h.fed_line[i] = h.fed_line[i - 1];
                h.fed_end[i] = h.fed_end[i - 1];
            }
            h.fed_line[0] = h.expected_line;
            h.fed_end[0] = h.fed_total;
            if (h.raster == Harness::Raster::reset_pending)
                place_reset_cut();
        }
    }
}

// End the expected stream after the output line that the pixel reset cut, as soon
// as that line has been fed, taking back any line fed after it. The reset acts on
// the transmitters at once, while they run behind the raster, so the cut output
// line can be the raster line before the one that the reset came in.
void place_reset_cut()
{
    Harness& h = *harness;
    if (h.cut_placed)
        return;
    for (int i = 0; i < Harness::kFedLines; ++i) {
        if (h.fed_line[i] != h.cut_line)
            continue;
        long dropped = h.fed_total - h.fed_end[i];
        for (auto& board : h.scoreboard) {
            board.drop_expected_after(board.expected_total() - dropped);
            board.expect_cut(Cut::reset);
        }
        h.fed_total = h.fed_end[i];
        h.cut_placed = true;
        return;
    }
}

// Run the raster free from line 1 with every player abandoned, once the model has
// passed the raster line that the reset came in
void start_free_run()
{
    Harness& h = *harness;
    feed_expected();
    if (!h.cut_placed)
        std::printf("harness: the cut line %d is not among the last lines built\n", h.cut_line);
    h.players->rephase();
    h.model->free_run();
    h.raster = Harness::Raster::free_running;
    std::printf("harness: free-running raster from line 1, raster line %d and output line %d cut\n", h.reset_line,
                h.cut_line);
}

// Fold the current scoreboards into the totals and start new ones
void restart_scoreboards()
{
    Harness& h = *harness;
    for (int link = 0; link < 3; ++link) {
        h.total_compared[link] += h.scoreboard[link].compared();
        h.total_mismatches[link] += h.scoreboard[link].mismatches();
        h.total_unknown[link] += h.scoreboard[link].unknown();
        h.scoreboard[link] = LinkScoreboard(line_clocks(h.rate));
        h.reported[link] = 0;
    }
    h.skip_to_line = true;
    h.mask_next_check = true;
}

}  // namespace

// Model state for the scenario glue in cases.cpp
MemoryImage& harness_image() { return harness->image; }
ClipPlayers& harness_players() { return *harness->players; }
ProgramModel& harness_program() { return *harness->model; }

void harness_rate(Rate rate)
{
    harness->rate = rate;
    harness->framer = LinkFramer(rate, harness->active_lines);
}

extern "C" {

// Build the four test clips in one memory image
int harness_setup(int active_lines, int seed, int clip_fields)
{
    try {
        delete harness;
        harness = new Harness;
        Harness& h = *harness;
        h.active_lines = active_lines;
        h.framer = LinkFramer(h.rate, active_lines);
        h.pattern_seed = static_cast<uint32_t>(seed);
        h.line = 1;
        frame_next_line();

        // Place each clip in banked layout above the one before
        const ClipType types[kPlayers] = {ClipType::keyshapes, ClipType::bars, ClipType::text, ClipType::noise};
        uint32_t base = 0x1000;
        for (int player = 0; player < kPlayers; ++player) {
            ClipSpec spec;
            spec.type = types[player];
            spec.seed = static_cast<uint64_t>(seed) * 10 + player + 1;
            spec.fields = clip_fields;
            spec.rows = active_lines;
            std::vector<EncodedField> fields;
            for (int field = 0; field < spec.fields; ++field)
                fields.push_back(encode_field(generate_field(spec, field)));
            Layout layout = place_clip(fields, base, Placement::banked, h.image);
            h.clips.push_back(LoadedClip{spec.type, spec.seed, spec.fields, base});
            std::printf("harness: clip %d (%s) at 0x%06x to 0x%06x\n", player, clip_type_name(spec.type), base,
                        layout.end);
            base = (layout.end + 0x1000) & ~0xFFFu;
        }
        h.runs = h.image.runs();
        h.players = std::make_unique<ClipPlayers>(h.image, active_lines);
        build_model();
        std::printf("harness: %zu memory words in %zu runs\n", h.image.size(), h.runs.size());
        std::fflush(stdout);
        return 0;
    } catch (const std::exception& error) {
        std::printf("harness: setup failed: %s\n", error.what());
        return 1;
    }
}

// Build the acceptance clips: keyshapes, bars and text for players 0 to 2 and
// noise for player 3 at the top of memory, then three more noise clips for the
// stretch with every player raw. The words between the lower clips and the top
// clip take the uploads.
int acceptance_setup(int active_lines, int seed, int clip_fields, int noise_fields)
{
    try {
        delete harness;
        harness = new Harness;
        Harness& h = *harness;
        h.active_lines = active_lines;
        h.framer = LinkFramer(h.rate, active_lines);
        h.pattern_seed = static_cast<uint32_t>(seed);
        h.line = 1;
        frame_next_line();

        auto encode = [&](ClipType type, uint64_t clip_seed, int fields) {
            ClipSpec spec;
            spec.type = type;
            spec.seed = clip_seed;
            spec.fields = fields;
            spec.rows = active_lines;
            std::vector<EncodedField> encoded;
            for (int field = 0; field < fields; ++field)
                encoded.push_back(encode_field(generate_field(spec, field)));
            return encoded;
        };
        auto add = [&](ClipType type, uint64_t clip_seed, const std::vector<EncodedField>& encoded, uint32_t base) {
            Layout layout = place_clip(encoded, base, Placement::banked, h.image);
            h.clips.push_back(LoadedClip{type, clip_seed, static_cast<int>(encoded.size()), base});
            std::printf("harness: clip %zu (%s, %zu fields) at 0x%06x to 0x%06x\n", h.clips.size() - 1,
                        clip_type_name(type), encoded.size(), base, layout.end);
            std::fflush(stdout);
            return layout.end;
        };

        // Place the lower clips one above the other and the top clip last
        const ClipType lower[3] = {ClipType::keyshapes, ClipType::bars, ClipType::text};
        uint32_t base = 0x1000;
        for (int player = 0; player < 3; ++player) {
            uint64_t clip_seed = static_cast<uint64_t>(seed) * 10 + player + 1;
            base = (add(lower[player], clip_seed, encode(lower[player], clip_seed, clip_fields), base) + 0x1000) & ~0xFFFu;
        }
        uint64_t top_seed = static_cast<uint64_t>(seed) * 10 + 4;
        std::vector<EncodedField> top_clip = encode(ClipType::noise, top_seed, noise_fields);
        uint32_t top = top_base(top_clip, Placement::banked);
        add(ClipType::noise, top_seed, top_clip, top);
        // The lower noise clips are one field shorter than the top clip, which leaves
        // the uploads room for every cued clip and the one waiting for its cue
        int lower_noise_fields = noise_fields > 2 ? noise_fields - 1 : noise_fields;
        for (int player = 0; player < 3; ++player) {
            uint64_t clip_seed = static_cast<uint64_t>(seed) * 10 + 5 + player;
            base = (add(ClipType::noise, clip_seed, encode(ClipType::noise, clip_seed, lower_noise_fields), base) +
                    0x1000) & ~0xFFFu;
        }
        h.upload_start = base;
        h.upload_end = top > 0x1000 ? top - 0x1000 : 0;
        h.upload_cursor = h.upload_start;
        if (h.upload_end <= h.upload_start)
            throw std::runtime_error("no room left for uploads");

        h.runs = h.image.runs();
        h.players = std::make_unique<ClipPlayers>(h.image, active_lines);
        build_model();
        // Short fields leave most of the memory to the uploads
        if (active_lines == kProductActiveLines && h.image.size() < (1u << 25) * 9 / 10)
            throw std::runtime_error("the clips fill less than 90% of the memory");
        std::printf("harness: %zu memory words in %zu runs, %.2f%% of the memory, uploads in 0x%06x to 0x%06x\n",
                    h.image.size(), h.runs.size(), 100.0 * static_cast<double>(h.image.size()) / (1u << 25),
                    h.upload_start, h.upload_end);
        std::fflush(stdout);
        return 0;
    } catch (const std::exception& error) {
        std::printf("harness: setup failed: %s\n", error.what());
        return 1;
    }
}

// Encode the next upload and place it in a free slot, clear of every clip that a
// player shows or leaves at a pending cue and of the newest upload. Its words enter the model's image at once, because
// no player reads them before its cue.
int upload_prepare(int index, int* base, int* words)
{
    Harness& h = *harness;
    try {
        const ClipType types[4] = {ClipType::bars, ClipType::keyshapes, ClipType::text, ClipType::zoneplate};
        ClipSpec spec;
        spec.type = types[index % 4];
        spec.seed = 1000 + static_cast<uint64_t>(index);
        spec.fields = 2;
        spec.rows = h.active_lines;
        std::vector<EncodedField> encoded;
        for (int field = 0; field < spec.fields; ++field)
            encoded.push_back(encode_field(generate_field(spec, field)));

        // Six slots: at most five clips are protected at once (the three players' shown
        // clips, the clip that a pending cue leaves and the newest upload), so one slot
        // is always free. The largest upload, a two-field zone plate, takes 433,412
        // words and a slot 447,146 with the upload area of the acceptance clips.
        // A slot's base moves by an even offset below 8,192 words at each use, so that
        // no base repeats: the model keeps the clips it has read by their base.
        constexpr int kSlots = 6;
        constexpr uint32_t kOffsetSpan = 8192;
        uint32_t slot_words = ((h.upload_end - h.upload_start) / kSlots) & ~1u;
        if (h.upload_slot_uses.empty())
            h.upload_slot_uses.assign(kSlots, 0);
        auto protected_range = [&](uint32_t first, uint32_t end) {
            auto overlaps = [&](uint32_t base) {
                for (const Upload& upload : h.uploads)
                    if (upload.base == base && first < upload.end && upload.base < end)
                        return true;
                return false;
            };
            if (!h.uploads.empty() && overlaps(h.uploads.back().base))
                return true;
            for (int player = 0; player < kPlayers; ++player) {
                if (overlaps(h.cued_base[player][0]))
                    return true;
                if (h.players->cue_pending(player) && overlaps(h.cued_base[player][1]))
                    return true;
            }
            return false;
        };
        for (int attempt = 0; attempt < kSlots; ++attempt) {
            int slot = (h.upload_next_slot + attempt) % kSlots;
            uint32_t slot_start = h.upload_start + static_cast<uint32_t>(slot) * slot_words;
            uint32_t slot_end = slot_start + slot_words;
            uint32_t offset = 2 * static_cast<uint32_t>((h.upload_slot_uses[slot] * 1031) % (kOffsetSpan / 2));
            MemoryImage scratch;
            Layout layout = place_clip(encoded, slot_start + offset, Placement::packed, scratch);
            if (layout.end > slot_end) {
                std::printf("harness: upload %d takes %u words, more than a slot of %u from offset %u\n", index,
                            layout.end - slot_start - offset, slot_words, offset);
                break;
            }
            if (protected_range(slot_start, slot_end))
                continue;
            h.upload_cursor = slot_start + offset;
            ++h.upload_slot_uses[slot];
            h.upload_next_slot = (slot + 1) % kSlots;

            // Take it, and drop the words of every older upload that it covers
            Upload upload;
            upload.base = h.upload_cursor;
            upload.end = layout.end;
            upload.runs = scratch.runs();
            for (Upload& older : h.uploads)
                if (older.intact && upload.base < older.end && older.base < upload.end) {
                    older.intact = false;
                    older.runs.clear();
                }
            long count = 0;
            for (const Run& run : upload.runs) {
                for (size_t i = 0; i < run.words.size(); ++i)
                    h.image.write(run.address + static_cast<uint32_t>(i), run.words[i]);
                count += static_cast<long>(run.words.size());
            }
            *base = static_cast<int>(upload.base);
            *words = static_cast<int>(count);
            h.uploads.push_back(std::move(upload));
            return 0;
        }
        std::printf("harness: no free place for upload %d\n", index);
    } catch (const std::exception& error) {
        std::printf("harness: upload %d failed: %s\n", index, error.what());
    }
    std::fflush(stdout);
    return 1;
}

int upload_count() { return static_cast<int>(harness->uploads.size()); }
int upload_intact(int upload) { return harness->uploads.at(static_cast<size_t>(upload)).intact ? 1 : 0; }
int upload_base(int upload) { return static_cast<int>(harness->uploads.at(static_cast<size_t>(upload)).base); }
int upload_run_count(int upload) { return static_cast<int>(harness->uploads.at(static_cast<size_t>(upload)).runs.size()); }

void upload_run(int upload, int run, int* address, int* length)
{
    const Run& item = harness->uploads.at(static_cast<size_t>(upload)).runs.at(static_cast<size_t>(run));
    *address = static_cast<int>(item.address);
    *length = static_cast<int>(item.words.size());
}

int upload_word(int upload, int run, int offset, int channel)
{
    const Run& item = harness->uploads.at(static_cast<size_t>(upload)).runs.at(static_cast<size_t>(run));
    return static_cast<int>(item.words.at(static_cast<size_t>(offset)).channel(channel));
}

// Cue a player to a clip at any base, in the model, and protect the clip
static void take_output_word(int link, unsigned int word);

// Report a model failure and stop, because an exception cannot cross the
// simulator's coroutines and would end the run with no message
[[noreturn]] static void model_failed(const char* where, const std::exception& error)
{
    std::fflush(stdout);
    std::fprintf(stderr, "harness: model failed in %s: %s\n", where, error.what());
    std::printf("harness: model failed in %s: %s\n", where, error.what());
    std::fflush(stdout);
    std::exit(3);
}

void output_word(int link, unsigned int word)
{
    try {
        take_output_word(link, word);
    } catch (const std::exception& error) {
        model_failed("output_word", error);
    }
}

void model_cue(int player, int base)
{
    Harness& h = *harness;
    try {
        h.players->command(player, PlayerCommand::cue, static_cast<uint32_t>(base));
        h.players->command(player, PlayerCommand::loop);
    } catch (const std::exception& error) {
        model_failed("model_cue", error);
    }
    h.cued_base[player][1] = h.cued_base[player][0];
    h.cued_base[player][0] = static_cast<uint32_t>(base);
}

int image_run_count() { return static_cast<int>(harness->runs.size()); }

void image_run(int index, int* address, int* length)
{
    const Run& run = harness->runs.at(static_cast<size_t>(index));
    *address = static_cast<int>(run.address);
    *length = static_cast<int>(run.words.size());
}

int image_word(int run, int offset, int channel)
{
    const Word96& word = harness->runs.at(static_cast<size_t>(run)).words.at(static_cast<size_t>(offset));
    return static_cast<int>(word.channel(channel));
}

int clip_base(int player) { return static_cast<int>(harness->clips.at(static_cast<size_t>(player)).base); }

// Next word of the background link, and the line that it belongs to
unsigned int mixer_word(int* line, int* position)
{
    Harness& h = *harness;
    if (h.line_position == h.line_words.size()) {
        h.line = next_line(h.line, h.active_lines);
        frame_next_line();
    }
    *line = h.line;
    *position = static_cast<int>(h.line_position);
    uint32_t word = h.line_words[h.line_position++];

    // The receiver checks line numbers only for continuity, and the raster takes none
    // above the frame, so a count from 1,024 keeps the lock without a line check
    if (h.numbers_hidden && *position == 1)
        word = line_number_word(1024 + h.hidden_lines++ % 1000);

    // Keep this line and the one before for a re-phase
    if (*position == 0) {
        h.input_words[1].swap(h.input_words[0]);
        h.input_number[1] = h.input_number[0];
        h.input_words[0].clear();
        h.input_number[0] = h.line;
    }
    h.input_words[0].push_back(word);

    // Start the stream model on an EAV once armed
    if (h.model_armed && *position == 0) {
        h.model_running = true;
        h.model_armed = false;
    }
    if (h.model_running && h.raster != Harness::Raster::free_running) {
        h.model->push_input(word);
        if (h.raster == Harness::Raster::reset_pending && h.model->last_line() == h.reset_line)
            start_free_run();
    }
    return word;
}

// A pixel-domain reset came in raster line `line`, and cut the output line
// `output_line` at the transmitters
void model_pixel_reset(int line, int output_line)
{
    Harness& h = *harness;
    if (!h.model_running || h.raster != Harness::Raster::following)
        return;
    h.reset_line = line;
    h.reset_length_due = true;
    h.cut_line = output_line;
    h.cut_placed = false;
    h.raster = Harness::Raster::reset_pending;
    place_reset_cut();
    if (h.model->last_line() == line || h.model->last_line() == next_line(line, h.active_lines))
        start_free_run();
}

// The pixel reset that the model follows spanned `clocks` pixel clocks. That many
// training words are due on the program link, and within a word of it on the clean links.
void model_pixel_reset_length(int clocks)
{
    Harness& h = *harness;
    if (!h.reset_length_due)
        return;
    h.reset_length_due = false;
    for (int link = 0; link < 3; ++link)
        h.scoreboard[link].reset_training(clocks, link == 0 ? 0 : 1);
    std::printf("harness: pixel reset of %d pixel clocks, as many training words due\n", clocks);
}

// The link locked while the raster runs free, so its background is the input's
void model_link_locked()
{
    Harness& h = *harness;
    if (!h.model_running || h.raster != Harness::Raster::free_running)
        return;
    h.scoreboard[0].unknown_active();
    std::printf("harness: link locked, program active words open until the re-phase\n");
}

// The raster was re-phased from output line `from_line`, after its word
// `from_position`, to `to_line`. Only the re-phase that ends a free-running raster
// is modelled.
void model_rephase(int from_line, int from_position, int to_line)
{
    Harness& h = *harness;
    if (!h.model_running || h.raster != Harness::Raster::free_running)
        return;

    // Finish the free-running lines up to the one cut
    for (int guard = 0; h.model->last_line() != from_line; ++guard) {
        if (guard > 2 * frame_lines(h.active_lines)) {
            std::printf("harness: re-phase from line %d, which the free-running raster never reaches\n", from_line);
            return;
        }
        h.model->holdover_line();
    }
    feed_expected();

    // Cut the line after its word `from_position`. Layer p's window runs 3p clocks behind
    // the raster, and every player is keyed out three clocks after the re-phase, so the
    // last 3p - 1 words sent show player p keyed out.
    int length = line_clocks(h.rate);
    int sent = from_position + 1;
    int keyed_from[kPlayers];
    for (int player = 0; player < kPlayers; ++player)
        keyed_from[player] = sent - 3 * player + 1 - active_start(h.rate);
    std::vector<uint32_t> active[3];
    h.model->key_out_last(keyed_from, active);
    for (int link = 0; link < 3; ++link) {
        LinkScoreboard& board = h.scoreboard[link];
        board.drop_expected_after(board.expected_total() - (length - sent));
        if (sent > active_start(h.rate))
            board.replace_last(std::vector<uint32_t>(active[link].begin(),
                                                     active[link].begin() + (sent - active_start(h.rate))));
        board.expect_cut(Cut::rephase);
    }
    h.model->input_lost();
    h.raster = Harness::Raster::following;

    // The scheduler takes a re-phase onto the same or the next line for a line step,
    // so only the pixel path keys the players out, up to the next first active line.
    // A re-phase onto a field's first active line keys out only the players that took
    // the first sample of that line before the cut, for the rest of the field, because
    // their lanes have moved past it. The others start reading at its first active pixel.
    bool step = to_line == from_line || to_line == next_line(from_line, h.active_lines);
    int first_active = to_line < h.active_lines + 24 ? 21 : h.active_lines + 44;
    unsigned begun = 0;
    if (from_line == first_active)
        for (int player = 0; player < kPlayers; ++player)
            if (keyed_from[player] >= 1 && sent > active_start(h.rate))
                begun |= 1u << player;
    // Let the players read the cut first active line again, so that the comparison is
    // seen to catch it
    if (h.plant == 51 && begun != 0) {
        std::printf("harness: planted fault 51, no player keyed out after the cut first active line\n");
        begun = 0;
    }
    if (!step) {
        h.players->rephase();
    } else if (to_line > first_active) {
        h.key_out_line = to_line;
        h.key_out_players = (1u << kPlayers) - 1;
    } else if (to_line == first_active && begun != 0) {
        h.key_out_line = to_line;
        h.key_out_players = begun;
    }
    std::printf("harness: re-phase from line %d position %d to line %d%s", from_line, from_position, to_line,
                step ? ", a line step" : "");
    if (step && to_line == first_active && begun != 0)
        std::printf(", players 0x%x keyed out to the end of the field", begun);
    std::printf("\n");

    // Follow the input again from the start of the new line
    if (h.input_number[1] == to_line)
        for (uint32_t word : h.input_words[1])
            h.model->push_input(word);
    if (h.input_number[1] == to_line || h.input_number[0] == to_line)
        for (uint32_t word : h.input_words[0])
            h.model->push_input(word);
}

// The link was pulled: finish the input line in progress over black and run the
// raster on holdover. The source makes each word three words before it is due at
// the pins, so the pull tears the third word back, and the receiver declares the
// loss within two windows of its clock-pair check.
void model_link_pull()
{
    Harness& h = *harness;
    if (!h.model_running || h.raster != Harness::Raster::following)
        return;
    h.words_since_pull = 0;

    // Keep following the input through the pull, as the acceptance bench of release 1.0
    // did, so that the comparison is seen to catch it
    if (h.plant == 13) {
        std::printf("harness: planted fault 13, the model follows the input through the pull\n");
        return;
    }
    constexpr int kTornBack = 4;
    constexpr int kLossWords = 128;
    constexpr int kFilterReach = 4;
    feed_expected();
    int before = h.model->lose_input(kTornBack, kLossWords, kFilterReach);
    long opened = h.scoreboard[0].open_last(before);
    feed_expected();
    h.raster = Harness::Raster::free_running;
    std::printf("harness: link pulled in line %d, holdover from there, %ld words of the line before opened\n",
                h.model->last_line(), opened);
    if (opened < before)
        std::printf("harness: %ld words before the pull were compared before it\n", before - opened);
}

// The raster relocked in step with the returned link: follow the input again from
// line `line` with nothing cut
void model_in_step(int line)
{
    Harness& h = *harness;
    if (!h.model_running || h.raster != Harness::Raster::free_running)
        return;
    for (int guard = 0; next_line(h.model->last_line(), h.active_lines) != line; ++guard) {
        if (guard > 2 * frame_lines(h.active_lines)) {
            std::printf("harness: relock in step at line %d, which the raster never reaches\n", line);
            return;
        }
        h.model->holdover_line();
    }
    feed_expected();
    h.scoreboard[0].expect_cut(Cut::in_step);
    h.model->input_lost();
    h.raster = Harness::Raster::following;
    std::printf("harness: relocked in step at line %d\n", line);
    if (h.input_number[1] == line)
        for (uint32_t word : h.input_words[1])
            h.model->push_input(word);
    if (h.input_number[1] == line || h.input_number[0] == line)
        for (uint32_t word : h.input_words[0])
            h.model->push_input(word);
}

// Send line numbers above the frame from the next line on, or the real ones again
void mixer_hide_line_numbers(int hide)
{
    harness->numbers_hidden = hide != 0;
    harness->hidden_lines = 0;
}

// Start comparing at the next input line
void model_start()
{
    build_model();
    harness->model_armed = true;
    harness->model_running = false;
}

void model_stop() { harness->model_running = false; }

void model_command(int player, int command)
{
    Harness& h = *harness;
    uint32_t base = h.clips.at(static_cast<size_t>(player)).base;
    switch (command) {
    case 1:
        h.players->command(player, PlayerCommand::cue, base);
        h.players->command(player, PlayerCommand::loop);
        break;
    case 4: h.players->command(player, PlayerCommand::still, base); break;
    case 5: h.players->command(player, PlayerCommand::stop); break;
    default: break;
    }
}

void model_layer(int player, int clip, int gain, int opacity)
{
    LayerSettings& layer = harness->model->settings.layer[player];
    layer.clip = static_cast<uint16_t>(clip);
    layer.gain = static_cast<uint16_t>(gain);
    layer.opacity = static_cast<uint16_t>(opacity);
}

void model_clean_source(int output, int player) { harness->model->settings.clean_source[output] = player; }

int model_shown(int player) { return harness->players->shown(player); }

// Words at the card's output pins: 0 program, 1 and 2 the clean outputs
static void take_output_word(int link, unsigned int word)
{
    Harness& h = *harness;
    if (!h.model_running)
        return;
    feed_expected();

    // Flip one program bit once, so that the scoreboard is seen to catch it
    if (link == 0 && h.plant == 1 && h.scoreboard[0].aligned() && ++h.program_words == 20000)
        word ^= 0x100;

    // Flip one program bit on holdover, two lines after the pull
    if (link == 0 && h.words_since_pull >= 0 && ++h.words_since_pull == 5000 && h.plant == 14)
        word ^= 0x100;
    h.scoreboard[link].actual(word);

    // Build a free-running line once the design has started it
    if (h.raster == Harness::Raster::free_running && h.scoreboard[link].starved()) {
        h.model->holdover_line();
        feed_expected();
    }
}

void scoreboard_restart() { restart_scoreboards(); }

int scoreboard_cuts(int link) { return static_cast<int>(harness->scoreboard[link].cuts()); }

// Mask the content of lines first to last (the EAV and line number still count)
void scoreboard_ignore(int first, int last)
{
    harness->ignore_first = first;
    harness->ignore_last = last;
}

void harness_plant(int fault) { harness->plant = fault; }

long long scoreboard_unknown(int link)
{
    Harness& h = *harness;
    return h.total_unknown[link] + h.scoreboard[link].unknown();
}

void scoreboard_totals(int link, long long* compared, long long* mismatches)
{
    Harness& h = *harness;
    *compared = h.total_compared[link] + h.scoreboard[link].compared();
    *mismatches = h.total_mismatches[link] + h.scoreboard[link].mismatches();
}

// Print new mismatches and return the totals
void scoreboard_status(int link, long long* compared, long long* mismatches, int* aligned)
{
    Harness& h = *harness;
    const LinkScoreboard& board = h.scoreboard[link];
    const auto& messages = board.messages();
    for (size_t i = static_cast<size_t>(h.reported[link]); i < messages.size(); ++i)
        std::printf("harness: link %d %s\n", link, messages[i].c_str());
    h.reported[link] = static_cast<long>(messages.size());
    *compared = board.compared();
    *mismatches = board.mismatches();
    *aligned = board.aligned() ? 1 : 0;
}

long long model_lines() { return harness->lines_built; }
}
