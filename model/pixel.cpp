// Keyer and filter arithmetic
#include "pixel.hpp"

#include <algorithm>
#include <iterator>

namespace clipstore {

namespace {

// Floor division by 2^bits, which is what an arithmetic shift gives in hardware
int shift_down(long value, int bits)
{
    long divisor = 1L << bits;
    return static_cast<int>(value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor));
}

int clip10(int value) { return std::min(1023, std::max(0, value)); }

}  // namespace

Line422 black_line(uint16_t key)
{
    Line422 line;
    std::fill(std::begin(line.y), std::end(line.y), kBlackLuma);
    std::fill(std::begin(line.c), std::end(line.c), kBlackChroma);
    std::fill(std::begin(line.k), std::end(line.k), key);
    return line;
}

int interpolation_tap(int before, int left, int right, int after)
{
    return clip10(shift_down(-before + 9 * left + 9 * right - after + 8, 4));
}

void interpolate_chroma(const uint16_t* chroma, uint16_t* cb, uint16_t* cr)
{
    constexpr int kPairs = kActiveWidth / 2;
    for (int component = 0; component < 2; ++component) {
        uint16_t* out = component ? cr : cb;
        auto sample = [&](int i) {
            i = std::min(kPairs - 1, std::max(0, i));
            return static_cast<int>(chroma[2 * i + component]);
        };
        for (int i = 0; i < kPairs; ++i) {
            out[2 * i] = static_cast<uint16_t>(sample(i));
            out[2 * i + 1] = static_cast<uint16_t>(interpolation_tap(sample(i - 1), sample(i), sample(i + 1), sample(i + 2)));
        }
    }
}

void to_444(const Line422& line, Line444& out)
{
    std::copy(std::begin(line.y), std::end(line.y), out.y);
    std::copy(std::begin(line.k), std::end(line.k), out.k);
    interpolate_chroma(line.c, out.cb, out.cr);
}

void program_filter(const uint16_t* cb, const uint16_t* cr, uint16_t* chroma)
{
    for (int pixel = 0; pixel < kActiveWidth; pixel += 2) {
        int before = std::max(0, pixel - 1);
        int after = std::min(kActiveWidth - 1, pixel + 1);
        chroma[pixel] = static_cast<uint16_t>((cb[before] + 2 * cb[pixel] + cb[after] + 2) >> 2);
        chroma[pixel + 1] = static_cast<uint16_t>((cr[before] + 2 * cr[pixel] + cr[after] + 2) >> 2);
    }
}

int chroma_distance(int cb, int cr, int key_cb, int key_cr)
{
    // Take one's complement magnitudes, so that -1 and 0 both give 0
    auto magnitude = [](int difference) { return difference >= 0 ? difference : -difference - 1; };
    int blue = magnitude(cb - key_cb);
    int red = magnitude(cr - key_cr);
    return std::max(blue, red) + (std::min(blue, red) >> 1);
}

void layer_key(const Line422& line, const bool* valid, const LayerSettings& settings, uint16_t* key)
{
    if (settings.key_source == KeySource::stored) {
        for (int pixel = 0; pixel < kActiveWidth; ++pixel)
            key[pixel] = valid[pixel] ? line.k[pixel] : 0;
        return;
    }

    // Give both pixels of a pair the distance of Cb at the even and Cr at the odd sample, and
    // zero to both unless both were taken
    for (int pixel = 0; pixel < kActiveWidth; pixel += 2) {
        int distance = chroma_distance(line.c[pixel], line.c[pixel + 1], settings.key_cb, settings.key_cr);
        bool taken = valid[pixel] && valid[pixel + 1];
        key[pixel] = static_cast<uint16_t>(taken ? distance : 0);
        key[pixel + 1] = key[pixel];
    }
}

void layer_key(const Line422& line, bool valid, const LayerSettings& settings, uint16_t* key)
{
    bool flags[kActiveWidth];
    std::fill(std::begin(flags), std::end(flags), valid);
    layer_key(line, flags, settings, key);
}

int key_gain(int key, const LayerSettings& settings)
{
    long product = static_cast<long>(key - settings.clip) * settings.gain;
    return clip10(shift_down(product, 8));
}

int key_alpha(int gained_key, int opacity)
{
    // Saturate the opacity register at unity, so that alpha never passes 1023
    int limited = std::min(opacity, 1024);
    return (gained_key * limited + 512) >> 10;
}

int mix_sample(int below, int fill, int alpha)
{
    return clip10(below + shift_down(static_cast<long>(fill - below) * alpha + 512, 10));
}

int mix_key(int key_below, int alpha) { return key_below + (((1023 - key_below) * alpha + 512) >> 10); }

void keyer_layer(const Line444& fill, const LayerSettings& settings, Line444& below)
{
    for (int pixel = 0; pixel < kActiveWidth; ++pixel) {
        int alpha = key_alpha(key_gain(fill.k[pixel], settings), settings.opacity);
        below.y[pixel] = static_cast<uint16_t>(mix_sample(below.y[pixel], fill.y[pixel], alpha));
        below.cb[pixel] = static_cast<uint16_t>(mix_sample(below.cb[pixel], fill.cb[pixel], alpha));
        below.cr[pixel] = static_cast<uint16_t>(mix_sample(below.cr[pixel], fill.cr[pixel], alpha));
        below.k[pixel] = static_cast<uint16_t>(mix_key(below.k[pixel], alpha));
    }
}

Line422 compose_program(const Line422& background, bool link_lost, const PlayerLine* players,
                        const PixelSettings& settings)
{
    Line444 mix;
    to_444(link_lost ? black_line(0) : background, mix);

    // Lay players 0 to 3 over the background in turn
    Line444 fill;
    bool valid[kActiveWidth];
    for (int player = 0; player < kPlayers; ++player) {
        Line422 samples = taken_samples(players[player]);
        for (int pixel = 0; pixel < kActiveWidth; ++pixel)
            valid[pixel] = players[player].on_air && pixel < players[player].taken;
        to_444(samples, fill);
        layer_key(samples, valid, settings.layer[player], fill.k);
        keyer_layer(fill, settings.layer[player], mix);
    }

    Line422 program;
    std::copy(std::begin(mix.y), std::end(mix.y), program.y);
    std::copy(std::begin(mix.k), std::end(mix.k), program.k);
    program_filter(mix.cb, mix.cr, program.c);
    return program;
}

Line422 taken_samples(const PlayerLine& player)
{
    Line422 samples = player.on_air ? player.line : black_line(0);
    for (int pixel = std::max(0, player.taken); pixel < kActiveWidth; ++pixel) {
        samples.y[pixel] = kBlackLuma;
        samples.c[pixel] = kBlackChroma;
        samples.k[pixel] = 0;
    }
    return samples;
}

Line422 clean_output(const PlayerLine& player) { return taken_samples(player); }

}  // namespace clipstore
