// Chroma key glue for the top-level testbench
#include <cstdint>
#include <cstdio>
#include <stdexcept>
#include <vector>

#include "cases.hpp"
#include "clipgen.hpp"

using namespace clipstore;

namespace {

struct ChromaClips {
    MemoryImage image;
    std::vector<Run> runs;
    std::vector<uint32_t> bases;
    PixelSettings saved;
};

ChromaClips* chroma = nullptr;

KeySource source_of(int source) { return source ? KeySource::chroma : KeySource::stored; }

}  // namespace

extern "C" {

// Encode the keyed clips and place them in the model's image and in a set of their own
int chroma_setup(int active_lines)
{
    try {
        delete chroma;
        chroma = new ChromaClips;
        const ClipType types[] = {ClipType::keygreen, ClipType::keyskin};
        uint32_t base = 0x500000;
        for (ClipType type : types) {
            ClipSpec spec;
            spec.type = type;
            spec.seed = 5 + chroma->bases.size();
            spec.fields = 2;
            spec.rows = active_lines;
            std::vector<EncodedField> encoded;
            for (int field = 0; field < spec.fields; ++field)
                encoded.push_back(encode_field(generate_field(spec, field)));
            Layout layout = place_clip(encoded, base, Placement::banked, chroma->image);
            place_clip(encoded, base, Placement::banked, harness_image());
            std::printf("chroma: clip %zu (%s) at 0x%06x to 0x%06x\n", chroma->bases.size(), clip_type_name(type),
                        base, layout.end);
            chroma->bases.push_back(base);
            base += 0x8000;
        }
        chroma->runs = chroma->image.runs();
        std::fflush(stdout);
        return 0;
    } catch (const std::exception& error) {
        std::printf("chroma: setup failed: %s\n", error.what());
        return 1;
    }
}

int chroma_clip_base(int clip) { return static_cast<int>(chroma->bases.at(static_cast<size_t>(clip))); }

int chroma_run_count() { return static_cast<int>(chroma->runs.size()); }

void chroma_run(int index, int* address, int* length)
{
    const Run& run = chroma->runs.at(static_cast<size_t>(index));
    *address = static_cast<int>(run.address);
    *length = static_cast<int>(run.words.size());
}

int chroma_run_word(int run, int offset, int channel)
{
    const Run& item = chroma->runs.at(static_cast<size_t>(run));
    return static_cast<int>(item.words.at(static_cast<size_t>(offset)).channel(channel));
}

// Stage a layer's key source and colour for the next commit, beside cases_stage_layer
void chroma_stage(int player, int source, int key_cb, int key_cr)
{
    LayerSettings& layer = cases_staged().layer[player];
    layer.key_source = source_of(source);
    layer.key_cb = static_cast<uint16_t>(key_cb);
    layer.key_cr = static_cast<uint16_t>(key_cr);
}

// Keep the model's keyer set across a rebuild of the stream model, as at a rate change
void chroma_save_settings() { chroma->saved = harness_program().settings; }
void chroma_restore_settings() { harness_program().settings = chroma->saved; }

// Set a layer's key source and colour in the running model at once
void model_key_source(int player, int source, int key_cb, int key_cr)
{
    LayerSettings& layer = harness_program().settings.layer[player];
    layer.key_source = source_of(source);
    layer.key_cb = static_cast<uint16_t>(key_cb);
    layer.key_cr = static_cast<uint16_t>(key_cr);
}
}
