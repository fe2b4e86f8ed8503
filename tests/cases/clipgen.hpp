// Test clip generator
#pragma once

#include <cstdint>
#include <string>

#include "clip.hpp"

namespace clipstore {

// keygreen is a subject on a green backing (BT.709 100% green), keyskin the same subject
// on a backing close to its skin tones
enum class ClipType { noise, bars, zoneplate, keyshapes, text, still, keygreen, keyskin };

constexpr int kClipTypes = 8;
const ClipType kAllClipTypes[kClipTypes] = {ClipType::noise,     ClipType::bars,  ClipType::zoneplate,
                                            ClipType::keyshapes, ClipType::text,  ClipType::still,
                                            ClipType::keygreen,  ClipType::keyskin};

// Backing colours of the keyed clips, which are the key colours that their tests set
constexpr uint16_t kGreenBackingCb = 167, kGreenBackingCr = 105;
constexpr uint16_t kSkinBackingCb = 450, kSkinBackingCr = 590;

const char* clip_type_name(ClipType type);
bool parse_clip_type(const std::string& name, ClipType& type);

struct ClipSpec {
    ClipType type = ClipType::bars;
    uint64_t seed = 1;
    int fields = 8;
    int rows = 540;  // fewer for short simulation fields, taken from the top of the frame
};

// Stills are one frame, every other type defaults to four frames
int default_fields(ClipType type);

// Generate row r of field f (parity f & 1) as luma, chroma (Cb on even samples) and key
void generate_row(const ClipSpec& spec, int field, int row, uint16_t* luma, uint16_t* chroma,
                  uint16_t* key);

FieldPlanes generate_field(const ClipSpec& spec, int field);

}  // namespace clipstore
