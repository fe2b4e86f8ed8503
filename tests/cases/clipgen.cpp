// Test clip generator
#include "clipgen.hpp"

#include <algorithm>
#include <cmath>

namespace clipstore {

namespace {

constexpr int kWidth = 1920;
constexpr int kRows = 540;
constexpr double kPi = 3.14159265358979323846;

uint64_t mix(uint64_t value)
{
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

uint64_t hash(uint64_t seed, uint64_t a, uint64_t b = 0, uint64_t c = 0, uint64_t d = 0)
{
    uint64_t value = mix(seed ^ 0x5851F42D4C957F2Dull);
    value = mix(value ^ a);
    value = mix(value ^ (b + 0x1000));
    value = mix(value ^ (c + 0x2000));
    return mix(value ^ (d + 0x3000));
}

double unit(uint64_t value) { return static_cast<double>(value >> 11) * (1.0 / 9007199254740992.0); }

uint16_t clamp10(double value)
{
    long rounded = std::lround(value);
    return static_cast<uint16_t>(std::min(1023L, std::max(0L, rounded)));
}

double smooth_step(double value)
{
    value = std::min(1.0, std::max(0.0, value));
    return value * value * (3.0 - 2.0 * value);
}

// Bilinear value noise on a grid of the given pitch, in 0 to 1
double value_noise(uint64_t seed, int layer, double x, double y, double pitch)
{
    double gx = x / pitch;
    double gy = y / pitch;
    long x0 = static_cast<long>(std::floor(gx));
    long y0 = static_cast<long>(std::floor(gy));
    double fx = smooth_step(gx - x0);
    double fy = smooth_step(gy - y0);
    auto corner = [&](long cx, long cy) {
        return unit(hash(seed, 0x7000 + layer, static_cast<uint64_t>(cx),
                         static_cast<uint64_t>(cy)));
    };
    double top = corner(x0, y0) * (1 - fx) + corner(x0 + 1, y0) * fx;
    double bottom = corner(x0, y0 + 1) * (1 - fx) + corner(x0 + 1, y0 + 1) * fx;
    return top * (1 - fy) + bottom * fy;
}

struct Colour {
    double y, cb, cr;
};

// 75% bars in 10-bit video levels
const Colour kBars[8] = {{721, 512, 512}, {674, 176, 543}, {581, 589, 176}, {534, 253, 207},
                         {251, 771, 817}, {204, 435, 848}, {111, 848, 481}, {64, 512, 512}};

struct Pixel {
    double y, cb, cr, key;
};

Pixel noise_pixel(const ClipSpec& spec, int field, int line, int x)
{
    uint64_t value = hash(spec.seed, 1, static_cast<uint64_t>(field), static_cast<uint64_t>(line),
                          static_cast<uint64_t>(x));
    return {static_cast<double>(value & 1023), static_cast<double>((value >> 10) & 1023),
            static_cast<double>((value >> 20) & 1023), static_cast<double>((value >> 30) & 1023)};
}

Pixel bars_pixel(int line, int x)
{
    Pixel pixel{};
    if (line < 720) {
        const Colour& bar = kBars[x / 240];
        pixel = {bar.y, bar.cb, bar.cr, x * 1023.0 / 1919.0};
    } else if (line < 900) {
        pixel = {64 + x * 876.0 / 1919.0, 512, 512, 1023};
    } else {
        pixel = {512, 64 + x * 896.0 / 1919.0, 960 - x * 896.0 / 1919.0,
                 64.0 * ((line - 900) / 20)};
    }
    return pixel;
}

Pixel zoneplate_pixel(int time, int line, int x)
{
    double dx = x - 960.0;
    double dy = line - 540.0;
    double radius2 = dx * dx + dy * dy;
    double phase = kPi * radius2 / 2200.0 + 0.35 * time;
    double disc = std::sqrt(radius2);
    double key = 1023.0 * (1.0 - smooth_step((disc - 420.0) / 48.0));
    return {502 + 438 * std::cos(phase), 512 + 300 * std::sin(0.5 * phase + 0.2 * time),
            512 + 300 * std::cos(0.25 * phase), key};
}

Pixel keyshapes_pixel(const ClipSpec& spec, int time, int line, int x)
{
    Pixel pixel{200 + 300.0 * (x + line) / 3000.0, 480 + 40.0 * x / 1920.0,
                540 - 30.0 * line / 1080.0, 0};
    for (int shape = 0; shape < 5; ++shape) {
        uint64_t value = hash(spec.seed, 2, static_cast<uint64_t>(shape));
        double width = 120 + 260 * unit(value);
        double height = 80 + 200 * unit(mix(value));
        double speed_x = 6 * unit(mix(value + 1)) - 3;
        double speed_y = 4 * unit(mix(value + 2)) - 2;
        double centre_x = std::fmod(1920 * unit(mix(value + 3)) + speed_x * time + 3840, 1920.0);
        double centre_y = std::fmod(1080 * unit(mix(value + 4)) + speed_y * time + 2160, 1080.0);
        double nx = (x - centre_x) / width;
        double ny = (line - centre_y) / height;
        double distance = (std::sqrt(nx * nx + ny * ny) - 1.0) * std::min(width, height);
        double cover = smooth_step(0.5 - distance / 24.0);
        if (cover <= 0)
            continue;
        Colour colour = kBars[shape + 1];
        double shade = 1.0 - 0.3 * (ny + 1) / 2;
        pixel.y += (colour.y * shade + 100 - pixel.y) * cover;
        pixel.cb += (colour.cb - pixel.cb) * cover;
        pixel.cr += (colour.cr - pixel.cr) * cover;
        pixel.key += (1023 - pixel.key) * cover;
    }
    return pixel;
}

Pixel text_pixel(const ClipSpec& spec, int time, int line, int x)
{
    Pixel pixel{64, 512, 512, 0};
    int text_line = line / 72;
    int inside = line % 72;
    if (text_line >= 14)
        return pixel;

    // Place a translucent band behind every text line
    pixel.key = 480;
    pixel.y = 90;
    pixel.cb = 560;
    if (inside < 12 || inside >= 54)
        return pixel;

    // Sample a 5x7 glyph cell with a fractional crawl offset for soft vertical edges
    int glyph_row = (inside - 12) / 6;
    double position = x + 3.25 * time + 37.0 * text_line;
    double cover = 0;
    for (int tap = 0; tap < 4; ++tap) {
        double sub = position + tap * 0.25;
        long cell = static_cast<long>(std::floor(sub / 36.0));
        double within = sub - cell * 36.0;
        int glyph_column = static_cast<int>(within / 6.0);
        if (glyph_column >= 5)
            continue;
        uint64_t glyph = hash(spec.seed, 3, static_cast<uint64_t>(text_line),
                              static_cast<uint64_t>(cell));
        if (unit(mix(glyph)) < 0.15)
            continue;
        if ((glyph >> (glyph_row * 5 + glyph_column)) & 1)
            cover += 0.25;
    }
    pixel.y += (940 - pixel.y) * cover;
    pixel.cb += (512 - pixel.cb) * cover;
    pixel.key += (1023 - pixel.key) * cover;
    return pixel;
}

Pixel still_pixel(const ClipSpec& spec, int line, int x)
{
    double coarse = value_noise(spec.seed, 0, x, line, 256);
    double middle = value_noise(spec.seed, 1, x, line, 48);
    double fine = value_noise(spec.seed, 2, x, line, 9);
    double grain = unit(hash(spec.seed, 4, static_cast<uint64_t>(line), static_cast<uint64_t>(x))) * 5 - 2.5;
    double luma = 120 + 520 * coarse + 180 * middle + 60 * fine + 150.0 * line / 1080 + grain;
    double cb = 430 + 160 * value_noise(spec.seed, 3, x, line, 300);
    double cr = 450 + 180 * value_noise(spec.seed, 4, x, line, 220);
    double edge_x = std::max(0.0, std::abs(x - 960.0) - 700.0);
    double edge_y = std::max(0.0, std::abs(line - 540.0) - 380.0);
    double corner = std::sqrt(edge_x * edge_x + edge_y * edge_y);
    double key = 1023.0 * (1.0 - smooth_step((corner - 40.0) / 30.0));
    return {luma, cb, cr, key};
}

// A subject in front of a flat backing of the given colour. The subject is laid out
// across the width and spans every line, so that a short field taken from the top of the
// frame still crosses its soft edges, hairlines and skin. The stored key is the matte.
Pixel keyed_pixel(const ClipSpec& spec, int time, int line, int x, double backing_cb, double backing_cr)
{
    // Light the backing unevenly and add grain to its chroma
    double shade = value_noise(spec.seed, 5, x + 7.0 * time, line, 400);
    double grain_cb = unit(hash(spec.seed, 6, static_cast<uint64_t>(time), static_cast<uint64_t>(line),
                                static_cast<uint64_t>(x))) * 12 - 6;
    double grain_cr = unit(hash(spec.seed, 7, static_cast<uint64_t>(time), static_cast<uint64_t>(line),
                                static_cast<uint64_t>(x))) * 12 - 6;
    Pixel pixel{600 + 120 * shade, backing_cb + 16 * (shade - 0.5) + grain_cb,
                backing_cr + 12 * (0.5 - shade) + grain_cr, 0};

    // Blend one layer of the subject over what lies below it
    auto lay = [&pixel](double cover, double y, double cb, double cr) {
        cover = std::min(1.0, std::max(0.0, cover));
        pixel.y += (y - pixel.y) * cover;
        pixel.cb += (cb - pixel.cb) * cover;
        pixel.cr += (cr - pixel.cr) * cover;
        pixel.key += (1023 - pixel.key) * cover;
    };

    // Two figures with soft edges, whose width breathes with the line and the field
    for (int figure = 0; figure < 2; ++figure) {
        double centre = 560 + 820 * figure + 6.0 * time;
        double half = 150 + 60 * std::sin(line / 37.0 + figure + 0.3 * time);
        double edge = std::abs(x - centre) - half;
        double softness = figure ? 3.0 : 28.0;
        double cover = smooth_step(0.5 - edge / softness);
        if (cover <= 0)
            continue;

        // A face of skin tones with a shirt below it, and a gradient of skin hues across it
        double across = (x - centre) / half;
        double skin_cb = 440 - 18 * across;
        double skin_cr = 600 + 14 * across;
        bool shirt = (line + 90 * figure) % 240 >= 150;
        if (shirt)
            lay(cover, 380, 700, 450);
        else
            lay(cover, 640 - 40 * across * across, skin_cb, skin_cr);
    }

    // Strands of hair one and two pixels wide, drifting across the backing
    for (int strand = 0; strand < 6; ++strand) {
        double origin = 120 + 300 * strand + 11 * unit(hash(spec.seed, 8, static_cast<uint64_t>(strand)));
        double path = origin + 40 * std::sin(line / (23.0 + 5 * strand) + 0.5 * time) + 0.2 * line;
        double width = strand & 1 ? 2.0 : 1.0;
        double cover = std::max(0.0, std::min(1.0, width / 2 + 0.5 - std::abs(x - path)));
        lay(cover * 0.9, 220, 480, 560);
    }

    // A band of grain over the whole frame at one column range, stored raw in places
    if (x >= 1760 && x < 1840) {
        uint64_t value = hash(spec.seed, 9, static_cast<uint64_t>(time), static_cast<uint64_t>(line),
                              static_cast<uint64_t>(x));
        lay(0.5 + 0.5 * unit(value), static_cast<double>(value & 1023), static_cast<double>((value >> 10) & 1023),
            static_cast<double>((value >> 20) & 1023));
    }
    return pixel;
}

Pixel clip_pixel(const ClipSpec& spec, int field, int line, int x)
{
    int time = spec.type == ClipType::still ? 0 : field;
    switch (spec.type) {
    case ClipType::noise:
        return noise_pixel(spec, field, line, x);
    case ClipType::bars:
        return bars_pixel(line, x);
    case ClipType::zoneplate:
        return zoneplate_pixel(time, line, x);
    case ClipType::keyshapes:
        return keyshapes_pixel(spec, time, line, x);
    case ClipType::text:
        return text_pixel(spec, time, line, x);
    case ClipType::still:
        return still_pixel(spec, line, x);
    case ClipType::keygreen:
        return keyed_pixel(spec, time, line, x, kGreenBackingCb, kGreenBackingCr);
    case ClipType::keyskin:
        return keyed_pixel(spec, time, line, x, kSkinBackingCb, kSkinBackingCr);
    }
    return {};
}

}  // namespace

const char* clip_type_name(ClipType type)
{
    switch (type) {
    case ClipType::noise:
        return "noise";
    case ClipType::bars:
        return "bars";
    case ClipType::zoneplate:
        return "zoneplate";
    case ClipType::keyshapes:
        return "keyshapes";
    case ClipType::text:
        return "text";
    case ClipType::still:
        return "still";
    case ClipType::keygreen:
        return "keygreen";
    case ClipType::keyskin:
        return "keyskin";
    }
    return "?";
}

bool parse_clip_type(const std::string& name, ClipType& type)
{
    for (ClipType candidate : kAllClipTypes)
        if (name == clip_type_name(candidate)) {
            type = candidate;
            return true;
        }
    return false;
}

int default_fields(ClipType type) { return type == ClipType::still ? 2 : 8; }

void generate_row(const ClipSpec& spec, int field, int row, uint16_t* luma, uint16_t* chroma,
                  uint16_t* key)
{
    int line = 2 * row + (field & 1);
    Pixel cosited{};
    for (int x = 0; x < kWidth; ++x) {
        Pixel pixel = clip_pixel(spec, field, line, x);
        if ((x & 1) == 0)
            cosited = pixel;
        luma[x] = clamp10(pixel.y);
        chroma[x] = clamp10((x & 1) ? cosited.cr : cosited.cb);
        key[x] = clamp10(pixel.key);
    }
}

FieldPlanes generate_field(const ClipSpec& spec, int field)
{
    FieldPlanes planes;
    planes.parity = field & 1;
    int rows = std::min(kRows, std::max(1, spec.rows));
    for (auto& plane : planes.plane)
        plane.resize(static_cast<size_t>(rows) * kWidth);
    for (int row = 0; row < rows; ++row) {
        size_t offset = static_cast<size_t>(row) * kWidth;
        generate_row(spec, field, row, &planes.plane[0][offset], &planes.plane[1][offset],
                     &planes.plane[2][offset]);
    }
    return planes;
}

}  // namespace clipstore
