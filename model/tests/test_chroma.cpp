// Chroma key unit tests
#include <algorithm>
#include <vector>

#include "check.hpp"
#include "clipgen.hpp"
#include "pixel.hpp"

using namespace clipstore;

namespace {

// Distance written the way the hardware forms it: 11-bit differences, one's complement by
// inverting the negative ones, then a compare and select
int distance_by_bits(int cb, int cr, int key_cb, int key_cr)
{
    auto magnitude = [](int difference) {
        int wide = difference & 0x7FF;
        int sign = (wide >> 10) & 1;
        return (sign ? ~wide : wide) & 0x3FF;
    };
    int blue = magnitude(cb - key_cb);
    int red = magnitude(cr - key_cr);
    int larger = blue > red ? blue : red;
    int smaller = blue > red ? red : blue;
    return larger + (smaller >> 1);
}

Line422 flat_line(uint16_t y, uint16_t cb, uint16_t cr, uint16_t key)
{
    Line422 line;
    for (int n = 0; n < kActiveWidth; ++n) {
        line.y[n] = y;
        line.c[n] = (n & 1) ? cr : cb;
        line.k[n] = key;
    }
    return line;
}

LayerSettings chroma_settings(uint16_t clip, uint16_t gain, uint16_t key_cb = kKeyCb, uint16_t key_cr = kKeyCr)
{
    LayerSettings settings;
    settings.clip = clip;
    settings.gain = gain;
    settings.key_source = KeySource::chroma;
    settings.key_cb = key_cb;
    settings.key_cr = key_cr;
    return settings;
}

}  // namespace

TEST_CASE(chroma_defaults)
{
    LayerSettings settings;
    CHECK(settings.key_source == KeySource::stored);
    CHECK_EQUAL(settings.key_cb, 167);
    CHECK_EQUAL(settings.key_cr, 105);
    CHECK_EQUAL(static_cast<uint32_t>(settings.key_cr) << 16 | settings.key_cb, 0x006900A7u);
}

TEST_CASE(chroma_distance_directed)
{
    // On the key colour, and one step either side of it
    CHECK_EQUAL(chroma_distance(167, 105, 167, 105), 0);
    CHECK_EQUAL(chroma_distance(166, 105, 167, 105), 0);
    CHECK_EQUAL(chroma_distance(168, 105, 167, 105), 1);
    CHECK_EQUAL(chroma_distance(167, 104, 167, 105), 0);
    CHECK_EQUAL(chroma_distance(167, 106, 167, 105), 1);
    CHECK_EQUAL(chroma_distance(165, 103, 167, 105), 1);
    CHECK_EQUAL(chroma_distance(169, 107, 167, 105), 3);

    // Black and magenta over green
    CHECK_EQUAL(chroma_distance(512, 512, 167, 105), 579);
    CHECK_EQUAL(chroma_distance(857, 919, 167, 105), 1159);

    // Corners of the CbCr plane, both ways round
    CHECK_EQUAL(chroma_distance(1023, 1023, 0, 0), 1534);
    CHECK_EQUAL(chroma_distance(0, 0, 1023, 1023), 1533);
    CHECK_EQUAL(chroma_distance(0, 1023, 1023, 0), 1534);
    CHECK_EQUAL(chroma_distance(1023, 0, 0, 1023), 1534);
    CHECK_EQUAL(chroma_distance(1023, 0, 0, 0), 1023);
    CHECK_EQUAL(chroma_distance(0, 0, 0, 1023), 1022);
    CHECK_EQUAL(chroma_distance(0, 0, 0, 0), 0);
    CHECK_EQUAL(chroma_distance(1023, 1023, 1023, 1023), 0);

    // The smaller magnitude is halved with its low bit dropped
    CHECK_EQUAL(chroma_distance(200, 200, 100, 99), 101 + 50);
    CHECK_EQUAL(chroma_distance(200, 200, 100, 101), 100 + 49);
}

TEST_CASE(chroma_distance_whole_plane)
{
    // Every Cb, Cr pair against key colours at the corners, the centre and the default
    const int keys[][2] = {{0, 0}, {1023, 1023}, {0, 1023}, {1023, 0}, {512, 512}, {167, 105}, {511, 512}};
    int largest = 0;
    long wrong = 0;
    for (const auto& key : keys)
        for (int cb = 0; cb < 1024; ++cb)
            for (int cr = 0; cr < 1024; ++cr) {
                int distance = chroma_distance(cb, cr, key[0], key[1]);
                wrong += distance != distance_by_bits(cb, cr, key[0], key[1]);
                wrong += distance < 0 || distance > 1534;
                largest = std::max(largest, distance);
            }
    CHECK_EQUAL(wrong, 0L);
    CHECK_EQUAL(largest, 1534);

    // Swapping Cb and Cr together with the key colour leaves the distance unchanged
    for (int step = 0; step < 1024; step += 31)
        CHECK_EQUAL(chroma_distance(step, 1023 - step, 300, 700), chroma_distance(1023 - step, step, 700, 300));
}

TEST_CASE(chroma_key_pairs)
{
    // Give every pair its own Cb and Cr, and check that a pair is 2k and 2k + 1
    Line422 line = flat_line(500, 0, 0, 777);
    for (int pair = 0; pair < kActiveWidth / 2; ++pair) {
        line.c[2 * pair] = static_cast<uint16_t>((pair * 37) % 1024);
        line.c[2 * pair + 1] = static_cast<uint16_t>((pair * 91 + 400) % 1024);
    }
    LayerSettings settings = chroma_settings(0, 256, 300, 600);
    uint16_t key[kActiveWidth];
    layer_key(line, true, settings, key);
    long wrong = 0;
    for (int pair = 0; pair < kActiveWidth / 2; ++pair) {
        int distance = chroma_distance(line.c[2 * pair], line.c[2 * pair + 1], 300, 600);
        wrong += key[2 * pair] != distance || key[2 * pair + 1] != distance;
    }
    CHECK_EQUAL(wrong, 0L);
    CHECK_EQUAL(key[2], chroma_distance(37, 491, 300, 600));

    // The stored source passes the key lane through
    settings.key_source = KeySource::stored;
    layer_key(line, true, settings, key);
    CHECK_EQUAL(key[0], 777);
    CHECK_EQUAL(key[1919], 777);
}

TEST_CASE(chroma_valid_gate)
{
    // Black fill over a green key colour is far from it, so it must be gated
    Line422 black = black_line(0);
    uint16_t key[kActiveWidth];
    LayerSettings settings = chroma_settings(60, 512);
    layer_key(black, true, settings, key);
    CHECK_EQUAL(key[0], 579);
    layer_key(black, false, settings, key);
    CHECK_EQUAL(*std::max_element(key, key + kActiveWidth), 0);

    // A line that stops being valid part way gates from that sample on, inside a pair too
    Line422 magenta = flat_line(300, 857, 919, 1023);
    bool valid[kActiveWidth];
    for (int n = 0; n < kActiveWidth; ++n)
        valid[n] = n < 1001;
    layer_key(magenta, valid, settings, key);
    CHECK_EQUAL(key[999], 1159);
    CHECK_EQUAL(key[1000], 0);
    CHECK_EQUAL(key[1001], 0);
    CHECK_EQUAL(key[1919], 0);
    settings.key_source = KeySource::stored;
    layer_key(magenta, valid, settings, key);
    CHECK_EQUAL(key[1000], 1023);
    CHECK_EQUAL(key[1001], 0);

    // A keyed-out player with the chroma source leaves the background as it is
    PlayerLine players[kPlayers];
    PixelSettings pixel;
    for (int p = 0; p < kPlayers; ++p)
        pixel.layer[p] = chroma_settings(60, 512);
    Line422 background = flat_line(400, 300, 700, 200);
    Line422 program = compose_program(background, false, players, pixel);
    CHECK_EQUAL(program.y[0], 400);
    CHECK_EQUAL(program.c[0], 300);
    CHECK_EQUAL(program.c[1], 700);
    CHECK_EQUAL(program.k[0], 200);
}

TEST_CASE(chroma_clip_stage)
{
    // The distance enters the clip subtraction whole: magenta over green is opaque, where
    // a ten-bit key would have wrapped to 135 and given 150
    LayerSettings settings = chroma_settings(60, 512);
    CHECK_EQUAL(key_gain(1159, settings), 1023);
    CHECK_EQUAL(key_gain(1159 & 1023, settings), 150);
    CHECK_EQUAL(key_gain(579, settings), 1023);

    // Clip subtraction from -1023 to 1534, with the floor shift and both clamps
    settings = chroma_settings(1023, 4095);
    CHECK_EQUAL(key_gain(0, settings), 0);
    CHECK_EQUAL(key_gain(1534, settings), 1023);
    settings = chroma_settings(0, 1);
    CHECK_EQUAL(key_gain(1534, settings), 5);
    settings = chroma_settings(1, 1);
    CHECK_EQUAL(key_gain(0, settings), 0);
    settings = chroma_settings(600, 256);
    CHECK_EQUAL(key_gain(1534, settings), 934);
    CHECK_EQUAL(key_gain(1000, settings), 400);
    settings = chroma_settings(0, 0);
    CHECK_EQUAL(key_gain(1534, settings), 0);

    // Magenta fill keyed over a background with the default green key colour
    PlayerLine players[kPlayers];
    players[1].on_air = true;
    players[1].line = flat_line(300, 857, 919, 0);
    PixelSettings pixel;
    pixel.layer[1] = chroma_settings(60, 512);
    Line422 background = flat_line(700, 512, 512, 100);
    Line422 program = compose_program(background, false, players, pixel);
    CHECK_EQUAL(program.y[7], 300);
    CHECK_EQUAL(program.k[7], 1022);

    // Green fill on its key colour leaves the background
    players[1].line = flat_line(300, 167, 105, 1023);
    program = compose_program(background, false, players, pixel);
    CHECK_EQUAL(program.y[7], 700);
    CHECK_EQUAL(program.k[7], 100);
}

TEST_CASE(chroma_sources_mixed)
{
    // Stored keys on layers 0 and 2, chroma keys on 1 and 3, against the layers one by one
    PlayerLine players[kPlayers];
    PixelSettings pixel;
    Line422 background = flat_line(150, 600, 420, 300);
    for (int p = 0; p < kPlayers; ++p) {
        players[p].on_air = true;
        players[p].line = flat_line(static_cast<uint16_t>(200 + 150 * p), 0, 0, static_cast<uint16_t>(300 + 200 * p));
        for (int pair = 0; pair < kActiveWidth / 2; ++pair) {
            players[p].line.c[2 * pair] = static_cast<uint16_t>((pair * (p + 3)) % 1024);
            players[p].line.c[2 * pair + 1] = static_cast<uint16_t>(1023 - (pair * (p + 5)) % 1024);
        }
        pixel.layer[p].clip = static_cast<uint16_t>(30 * p);
        pixel.layer[p].gain = static_cast<uint16_t>(300 + 100 * p);
        pixel.layer[p].opacity = static_cast<uint16_t>(1024 - 90 * p);
        if (p & 1) {
            pixel.layer[p].key_source = KeySource::chroma;
            pixel.layer[p].key_cb = static_cast<uint16_t>(100 + 200 * p);
            pixel.layer[p].key_cr = static_cast<uint16_t>(900 - 200 * p);
        }
    }
    Line422 program = compose_program(background, false, players, pixel);

    Line444 mix, fill;
    to_444(background, mix);
    for (int p = 0; p < kPlayers; ++p) {
        to_444(players[p].line, fill);
        for (int n = 0; n < kActiveWidth; ++n)
            fill.k[n] = static_cast<uint16_t>(
                (p & 1) ? chroma_distance(players[p].line.c[n & ~1], players[p].line.c[n | 1], pixel.layer[p].key_cb,
                                          pixel.layer[p].key_cr)
                        : players[p].line.k[n]);
        keyer_layer(fill, pixel.layer[p], mix);
    }
    long wrong = 0;
    for (int n = 0; n < kActiveWidth; ++n)
        wrong += program.y[n] != mix.y[n] || program.k[n] != mix.k[n];
    CHECK_EQUAL(wrong, 0L);

    // The clean output carries the stored key for either source
    CHECK_EQUAL(clean_output(players[1]).k[0], 500);
    CHECK_EQUAL(clean_output(players[3]).k[0], 900);
}

TEST_CASE(chroma_keyed_clips)
{
    // Distances of the first and a middle row of each keyed clip from its own backing
    struct Kind {
        ClipType type;
        int key_cb, key_cr;
    };
    for (Kind kind : {Kind{ClipType::keygreen, kGreenBackingCb, kGreenBackingCr},
                      Kind{ClipType::keyskin, kSkinBackingCb, kSkinBackingCr}}) {
        ClipSpec spec{kind.type, 5, 2, 540};
        for (int row : {0, 1, 270}) {
            Line422 line;
            generate_row(spec, 1, row, line.y, line.c, line.k);
            int backing = 0, subject = 0, between = 0, hair = 0;
            for (int pair = 0; pair < kActiveWidth / 2; ++pair) {
                int distance = chroma_distance(line.c[2 * pair], line.c[2 * pair + 1], kind.key_cb, kind.key_cr);
                int matte = line.k[2 * pair];
                backing += matte == 0 && distance < 24;
                subject += matte == 1023 && distance > 200;
                between += matte > 0 && matte < 1023;
                hair += matte > 0 && matte < 1023 && distance > 60;
            }
            CHECK(backing > 100);
            CHECK(between > 20);
            CHECK(hair > 4);
            if (kind.type == ClipType::keygreen)
                CHECK(subject > 100);
        }

        // The same seed gives the same clip
        Line422 first, again;
        generate_row(spec, 3, 10, first.y, first.c, first.k);
        generate_row(spec, 3, 10, again.y, again.c, again.k);
        CHECK(std::equal(first.c, first.c + kActiveWidth, again.c));
        CHECK(std::equal(first.k, first.k + kActiveWidth, again.k));
    }

    // Skin on the skin-tone backing lies within a small distance of the key colour
    ClipSpec spec{ClipType::keyskin, 5, 2, 540};
    Line422 line;
    generate_row(spec, 0, 2, line.y, line.c, line.k);
    int close_skin = 0;
    for (int pair = 0; pair < kActiveWidth / 2; ++pair)
        close_skin += line.k[2 * pair] == 1023
                      && chroma_distance(line.c[2 * pair], line.c[2 * pair + 1], kSkinBackingCb, kSkinBackingCr) < 40;
    CHECK(close_skin > 50);
}

TEST_CASE(chroma_underrun_in_pair)
{
    // Samples stop on the odd pixel of a pair: its distance is formed with black Cr, and
    // both pixels of the pair get key zero
    PlayerLine players[kPlayers];
    players[0].on_air = true;
    players[0].line = flat_line(500, 857, 919, 1023);
    players[0].taken = 1001;
    Line422 samples = taken_samples(players[0]);
    CHECK_EQUAL(samples.c[1000], 857);
    CHECK_EQUAL(samples.c[1001], 512);
    CHECK_EQUAL(samples.y[1001], 64);
    CHECK_EQUAL(samples.k[1001], 0);
    CHECK_EQUAL(clean_output(players[0]).c[1001], 512);

    PixelSettings pixel;
    pixel.layer[0] = chroma_settings(0, 256);
    Line422 background = flat_line(900, 512, 512, 0);
    Line422 program = compose_program(background, false, players, pixel);
    // The half-black pair would have given 690 + (407 >> 1) = 893, a partly opaque pixel
    CHECK_EQUAL(chroma_distance(857, 512, kKeyCb, kKeyCr), 893);
    CHECK_EQUAL(program.y[999], 500);
    CHECK_EQUAL(program.y[1000], 900);
    CHECK_EQUAL(program.k[1000], 0);
    CHECK_EQUAL(program.y[1001], 900);
    CHECK_EQUAL(program.k[1001], 0);

    // Stopping on an even pixel gates the whole pair
    players[0].taken = 1000;
    program = compose_program(background, false, players, pixel);
    CHECK_EQUAL(program.y[999], 500);
    CHECK_EQUAL(program.y[1000], 900);
}
