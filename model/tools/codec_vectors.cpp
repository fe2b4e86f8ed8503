// Decode-lane test vectors
#include <cstdio>
#include <fstream>
#include <iostream>
#include <filesystem>
#include <vector>

#include "clipgen.hpp"
#include "codec.hpp"
#include "options.hpp"

using namespace clipstore;

namespace {

void usage()
{
    std::cerr << "usage: codec_vectors --type noise|bars|zoneplate|keyshapes|text|still|keygreen|keyskin\n"
                 "         --lane luma|chroma|key --out DIR [--seed N] [--field N] [--rows N] [--trace]\n";
}

bool parse_lane(const std::string& name, Component& component)
{
    for (Component candidate : {Component::luma, Component::chroma, Component::key})
        if (name == component_name(candidate)) {
            component = candidate;
            return true;
        }
    return false;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        Options options(argc, argv, {"trace"});
        options.check_known({"type", "lane", "out", "seed", "field", "rows", "trace"});
        ClipSpec spec;
        Component component = Component::luma;
        if (!options.has("out") || !parse_clip_type(options.text("type"), spec.type) ||
            !parse_lane(options.text("lane"), component)) {
            usage();
            return 2;
        }
        spec.seed = static_cast<uint64_t>(options.number("seed", 1));
        int field = static_cast<int>(options.number("field", 0));
        int rows = static_cast<int>(options.number("rows", kRowsPerField));
        if (rows < 1 || rows > kRowsPerField || field < 0) {
            std::cerr << "codec_vectors: --rows must be 1 to 540 and --field not negative\n";
            return 2;
        }
        spec.fields = std::max(field + 1, default_fields(spec.type));
        int parity = field & 1;
        std::string folder = options.text("out");
        std::filesystem::create_directories(folder);

        std::ofstream row_file(folder + "/rows.hex");
        std::ofstream buffer_file(folder + "/buffer.hex");
        std::ofstream index_file(folder + "/index.hex");
        std::ofstream sample_file(folder + "/samples.hex");
        std::ofstream fifo_file(folder + "/fifo.hex");
        std::ofstream trace_file;
        if (options.has("trace")) {
            trace_file.open(folder + "/trace.txt");
            trace_file << "row sample value prediction context rice mapped bits\n";
        }
        if (!row_file || !buffer_file || !index_file || !sample_file || !fifo_file) {
            std::cerr << "codec_vectors: cannot write into " << folder << "\n";
            return 1;
        }

        std::vector<uint16_t> planes[3];
        for (auto& plane : planes)
            plane.resize(kSamplesPerRow);
        std::vector<uint16_t> previous(kSamplesPerRow), decoded(kSamplesPerRow);
        int offset = 0;
        int raw_rows = 0;
        long escapes = 0;
        std::printf("codec_vectors: %s %s seed %llu field %d, %d rows into %s\n",
                    clip_type_name(spec.type), component_name(component),
                    static_cast<unsigned long long>(spec.seed), field, rows, folder.c_str());

        for (int row = 0; row < rows; ++row) {
            // Encode the row and decode it back as the lane will
            generate_row(spec, field, row, planes[0].data(), planes[1].data(), planes[2].data());
            const uint16_t* samples = planes[static_cast<int>(component)].data();
            RowStats stats;
            std::vector<Word96> words = encode_row(samples, row ? previous.data() : nullptr,
                                                   component, row, parity, &stats);
            decode_row(words.data(), static_cast<int>(words.size()),
                       row ? previous.data() : nullptr, component, row, parity, decoded.data());
            if (decoded != std::vector<uint16_t>(samples, samples + kSamplesPerRow)) {
                std::cerr << "codec_vectors: row " << row << " does not round-trip\n";
                return 1;
            }
            raw_rows += stats.raw;

            // Trace every sample of coded rows for debugging
            if (trace_file.is_open() && !stats.raw) {
                BitWriter writer;
                std::vector<SampleTrace> trace;
                code_samples(samples, row ? previous.data() : nullptr, component, writer, nullptr,
                             CodecOptions(), &trace);
                for (int n = 0; n < kSamplesPerRow; ++n)
                    trace_file << row << " " << n << " " << samples[n] << " " << trace[n].prediction << " "
                               << trace[n].context << " " << trace[n].rice << " " << trace[n].mapped << " "
                               << trace[n].bits << "\n";
            }
            escapes += stats.raw ? 0 : stats.escapes;

            // Write memory words, prefetch buffer words and the lane entry
            for (size_t i = 0; i < words.size(); ++i) {
                row_file << to_hex(words[i]) << "\n";
                char flags[8];
                unsigned first = i == 0;
                unsigned length = first ? static_cast<unsigned>(words.size()) : 0;
                std::snprintf(flags, sizeof flags, "%03x", (length << 1 | first) & 0xFFF);
                buffer_file << flags << to_hex(words[i]) << "\n";
            }
            char entry[16];
            std::snprintf(entry, sizeof entry, "%02x%06x", static_cast<unsigned>(words.size()),
                          static_cast<unsigned>(offset / 2));
            index_file << entry << "\n";
            offset += static_cast<int>(words.size());

            // Write samples and output FIFO entries
            for (int n = 0; n < kSamplesPerRow; ++n) {
                char text[16];
                std::snprintf(text, sizeof text, "%03x", decoded[n]);
                sample_file << text << "\n";
                unsigned flags = (n == 0 ? 1u : 0u) | (n == 0 && row == 0 ? 2u : 0u);
                std::snprintf(text, sizeof text, "%05x", decoded[n] | flags << 10);
                fifo_file << text << "\n";
            }
            previous = decoded;
        }

        std::ofstream summary(folder + "/summary.txt");
        summary << "type " << clip_type_name(spec.type) << "\nlane " << component_name(component)
                << "\nseed " << spec.seed << "\nfield " << field << "\nparity " << parity
                << "\nrows " << rows << "\nwords " << offset << "\nraw_rows " << raw_rows
                << "\nescapes " << escapes << "\n";
        std::printf("codec_vectors: %d words, %d raw rows, %ld escapes in coded rows\n", offset,
                    raw_rows, escapes);
        return 0;
    } catch (const std::exception& error) {
        std::cerr << "codec_vectors: " << error.what() << "\n";
        return 1;
    }
}
