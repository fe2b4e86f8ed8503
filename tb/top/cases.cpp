// Scenario glue for the top-level testbench
#include "cases.hpp"

#include <cstdint>
#include <cstdio>
#include <stdexcept>
#include <vector>

#include "clipgen.hpp"

using namespace clipstore;

namespace {

// Clip sets: 0 is written straight into the parts before the link locks, 1 is the stale
// content under the fence clip, 2 and 3 are sent through the bridge by their scenarios
constexpr int kSets = 4;

struct CaseClip {
    const char* name;
    int set;
    uint32_t base;
    int fields;
};

struct Command {
    int player;
    int command;
    uint32_t base;
    int line;
};

struct Commit {
    PixelSettings settings;
    int line;
};

struct KeyOut {
    int player;
    int line;
    bool active;
};

struct Mask {
    int line;
    int age;
};

struct Glue {
    int active_lines = 4;
    std::vector<CaseClip> clips;
    MemoryImage set_image[kSets];
    std::vector<Run> set_runs[kSets];

    std::vector<Command> commands;
    PixelSettings staged;
    std::vector<Commit> commits;
    std::vector<KeyOut> key_outs;
    std::vector<Mask> masks;
    uint32_t playing_base[kPlayers] = {};

    // Raster that the players follow: the model's input, or the card's own lines
    bool following_card = false;
    int resume_line = 0;
    int last_line = 0;
};

Glue* glue = nullptr;

bool boundary_line(int line) { return line == 1 || line == glue->active_lines + 24; }

std::vector<EncodedField> encode_clip(ClipType type, uint64_t seed, int fields, int rows)
{
    ClipSpec spec;
    spec.type = type;
    spec.seed = seed;
    spec.fields = fields;
    spec.rows = rows;
    std::vector<EncodedField> encoded;
    for (int field = 0; field < fields; ++field)
        encoded.push_back(encode_field(generate_field(spec, field)));
    return encoded;
}

// Put every row at column 924 of bank 0 in an SDRAM row of its own, so that every row
// crosses a page into bank 1 and every fetch opens a new row in the same bank
void place_worst_case(const std::vector<EncodedField>& fields, uint32_t base, uint32_t& next_sdram_row,
                      MemoryImage& image)
{
    int rows = fields.front().row_count;
    int table_words = (static_cast<int>(fields.size()) + 2) & ~1;
    image.write(base, pack_descriptor(static_cast<int>(fields.size()), rows));
    for (int i = static_cast<int>(fields.size()) + 1; i < table_words; ++i)
        image.write(base + static_cast<uint32_t>(i), Word96());
    uint32_t index_address = base + static_cast<uint32_t>(table_words);
    for (size_t f = 0; f < fields.size(); ++f) {
        image.write(base + 1 + static_cast<uint32_t>(f), pack_field_entry(FieldEntry{index_address, fields[f].parity}));
        for (int row = 0; row < rows; ++row) {
            Word96 index_word;
            for (int lane = 0; lane < 3; ++lane) {
                const std::vector<Word96>& words = fields[f].rows[lane][static_cast<size_t>(row)];
                uint32_t address = next_sdram_row++ << 12 | (kPageWords - 100);
                index_word.channel(lane) = pack_lane_entry(LaneEntry{address, static_cast<int>(words.size())});
                for (size_t i = 0; i < words.size(); ++i)
                    image.write(address + static_cast<uint32_t>(i), words[i]);
            }
            image.write(index_address + static_cast<uint32_t>(row), index_word);
        }
        index_address += static_cast<uint32_t>((rows + 1) & ~1);
    }
}

void add_clip(const char* name, int set, ClipType type, uint64_t seed, int fields, uint32_t base, bool worst_case,
              bool in_model, uint32_t* next_sdram_row = nullptr)
{
    Glue& g = *glue;
    std::vector<EncodedField> encoded = encode_clip(type, seed, fields, g.active_lines);
    if (worst_case) {
        place_worst_case(encoded, base, *next_sdram_row, g.set_image[set]);
        if (in_model) {
            uint32_t again = *next_sdram_row - static_cast<uint32_t>(fields * g.active_lines * 3);
            place_worst_case(encoded, base, again, harness_image());
        }
    } else {
        place_clip(encoded, base, Placement::banked, g.set_image[set]);
        if (in_model)
            place_clip(encoded, base, Placement::banked, harness_image());
    }
    g.clips.push_back(CaseClip{name, set, base, fields});
    std::printf("cases: clip %zu (%s, %s) at 0x%06x, set %d\n", g.clips.size() - 1, name, clip_type_name(type), base,
                set);
}

void apply_command(const Command& command)
{
    Glue& g = *glue;
    ClipPlayers& players = harness_players();
    int p = command.player;
    switch (command.command) {
    case 1:
        players.command(p, PlayerCommand::cue, command.base);
        g.playing_base[p] = command.base;
        break;
    case 2: players.command(p, PlayerCommand::play); break;
    case 3: players.command(p, PlayerCommand::loop); break;
    case 4: {
        int last = players.last_shown(p) < 0 ? 0 : players.last_shown(p);
        players.command(p, PlayerCommand::still, g.playing_base[p], last / 2);
        break;
    }
    case 5: players.command(p, PlayerCommand::stop); break;
    default: break;
    }
}

// Take the commands and key-outs of a line, as the card's scheduler and pixel path do
void enter_line(int line)
{
    Glue& g = *glue;
    ClipPlayers& players = harness_players();
    if (boundary_line(line)) {
        for (auto item = g.key_outs.begin(); item != g.key_outs.end();)
            item = item->active ? g.key_outs.erase(item) : item + 1;
        for (auto item = g.commits.begin(); item != g.commits.end();) {
            if (item->line == line) {
                harness_program().settings = item->settings;
                item = g.commits.erase(item);
            } else {
                ++item;
            }
        }
        // A still that follows a cue to the same boundary is taken one boundary later, as the
        // scheduler shows the cued field 0 first and the still frame from then on
        bool cued[kPlayers] = {};
        std::vector<Command> deferred;
        for (auto item = g.commands.begin(); item != g.commands.end();) {
            if (item->line == line) {
                if (item->command == 4 && cued[item->player]) {
                    Command later = *item;
                    later.line = line == 1 ? g.active_lines + 24 : 1;
                    deferred.push_back(later);
                } else {
                    apply_command(*item);
                }
                cued[item->player] |= item->command == 1;
                item = g.commands.erase(item);
            } else {
                ++item;
            }
        }
        g.commands.insert(g.commands.end(), deferred.begin(), deferred.end());
    }
    for (KeyOut& item : g.key_outs)
        if (item.line == line)
            item.active = true;
    g.last_line = line;

    // Report the fields that the model shows, at the first active line of each field
    if (line == 21 || line == g.active_lines + 44) {
        std::printf("cases: model line %d shows fields %d %d %d %d\n", line, players.shown(0), players.shown(1),
                    players.shown(2), players.shown(3));
        std::fflush(stdout);
    }
}

}  // namespace

bool cases_line(int line)
{
    if (glue == nullptr)
        return true;
    Glue& g = *glue;

    // Keep a mask until its line has been built and compared
    for (auto item = g.masks.begin(); item != g.masks.end();) {
        if (item->line == line && item->age < 0)
            item->age = 0;
        else if (item->age >= 0)
            ++item->age;
        item = item->age > 2 ? g.masks.erase(item) : item + 1;
    }
    if (g.following_card)
        return false;
    if (g.resume_line != 0) {
        if (line != g.resume_line)
            return false;
        g.resume_line = 0;
    }
    enter_line(line);
    return true;
}

bool cases_masked(int line)
{
    if (glue == nullptr)
        return false;
    for (const Mask& item : glue->masks)
        if (item.line == line)
            return true;
    return false;
}

bool cases_keyed_out(int player, int line)
{
    if (glue == nullptr)
        return false;
    for (const KeyOut& item : glue->key_outs)
        if (item.player == player && item.active)
            return true;
    (void)line;
    return false;
}

PixelSettings& cases_staged() { return glue->staged; }

extern "C" {

// Add the scenario clips to the model's image and to the sets that the bench writes
int cases_setup(int active_lines)
{
    try {
        delete glue;
        glue = new Glue;
        glue->active_lines = active_lines;
        uint32_t sdram_row = 0x100;
        add_clip("odd loop", 0, ClipType::zoneplate, 41, 3, 0x010000, false, true);
        add_clip("still", 0, ClipType::still, 42, 2, 0x018000, false, true);
        for (int p = 0; p < kPlayers; ++p)
            add_clip("raw worst case", 0, ClipType::noise, 50 + static_cast<uint64_t>(p), 2,
                     0x040000 + static_cast<uint32_t>(p) * 0x1000, true, true, &sdram_row);
        add_clip("fenced", 2, ClipType::noise, 77, 2, 0x200000, false, true);
        add_clip("stale under fenced", 1, ClipType::noise, 78, 2, 0x200000, false, false);
        add_clip("bridge reset", 3, ClipType::bars, 99, 4, 0x300000, false, true);
        add_clip("eight fields", 0, ClipType::keyshapes, 61, 8, 0x020000, false, true);
        add_clip("two fields", 0, ClipType::keyshapes, 62, 2, 0x028000, false, true);
        add_clip("three fields", 0, ClipType::keyshapes, 63, 3, 0x02C000, false, true);
        add_clip("five fields", 0, ClipType::keyshapes, 64, 5, 0x030000, false, true);
        add_clip("other eight fields", 0, ClipType::keygreen, 65, 8, 0x034000, false, true);
        for (int set = 0; set < kSets; ++set)
            glue->set_runs[set] = glue->set_image[set].runs();
        std::printf("cases: %u SDRAM rows of worst-case rows from 0x100\n", sdram_row - 0x100);
        std::fflush(stdout);
        return 0;
    } catch (const std::exception& error) {
        std::printf("cases: setup failed: %s\n", error.what());
        return 1;
    }
}

int cases_clip_base(int clip) { return static_cast<int>(glue->clips.at(static_cast<size_t>(clip)).base); }

int cases_run_count(int set) { return static_cast<int>(glue->set_runs[set].size()); }

void cases_run(int set, int index, int* address, int* length)
{
    const Run& run = glue->set_runs[set].at(static_cast<size_t>(index));
    *address = static_cast<int>(run.address);
    *length = static_cast<int>(run.words.size());
}

int cases_run_word(int set, int run, int offset, int channel)
{
    const Run& item = glue->set_runs[set].at(static_cast<size_t>(run));
    return static_cast<int>(item.words.at(static_cast<size_t>(offset)).channel(channel));
}

// A word of the model's image, or -1 in every channel when it was never written
int cases_image_word(int address, int channel)
{
    const MemoryImage& image = harness_image();
    if (!image.written(static_cast<uint32_t>(address)))
        return -1;
    return static_cast<int>(image.read(static_cast<uint32_t>(address)).channel(channel));
}

// Address of one lane row of a clip field, and its length in words
int cases_row(int clip_base, int field, int row, int lane, int* length)
{
    ClipInfo info = read_clip(harness_image(), static_cast<uint32_t>(clip_base));
    uint32_t index = info.entries.at(static_cast<size_t>(field)).index_address + static_cast<uint32_t>(row);
    LaneEntry entry = unpack_lane_entry(harness_image().read(index).channel(lane));
    *length = entry.length;
    return static_cast<int>(entry.address);
}

// Give a player command to the model, taken at the next time it builds boundary line `line`
void cases_command(int player, int command, int clip_base, int line)
{
    glue->commands.push_back(Command{player, command, static_cast<uint32_t>(clip_base), line});
}

// Key a player out of the model from line `line` to the end of its field
void cases_key_out(int player, int line) { glue->key_outs.push_back(KeyOut{player, line, false}); }

// Leave the content of the next line `line` that the model builds out of the comparison
void cases_mask_line(int line) { glue->masks.push_back(Mask{line, -1}); }

// Let the players follow the card's raster lines instead of the model's input
void cases_follow_card() { glue->following_card = true; }

void cases_card_line(int line)
{
    Glue& g = *glue;
    if (!g.following_card || line == g.last_line)
        return;
    enter_line(line);
    harness_players().raster_line(line);
}

// The card re-phased to input line `line`: the model takes over again from that line
void cases_card_rephase(int line)
{
    Glue& g = *glue;
    harness_players().rephase();
    g.following_card = false;
    g.resume_line = line;
}

// The card relocked in step with its own raster: the model takes over at the next line
void cases_card_in_step()
{
    Glue& g = *glue;
    g.following_card = false;
    g.resume_line = next_line(g.last_line, g.active_lines);
}

// Stage keyer settings for the model as the card stages its registers. A disabled layer
// is given opacity zero, which passes the layer below unchanged.
void cases_stage_layer(int player, int clip, int gain, int opacity, int enable)
{
    LayerSettings& layer = glue->staged.layer[player];
    layer.clip = static_cast<uint16_t>(clip);
    layer.gain = static_cast<uint16_t>(gain);
    layer.opacity = static_cast<uint16_t>(enable ? opacity : 0);
}

void cases_stage_clean(int output, int player) { glue->staged.clean_source[output] = player; }

// The staged set takes effect in the model at boundary line `line`
void cases_commit_at(int line) { glue->commits.push_back(Commit{glue->staged, line}); }

void cases_rate(int fields50) { harness_rate(fields50 ? Rate::fields50 : Rate::fields5994); }

int cases_shown(int player) { return harness_players().shown(player); }

// STATE of a player as the model has it, mode in bits 2:0 and the field last on air above
int cases_state(int player) { return static_cast<int>(harness_players().state(player)); }
}
