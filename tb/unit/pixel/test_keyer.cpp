// Keyer layer tests

#include <memory>
#include <vector>

#include "Vkeyer_layer.h"
#include "clipgen.hpp"
#include "harness.hpp"
#include "reference.hpp"

using namespace pixel_reference;

namespace {

constexpr int kPlayerLead = 9;
constexpr int kLatency = 3;
constexpr int kGap = 280;

struct Case {
    std::string name;
    LayerSettings settings;
    Video422 player;
    Video444 below;
    // Samples from this pixel on are not taken, and settings change this many clocks
    // before the first player sample
    int taken = kWidth;
    int settings_lead = kGap;
};

Line random_line(std::mt19937 &random, int low, int high) {
    Line line(kWidth);
    for (int &v : line) v = low + static_cast<int>(random() % (high - low + 1));
    return line;
}

Case make_case(std::mt19937 &random, const std::string &name, LayerSettings settings, int key_low, int key_high) {
    Case c;
    c.name = name;
    c.settings = settings;
    c.player = Video422{random_line(random, 0, 1023), random_line(random, 0, 1023), random_line(random, key_low, key_high)};
    c.below = Video444{random_line(random, 0, 1023), random_line(random, 0, 1023), random_line(random, 0, 1023),
                       random_line(random, 0, 1023)};
    return c;
}

// Chroma lines that step through the corners of the CbCr plane and around the key colour
Line corner_chroma(int key_cb, int key_cr) {
    const int points[][2] = {{0, 0},          {1023, 1023},       {0, 1023},          {1023, 0},
                             {512, 512},      {key_cb, key_cr},   {key_cb - 1, key_cr}, {key_cb + 1, key_cr},
                             {key_cb, key_cr + 1}, {key_cb - 1, key_cr - 1}};
    constexpr int kPoints = sizeof(points) / sizeof(points[0]);
    Line c(kWidth);
    for (int pair = 0; pair < kWidth / 2; pair++) {
        const int *point = points[pair % kPoints];
        c[2 * pair] = std::min(1023, std::max(0, point[0]));
        c[2 * pair + 1] = std::min(1023, std::max(0, point[1]));
    }
    return c;
}

// One row of a keyed test clip as the player's samples
Video422 clip_row(clipstore::ClipType type, int row) {
    clipstore::ClipSpec spec{type, 5, 2, 540};
    clipstore::Line422 line;
    clipstore::generate_row(spec, 0, row, line.y, line.c, line.k);
    return from_model(line);
}

// Black with key zero where the samples were not taken, as the pixel path gives them
void stop_samples(Case &c) {
    for (int n = c.taken; n < kWidth; n++) {
        c.player.y[n] = kBlackY;
        c.player.c[n] = kBlackC;
        c.player.key[n] = 0;
    }
}

struct Slot {
    bool player_active = false, player_valid = false, below_active = false;
    int player_y = 0, player_c = 0, player_key = 0;
    int below_y = 0, below_cb = 0, below_cr = 0, below_key = 0;
    const LayerSettings *settings = nullptr;
};

}  // namespace

int main(int argc, char **argv) {
    harness::Tally tally = harness::start(argc, argv, "keyer: keyer layer");
    std::mt19937 random(7);

    // Directed settings and keys
    auto settings = [](bool enable, int clip, int gain, int opacity) {
        LayerSettings s;
        s.enable = enable;
        s.clip = clip;
        s.gain = gain;
        s.opacity = opacity;
        return s;
    };
    std::vector<Case> cases;
    cases.push_back(make_case(random, "key zero", settings(true, 0, 256, 1024), 0, 0));
    cases.push_back(make_case(random, "full key", settings(true, 0, 256, 1024), 1023, 1023));
    cases.push_back(make_case(random, "mid key", settings(true, 0, 256, 1024), 512, 512));
    cases.push_back(make_case(random, "gain saturation", settings(true, 0, 4096, 1024), 64, 1023));
    cases.push_back(make_case(random, "largest gain and clip", settings(true, 1023, 65535, 1024), 0, 1023));
    cases.push_back(make_case(random, "clip above key", settings(true, 600, 256, 1024), 0, 599));
    cases.push_back(make_case(random, "clip and gain", settings(true, 300, 700, 1024), 0, 1023));
    cases.push_back(make_case(random, "opacity zero", settings(true, 0, 256, 0), 0, 1023));
    cases.push_back(make_case(random, "opacity half", settings(true, 0, 256, 512), 0, 1023));
    cases.push_back(make_case(random, "opacity above unity", settings(true, 0, 256, 2047), 0, 1023));
    cases.push_back(make_case(random, "layer off", settings(false, 0, 256, 1024), 1023, 1023));
    for (int i = 0; i < 6; i++) {
        LayerSettings s = settings(true, static_cast<int>(random() % 1024), static_cast<int>(random() % 2048),
                                   static_cast<int>(random() % 1025));
        cases.push_back(make_case(random, "random " + std::to_string(i), s, 0, 1023));
    }

    // Chroma keys: the keyed clips on their own backings, then the corners of the CbCr plane
    auto chroma = [&](int clip, int gain, int opacity, int key_cb, int key_cr) {
        LayerSettings s = settings(true, clip, gain, opacity);
        s.key_source = 1;
        s.key_cb = key_cb;
        s.key_cr = key_cr;
        return s;
    };
    size_t first_chroma = cases.size();
    Case green = make_case(random, "chroma: green backing", chroma(40, 512, 1024, 167, 105), 0, 1023);
    green.player = clip_row(clipstore::ClipType::keygreen, 0);
    cases.push_back(green);
    Case skin = make_case(random, "chroma: skin-tone backing", chroma(30, 768, 1024, 450, 590), 0, 1023);
    skin.player = clip_row(clipstore::ClipType::keyskin, 3);
    cases.push_back(skin);
    Case bars = make_case(random, "chroma: bars, yellow keyed out", chroma(20, 1024, 1024, 176, 543), 0, 1023);
    bars.player = clip_row(clipstore::ClipType::bars, 0);
    cases.push_back(bars);
    Case zone = make_case(random, "chroma: zone plate, grey keyed out", chroma(100, 384, 1024, 512, 512), 0, 1023);
    zone.player = clip_row(clipstore::ClipType::zoneplate, 200);
    cases.push_back(zone);
    Case noise = make_case(random, "chroma: noise clip", chroma(300, 600, 900, 167, 105), 0, 1023);
    noise.player = clip_row(clipstore::ClipType::noise, 5);
    cases.push_back(noise);
    const int corners[][2] = {{0, 0}, {1023, 1023}, {0, 1023}, {1023, 0}};
    for (const auto &corner : corners) {
        Case c = make_case(random, "chroma: corners, key colour " + std::to_string(corner[0]) + ", " +
                                       std::to_string(corner[1]),
                           chroma(0, 256, 1024, corner[0], corner[1]), 0, 1023);
        c.player.c = corner_chroma(corner[0], corner[1]);
        cases.push_back(c);
    }

    // Chroma keys at the limits of clip, gain and opacity
    cases.push_back(make_case(random, "chroma: largest clip and gain", chroma(1023, 65535, 1024, 512, 512), 0, 0));
    cases.push_back(make_case(random, "chroma: largest register gain", chroma(0, 4095, 1024, 167, 105), 0, 0));
    cases.push_back(make_case(random, "chroma: gain zero", chroma(0, 0, 1024, 167, 105), 0, 0));
    cases.push_back(make_case(random, "chroma: gain one", chroma(0, 1, 1024, 0, 0), 0, 0));
    cases.push_back(make_case(random, "chroma: opacity half", chroma(100, 300, 512, 300, 700), 0, 0));
    cases.push_back(make_case(random, "chroma: opacity above unity", chroma(0, 256, 2047, 600, 200), 0, 0));
    cases.push_back(make_case(random, "chroma: layer off", chroma(0, 4095, 1024, 167, 105), 0, 0));
    cases.back().settings.enable = false;

    // Samples that stop on an even and an odd pixel, and a player that is keyed out
    Case stop_even = make_case(random, "chroma: samples stop on pixel 700", chroma(0, 512, 1024, 167, 105), 0, 1023);
    stop_even.taken = 700;
    cases.push_back(stop_even);
    Case stop_odd = make_case(random, "chroma: samples stop on pixel 1001", chroma(0, 512, 1024, 167, 105), 0, 1023);
    stop_odd.taken = 1001;
    cases.push_back(stop_odd);
    Case stored_odd = make_case(random, "stored: samples stop on pixel 1001", settings(true, 0, 512, 1024), 0, 1023);
    stored_odd.taken = 1001;
    cases.push_back(stored_odd);
    Case keyed_out = make_case(random, "chroma: keyed-out black fill over green", chroma(60, 512, 1024, 167, 105), 0, 0);
    keyed_out.taken = 0;
    cases.push_back(keyed_out);

    // Source switches with settings changed just before the first player sample
    Case to_stored = make_case(random, "switch to stored one clock before the line", settings(true, 0, 256, 1024), 0, 1023);
    to_stored.player.c = corner_chroma(167, 105);
    to_stored.settings_lead = 1;
    cases.push_back(to_stored);
    Case to_chroma = make_case(random, "switch to chroma one clock before the line", chroma(0, 256, 1024, 167, 105), 0, 1023);
    to_chroma.player.c = corner_chroma(167, 105);
    to_chroma.settings_lead = 1;
    cases.push_back(to_chroma);
    Case colour_change = make_case(random, "key colour changed three clocks before the line",
                                   chroma(20, 400, 1024, 900, 100), 0, 1023);
    colour_change.settings_lead = 3;
    cases.push_back(colour_change);
    for (int i = 0; i < 4; i++) {
        LayerSettings s = chroma(static_cast<int>(random() % 1024), static_cast<int>(random() % 4096),
                                 static_cast<int>(random() % 1025), static_cast<int>(random() % 1024),
                                 static_cast<int>(random() % 1024));
        cases.push_back(make_case(random, "chroma: random " + std::to_string(i), s, 0, 1023));
    }
    for (size_t n = first_chroma; n < cases.size(); n++) stop_samples(cases[n]);

    // Lay out the input timeline, the player leading the video below
    std::vector<Slot> timeline;
    std::vector<long> below_start;
    for (const Case &c : cases) {
        long start = static_cast<long>(timeline.size()) + kGap;
        timeline.resize(start + kWidth + kPlayerLead + 1);
        for (long t = start - c.settings_lead; t < static_cast<long>(timeline.size()); t++) {
            if (t >= 0) timeline[t].settings = &c.settings;
        }
        for (int i = 0; i < kWidth; i++) {
            Slot &p = timeline[start + i];
            p.player_active = true;
            p.player_valid = i < c.taken;
            p.player_y = c.player.y[i];
            p.player_c = c.player.c[i];
            p.player_key = c.player.key[i];
            Slot &b = timeline[start + kPlayerLead + i];
            b.below_active = true;
            b.below_y = c.below.y[i];
            b.below_cb = c.below.cb[i];
            b.below_cr = c.below.cr[i];
            b.below_key = c.below.key[i];
        }
        below_start.push_back(start + kPlayerLead);
    }
    timeline.resize(timeline.size() + 64);

    auto dut = std::make_unique<Vkeyer_layer>();
    std::vector<Video444> captured;
    Video444 line;
    long first_out = -1;
    long cycle = 0;
    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycle++;
        if (dut->out_active) {
            if (first_out < 0) first_out = cycle;
            line.y.push_back(dut->out_y);
            line.cb.push_back(dut->out_cb);
            line.cr.push_back(dut->out_cr);
            line.key.push_back(dut->out_key);
            if (static_cast<int>(line.y.size()) == kWidth) {
                captured.push_back(line);
                line = Video444{};
            }
        }
    };

    // Reset, then run the timeline
    dut->reset = 1;
    for (int i = 0; i < 4; i++) tick();
    dut->reset = 0;
    std::printf("keyer: driving %zu lines\n", cases.size());
    long origin = cycle;
    const LayerSettings *held = &cases.front().settings;
    for (const Slot &s : timeline) {
        if (s.settings) held = s.settings;
        const LayerSettings &ls = *held;
        dut->enable = ls.enable;
        dut->clip = ls.clip;
        dut->gain = ls.gain;
        dut->opacity = ls.opacity;
        dut->key_source = ls.key_source;
        dut->key_cb = ls.key_cb;
        dut->key_cr = ls.key_cr;
        dut->player_active = s.player_active;
        dut->player_valid = s.player_valid;
        dut->player_y = s.player_y;
        dut->player_c = s.player_c;
        dut->player_key = s.player_key;
        dut->below_active = s.below_active;
        dut->below_y = s.below_y;
        dut->below_cb = s.below_cb;
        dut->below_cr = s.below_cr;
        dut->below_key = s.below_key;
        tick();
    }

    int latency = static_cast<int>(first_out - origin - below_start[0]);
    tally.check(latency == kLatency, "latency from the video below " + std::to_string(latency) + " clocks, want " +
                                         std::to_string(kLatency));
    tally.check(captured.size() == cases.size(), "line count " + std::to_string(captured.size()));

    for (size_t n = 0; n < cases.size() && n < captured.size(); n++) {
        const Case &c = cases[n];
        Video444 want = key_layer(c.below, c.player, c.settings, c.taken);
        if (tally.corrupt) want.key[kWidth / 2] ^= 1;
        const Video444 &got = captured[n];
        std::string where;
        bool ok = harness::same_line(got.y, want.y, kWidth, where);
        tally.check(ok, c.name + ": Y" + where);
        ok = harness::same_line(got.cb, want.cb, kWidth, where) && harness::same_line(got.cr, want.cr, kWidth, where);
        tally.check(ok, c.name + ": Cb and Cr" + where);
        ok = harness::same_line(got.key, want.key, kWidth, where);
        tally.check(ok, c.name + ": key" + where);
    }

    // Check the directed cases against their plain meaning as well
    auto unchanged = [&](size_t n) {
        std::string where;
        return n < captured.size() && harness::same_line(captured[n].y, cases[n].below.y, kWidth, where) &&
               harness::same_line(captured[n].key, cases[n].below.key, kWidth, where);
    };
    tally.check(unchanged(0), "key zero leaves the video below unchanged");
    tally.check(unchanged(5), "clip above every key leaves the video below unchanged");
    tally.check(unchanged(7), "opacity zero leaves the video below unchanged");
    tally.check(unchanged(10), "a layer that is off leaves the video below unchanged");
    bool full = captured.size() > 1;
    for (int i = 0; full && i < kWidth; i++) {
        full = std::abs(captured[1].y[i] - cases[1].player.y[i]) <= 1 && captured[1].key[i] >= 1022;
    }
    tally.check(full, "full key shows the fill within one code");
    tally.check(unchanged(4), "clip 1023 keys nothing out at the largest gain");
    bool saturated = captured.size() > 3;
    for (int i = 0; saturated && i < kWidth; i++) {
        saturated = captured[3].key[i] == mix_key(cases[3].below.key[i], 1023);
    }
    tally.check(saturated, "gain saturation keys every pixel fully");

    // Chroma cases against their plain meaning
    auto find = [&](const std::string &name) {
        for (size_t n = 0; n < cases.size(); n++) {
            if (cases[n].name == name) return n;
        }
        return cases.size();
    };
    tally.check(unchanged(find("chroma: gain zero")), "chroma key with gain zero leaves the video below unchanged");
    tally.check(unchanged(find("chroma: largest clip and gain")),
                "chroma key with clip 1023 at the largest gain keys out only distances up to 1023");
    tally.check(unchanged(find("chroma: layer off")), "a layer that is off with a chroma key leaves the video below");
    tally.check(unchanged(find("chroma: keyed-out black fill over green")),
                "keyed-out black fill under a green chroma key leaves the video below");
    size_t corner = find("chroma: corners, key colour 0, 0");
    bool far = corner < captured.size();
    for (int pair = 1; far && pair < kWidth / 2; pair += 10) {
        far = captured[corner].key[2 * pair] == mix_key(cases[corner].below.key[2 * pair], 1023) &&
              std::abs(captured[corner].y[2 * pair] - cases[corner].player.y[2 * pair]) <= 1;
    }
    tally.check(far, "Cb and Cr 1023 from key colour 0, 0 keyed fully, never wrapped");

    return tally.finish();
}
