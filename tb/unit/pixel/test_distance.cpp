// Chroma key distance tests

#include <memory>
#include <vector>

#include "Vchroma_distance.h"
#include "harness.hpp"
#include "reference.hpp"

using namespace pixel_reference;

namespace {

constexpr int kLatency = 3;
constexpr int kGap = 40;

struct Case {
    std::string name;
    int key_cb = 0, key_cr = 0;
    Line c;
    std::vector<bool> valid;
};

// Samples that were not taken are black, as the pixel path registers them
Case make_case(const std::string &name, int key_cb, int key_cr, Line c, std::vector<bool> valid) {
    for (int n = 0; n < kWidth; n++) {
        if (!valid[n]) c[n] = kBlackC;
    }
    return Case{name, key_cb, key_cr, std::move(c), std::move(valid)};
}

std::vector<bool> valid_until(int stop) {
    std::vector<bool> valid(kWidth);
    for (int n = 0; n < kWidth; n++) valid[n] = n < stop;
    return valid;
}

// Pairs that step through the corners and the centre of the CbCr plane and around the key colour
Line corner_line(int key_cb, int key_cr) {
    const int points[][2] = {{0, 0},       {1023, 1023},         {0, 1023},           {1023, 0},
                             {512, 512},   {key_cb, key_cr},     {key_cb - 1, key_cr}, {key_cb + 1, key_cr},
                             {key_cb, key_cr - 1}, {key_cb, key_cr + 1}, {key_cb - 1, key_cr - 1},
                             {key_cb + 1, key_cr + 1}};
    constexpr int kPoints = sizeof(points) / sizeof(points[0]);
    Line c(kWidth);
    for (int pair = 0; pair < kWidth / 2; pair++) {
        const int *point = points[pair % kPoints];
        c[2 * pair] = std::min(1023, std::max(0, point[0]));
        c[2 * pair + 1] = std::min(1023, std::max(0, point[1]));
    }
    return c;
}

Line random_chroma(std::mt19937 &random) {
    Line c(kWidth);
    for (int &v : c) v = static_cast<int>(random() % 1024);
    return c;
}

// Expected key of every pixel: the distance of its pair where taken, else zero
Line expected_key(const Case &c) {
    clipstore::Line422 line = clipstore::black_line(0);
    for (int n = 0; n < kWidth; n++) line.c[n] = static_cast<uint16_t>(c.c[n]);
    clipstore::LayerSettings settings;
    settings.key_source = clipstore::KeySource::chroma;
    settings.key_cb = static_cast<uint16_t>(c.key_cb);
    settings.key_cr = static_cast<uint16_t>(c.key_cr);
    bool valid[kWidth];
    for (int n = 0; n < kWidth; n++) valid[n] = c.valid[n];
    uint16_t key[kWidth];
    clipstore::layer_key(line, valid, settings, key);
    return Line(key, key + kWidth);
}

}  // namespace

int main(int argc, char **argv) {
    harness::Tally tally = harness::start(argc, argv, "distance: chroma key distance");
    std::mt19937 random(11);

    // Key colours at the corners of the plane, the centre and the reset green
    const int colours[][2] = {{0, 0}, {1023, 1023}, {0, 1023}, {1023, 0}, {512, 512}, {167, 105}};
    std::vector<Case> cases;
    for (const auto &colour : colours) {
        std::string name = "corners, key colour " + std::to_string(colour[0]) + ", " + std::to_string(colour[1]);
        cases.push_back(make_case(name, colour[0], colour[1], corner_line(colour[0], colour[1]), valid_until(kWidth)));
    }

    // Samples that stop on an even pixel, on an odd pixel, before the line and at its last pixel
    cases.push_back(make_case("taken to pixel 700", 167, 105, random_chroma(random), valid_until(700)));
    cases.push_back(make_case("taken to pixel 1001", 167, 105, random_chroma(random), valid_until(1001)));
    cases.push_back(make_case("taken to pixel 1919", 300, 800, random_chroma(random), valid_until(1919)));
    cases.push_back(make_case("nothing taken", 167, 105, random_chroma(random), valid_until(0)));
    std::vector<bool> broken(kWidth);
    for (int n = 0; n < kWidth; n++) broken[n] = (random() % 7) != 0;
    cases.push_back(make_case("taken flag broken at random", 700, 200, random_chroma(random), broken));

    // Random key colours over random chroma
    for (int i = 0; i < 8; i++) {
        int cb = static_cast<int>(random() % 1024), cr = static_cast<int>(random() % 1024);
        cases.push_back(make_case("random " + std::to_string(i), cb, cr, random_chroma(random), valid_until(kWidth)));
    }

    // Drive each line after a gap, holding its key colour from the gap before it
    auto dut = std::make_unique<Vchroma_distance>();
    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    };
    dut->reset = 1;
    dut->player_active = 0;
    dut->player_valid = 0;
    dut->player_c = kBlackC;
    for (int i = 0; i < 4; i++) tick();
    dut->reset = 0;

    std::printf("distance: driving %zu lines\n", cases.size());
    std::vector<Line> captured;
    for (const Case &c : cases) {
        dut->key_cb = c.key_cb;
        dut->key_cr = c.key_cr;
        dut->player_active = 0;
        dut->player_valid = 0;
        dut->player_c = kBlackC;
        for (int i = 0; i < kGap; i++) tick();

        // Take each output kLatency clocks after its pixel went in
        Line got;
        for (int i = 0; i < kWidth + kLatency; i++) {
            bool active = i < kWidth;
            dut->player_active = active;
            dut->player_valid = active && c.valid[i];
            dut->player_c = active ? c.c[i] : kBlackC;
            tick();
            if (i + 1 > kLatency) got.push_back(dut->distance);
        }
        captured.push_back(got);
    }

    for (size_t n = 0; n < cases.size(); n++) {
        Line want = expected_key(cases[n]);
        if (tally.corrupt && n == 1) want[kWidth / 2] ^= 1;
        std::string where;
        tally.check(harness::same_line(captured[n], want, kWidth, where), cases[n].name + where);
    }

    // Check the widest distances against their plain values
    tally.check(captured[0].size() == kWidth && captured[0][2] == 1534 && captured[0][3] == 1534,
                "Cb and Cr 1023 from key colour 0, 0 gives 1,534 on both pixels");
    tally.check(captured[1][0] == 1533, "Cb and Cr 0 from key colour 1023, 1023 gives 1,533");
    tally.check(captured[5][10] == 0 && captured[5][12] == 0 && captured[5][14] == 1,
                "on the key colour 0, one below it 0, one above it 1");
    tally.check(captured[7][998] != 0 && captured[7][1000] == 0 && captured[7][1001] == 0,
                "samples that stop on an odd pixel give key zero to both pixels of the pair");

    return tally.finish();
}
