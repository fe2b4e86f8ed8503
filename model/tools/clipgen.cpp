// Test clip writer
#include <fstream>
#include <iostream>

#include "clipgen.hpp"
#include "options.hpp"

using namespace clipstore;

int main(int argc, char** argv)
{
    try {
        Options options(argc, argv, {});
        options.check_known({"type", "seed", "fields", "first-field", "rows", "out"});
        ClipSpec spec;
        if (!parse_clip_type(options.text("type"), spec.type) || !options.has("out")) {
            std::cerr << "usage: clipgen --type noise|bars|zoneplate|keyshapes|text|still|keygreen|keyskin --out FILE\n"
                         "         [--seed N] [--fields N] [--first-field N] [--rows N]\n";
            return 2;
        }
        spec.seed = static_cast<uint64_t>(options.number("seed", 1));
        spec.fields = static_cast<int>(options.number("fields", default_fields(spec.type)));
        spec.rows = static_cast<int>(options.number("rows", 540));
        int first = static_cast<int>(options.number("first-field", 0));
        std::ofstream stream(options.text("out"), std::ios::binary);
        if (!stream) {
            std::cerr << "clipgen: cannot write " << options.text("out") << "\n";
            return 1;
        }

        // Write each field as it is generated
        for (int field = first; field < first + spec.fields; ++field) {
            std::cout << "clipgen: " << clip_type_name(spec.type) << " field " << field << "\n";
            write_planes(stream, generate_field(spec, field));
        }
        if (!stream) {
            std::cerr << "clipgen: write failed\n";
            return 1;
        }
        return 0;
    } catch (const std::exception& error) {
        std::cerr << "clipgen: " << error.what() << "\n";
        return 1;
    }
}
