// Keyer and filter arithmetic
#pragma once

#include <cstdint>

namespace clipstore {

constexpr int kActiveWidth = 1920;
constexpr int kPlayers = 4;
constexpr uint16_t kBlackLuma = 64;
constexpr uint16_t kBlackChroma = 512;

// One line as carried on a link: chroma alternates Cb (even samples) and Cr
struct Line422 {
    uint16_t y[kActiveWidth];
    uint16_t c[kActiveWidth];
    uint16_t k[kActiveWidth];
};

struct Line444 {
    uint16_t y[kActiveWidth];
    uint16_t cb[kActiveWidth];
    uint16_t cr[kActiveWidth];
    uint16_t k[kActiveWidth];
};

// Key colour at reset: BT.709 100% green at 10 bits
constexpr uint16_t kKeyCb = 167;
constexpr uint16_t kKeyCr = 105;

enum class KeySource : uint8_t { stored = 0, chroma = 1 };

struct LayerSettings {
    uint16_t clip = 0;       // C, 10 bits
    uint16_t gain = 256;     // G, 256 is unity
    uint16_t opacity = 1024; // O, 1024 is unity and larger values act as 1024
    KeySource key_source = KeySource::stored;
    uint16_t key_cb = kKeyCb; // Cb0
    uint16_t key_cr = kKeyCr; // Cr0
};

struct PixelSettings {
    LayerSettings layer[kPlayers];
    int clean_source[2] = {0, 1};
};

struct PlayerLine {
    bool on_air = false;
    Line422 line;
    // Samples from this pixel on were not taken, as after an underrun in mid-line
    int taken = kActiveWidth;
};

Line422 black_line(uint16_t key);

// Odd-pixel tap (-1, 9, 9, -1) / 16, rounded and clipped
int interpolation_tap(int before, int left, int right, int after);

// 4:2:2 chroma to co-sited 4:4:4 Cb and Cr, ends repeated
void interpolate_chroma(const uint16_t* chroma, uint16_t* cb, uint16_t* cr);
void to_444(const Line422& line, Line444& out);

// 4:4:4 back to 4:2:2 with (1, 2, 1) / 4 at each co-sited pixel, ends repeated
void program_filter(const uint16_t* cb, const uint16_t* cr, uint16_t* chroma);

// Distance of a Cb, Cr pair from the key colour, 0 to 1534
int chroma_distance(int cb, int cr, int key_cb, int key_cr);

// Key that enters the clip stage for each pixel of a player line as the layer receives it.
// The chroma key of a pixel is the distance of its co-sited pair, zero on both pixels of a
// pair unless both samples are valid.
void layer_key(const Line422& line, const bool* valid, const LayerSettings& settings, uint16_t* key);

// The same for a line that is valid throughout, or keyed out throughout
void layer_key(const Line422& line, bool valid, const LayerSettings& settings, uint16_t* key);

int key_gain(int key, const LayerSettings& settings);
int key_alpha(int gained_key, int opacity);
int mix_sample(int below, int fill, int alpha);
int mix_key(int key_below, int alpha);

// Mix one 4:4:4 fill over the result of the layer below, in place. The fill's key is the
// one that enters the clip stage (layer_key), not the stored key.
void keyer_layer(const Line444& fill, const LayerSettings& settings, Line444& below);

// Program active line: background (black and key zero when the link is lost), four layers,
// program filter
Line422 compose_program(const Line422& background, bool link_lost, const PlayerLine* players,
                        const PixelSettings& settings);

// Samples of one player as the layer and the clean outputs receive them: black with key
// zero where they were not taken
Line422 taken_samples(const PlayerLine& player);

// Clean output of one player; a player that is keyed out gives black with key zero
Line422 clean_output(const PlayerLine& player);

}  // namespace clipstore
