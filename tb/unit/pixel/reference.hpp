// Model adaptor for the pixel tests
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <vector>

#include "pixel.hpp"

namespace pixel_reference {

constexpr int kWidth = clipstore::kActiveWidth;
constexpr int kBlackY = clipstore::kBlackLuma;
constexpr int kBlackC = clipstore::kBlackChroma;

using Line = std::vector<int>;

struct Video444 {
    Line y, cb, cr, key;
};

struct Video422 {
    Line y, c, key;
};

// Layer settings as the registers hold them, enable included
struct LayerSettings {
    bool enable = false;
    int clip = 0;
    int gain = 256;
    int opacity = 1024;
    int key_source = 0;
    int key_cb = clipstore::kKeyCb;
    int key_cr = clipstore::kKeyCr;
};

inline clipstore::Line422 to_model(const Video422 &in) {
    clipstore::Line422 out;
    for (int n = 0; n < kWidth; n++) {
        out.y[n] = static_cast<uint16_t>(in.y[n]);
        out.c[n] = static_cast<uint16_t>(in.c[n]);
        out.k[n] = static_cast<uint16_t>(in.key[n]);
    }
    return out;
}

inline clipstore::Line444 to_model(const Video444 &in) {
    clipstore::Line444 out;
    for (int n = 0; n < kWidth; n++) {
        out.y[n] = static_cast<uint16_t>(in.y[n]);
        out.cb[n] = static_cast<uint16_t>(in.cb[n]);
        out.cr[n] = static_cast<uint16_t>(in.cr[n]);
        out.k[n] = static_cast<uint16_t>(in.key[n]);
    }
    return out;
}

inline Video422 from_model(const clipstore::Line422 &in) {
    return Video422{Line(in.y, in.y + kWidth), Line(in.c, in.c + kWidth), Line(in.k, in.k + kWidth)};
}

inline Video444 from_model(const clipstore::Line444 &in) {
    return Video444{Line(in.y, in.y + kWidth), Line(in.cb, in.cb + kWidth), Line(in.cr, in.cr + kWidth),
                    Line(in.k, in.k + kWidth)};
}

inline clipstore::LayerSettings to_model(const LayerSettings &s) {
    clipstore::LayerSettings out;
    out.clip = static_cast<uint16_t>(s.clip);
    out.gain = static_cast<uint16_t>(s.gain);
    out.opacity = static_cast<uint16_t>(s.opacity);
    out.key_source = s.key_source ? clipstore::KeySource::chroma : clipstore::KeySource::stored;
    out.key_cb = static_cast<uint16_t>(s.key_cb);
    out.key_cr = static_cast<uint16_t>(s.key_cr);
    return out;
}

inline Video444 interpolate(const Video422 &in) {
    clipstore::Line444 out;
    clipstore::to_444(to_model(in), out);
    return from_model(out);
}

inline Video422 decimate(const Video444 &in) {
    clipstore::Line444 wide = to_model(in);
    clipstore::Line422 out;
    std::copy(wide.y, wide.y + kWidth, out.y);
    std::copy(wide.k, wide.k + kWidth, out.k);
    clipstore::program_filter(wide.cb, wide.cr, out.c);
    return from_model(out);
}

inline Video422 black_line() { return from_model(clipstore::black_line(0)); }

inline int mix_key(int below, int alpha) { return clipstore::mix_key(below, alpha); }

// One layer over the video below; a layer that is off shows the model an off-air player.
// Samples from pixel `taken` on were not taken, and the player gives black there.
inline Video444 key_layer(const Video444 &below, const Video422 &player, const LayerSettings &s,
                          int taken = kWidth) {
    clipstore::PlayerLine line;
    line.on_air = s.enable;
    line.line = to_model(player);
    line.taken = taken;
    clipstore::Line422 samples = clipstore::taken_samples(line);
    bool valid[kWidth];
    for (int n = 0; n < kWidth; n++) valid[n] = s.enable && n < taken;
    clipstore::Line444 fill, mixed = to_model(below);
    clipstore::to_444(samples, fill);
    clipstore::layer_key(samples, valid, to_model(s), fill.k);
    clipstore::keyer_layer(fill, to_model(s), mixed);
    return from_model(mixed);
}

// Background, four layers and the program filter
inline Video422 program_line(const Video422 &background, bool background_enable,
                             const std::array<Video422, 4> &players,
                             const std::array<LayerSettings, 4> &settings,
                             const std::array<int, 4> &taken = {kWidth, kWidth, kWidth, kWidth}) {
    clipstore::PlayerLine model_players[4];
    clipstore::PixelSettings model_settings;
    for (int p = 0; p < 4; p++) {
        model_players[p].on_air = settings[p].enable;
        model_players[p].line = to_model(players[p]);
        model_players[p].taken = taken[p];
        model_settings.layer[p] = to_model(settings[p]);
    }
    return from_model(clipstore::compose_program(to_model(background), !background_enable, model_players,
                                                 model_settings));
}

}  // namespace pixel_reference
