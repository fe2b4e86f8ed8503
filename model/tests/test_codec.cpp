// Codec unit tests
#include <vector>

#include "clipgen.hpp"
#include "codec.hpp"
#include "check.hpp"

using namespace clipstore;

namespace {

using Row = std::vector<uint16_t>;

std::vector<int> stream_bits(const Row& samples, const Row* previous, Component component,
                             const CodecOptions& options = CodecOptions())
{
    BitWriter writer;
    code_samples(samples.data(), previous ? previous->data() : nullptr, component, writer,
                 nullptr, options);
    return std::vector<int>(writer.bits().begin(), writer.bits().end());
}

bool starts_with(const std::vector<int>& bits, const std::vector<int>& prefix)
{
    return bits.size() >= prefix.size() && std::equal(prefix.begin(), prefix.end(), bits.begin());
}

Row lag_row()
{
    Row row(kSamplesPerRow);
    for (int n = 0; n < kSamplesPerRow; ++n)
        row[n] = (n & 1) ? 515 : 512;
    return row;
}

// Bits of the first six codes of lag_row() over a flat previous row of 512, worked by hand.
// Sample 3 would use k = 2 with a lag of 3, and sample 4 k = 3 with a lag of 5.
const std::vector<int> kLagBits = {1, 0, 0, 0, 1, 0, 1, 1, 1, 1, 0, 1,
                                   1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 1, 1};

void round_trip_rows(ClipType type)
{
    ClipSpec spec{type, 7, default_fields(type)};
    Row planes[3], previous[3], decoded(kSamplesPerRow);
    for (int lane = 0; lane < 3; ++lane) {
        planes[lane].resize(kSamplesPerRow);
        previous[lane].resize(kSamplesPerRow);
    }
    for (int field = 0; field < 2; ++field) {
        for (int row : {0, 1, 2, 270, 271, 539}) {
            if (row > 0)
                generate_row(spec, field, row - 1, previous[0].data(), previous[1].data(),
                             previous[2].data());
            generate_row(spec, field, row, planes[0].data(), planes[1].data(), planes[2].data());
            for (int lane = 0; lane < 3; ++lane) {
                Component component = static_cast<Component>(lane);
                const uint16_t* above = row ? previous[lane].data() : nullptr;
                RowStats stats;
                auto words = encode_row(planes[lane].data(), above, component, row, field & 1, &stats);
                CHECK(words.size() % 2 == 0);
                CHECK(static_cast<int>(words.size()) <= kMaxRowWords);
                CHECK_EQUAL(stats.raw, stats.coded_length >= kMaxRowWords);
                decode_row(words.data(), static_cast<int>(words.size()), above, component, row,
                           field & 1, decoded.data());
                CHECK(decoded == planes[lane]);
            }
        }
    }
}

}  // namespace

TEST_CASE(codec_state_lag_directed)
{
    Row previous(kSamplesPerRow, 512);
    Row samples = lag_row();
    CHECK(starts_with(stream_bits(samples, &previous, Component::luma), kLagBits));

    // Show that the expectation rejects a lag of 3 or 5
    CodecOptions lag3, lag5;
    lag3.state_lag = 3;
    lag5.state_lag = 5;
    CHECK(!starts_with(stream_bits(samples, &previous, Component::luma, lag3), kLagBits));
    CHECK(!starts_with(stream_bits(samples, &previous, Component::luma, lag5), kLagBits));
}

TEST_CASE(codec_context_lag_directed)
{
    Row samples(kSamplesPerRow, 0);
    samples[0] = 100;
    BitWriter writer;
    std::vector<SampleTrace> trace;
    code_samples(samples.data(), nullptr, Component::luma, writer, nullptr, CodecOptions(), &trace);
    const int expected[8] = {0, 0, 0, 0, 3, 0, 0, 0};
    for (int n = 0; n < 8; ++n)
        CHECK_EQUAL(trace[n].context, expected[n]);

    // Gradient g1 from the previous row selects the upper context bits
    Row previous(kSamplesPerRow, 0);
    previous[11] = 40;
    trace.clear();
    Row flat(kSamplesPerRow, 0);
    code_samples(flat.data(), previous.data(), Component::luma, writer, nullptr, CodecOptions(), &trace);
    CHECK_EQUAL(trace[10].context, 4 * 2);
    CHECK_EQUAL(trace[11].context, 4 * 3);
    CHECK_EQUAL(trace[12].context, 4 * 2);
    CHECK_EQUAL(trace[13].context, 0);
}

TEST_CASE(codec_prediction_directed)
{
    // Check the median edge detector on its three branches, chroma step 2
    Row previous(kSamplesPerRow, 0), samples(kSamplesPerRow, 0);
    previous[1] = 77;
    previous[2] = 300;
    previous[4] = 200;
    samples[2] = 100;
    previous[8] = 400;
    previous[10] = 500;
    samples[8] = 450;
    BitWriter writer;
    std::vector<SampleTrace> trace;
    code_samples(samples.data(), previous.data(), Component::chroma, writer, nullptr,
                 CodecOptions(), &trace);
    CHECK_EQUAL(trace[0].prediction, 0);
    CHECK_EQUAL(trace[1].prediction, 77);
    CHECK_EQUAL(trace[2].prediction, 300);
    CHECK_EQUAL(trace[4].prediction, 100);
    CHECK_EQUAL(trace[10].prediction, 500);
    CHECK_EQUAL(trace[6].prediction, 0);
    samples.assign(kSamplesPerRow, 0);
    previous.assign(kSamplesPerRow, 0);
    samples[20] = 300;
    previous[20] = 250;
    previous[22] = 100;
    trace.clear();
    code_samples(samples.data(), previous.data(), Component::chroma, writer, nullptr,
                 CodecOptions(), &trace);
    CHECK_EQUAL(trace[22].prediction, 150);
}

TEST_CASE(codec_escape_directed)
{
    // Code a first row whose sample 0 maps to 600, 88, 96 and 47 with k = 3
    Row samples(kSamplesPerRow, 0);
    samples[0] = 300;
    std::vector<int> escape(12, 0);
    for (int bit : {0, 0, 0, 1, 1, 0, 1, 0, 0, 1})
        escape.push_back(bit);
    CHECK(starts_with(stream_bits(samples, nullptr, Component::key), escape));

    samples[0] = 44;
    std::vector<int> longest(11, 0);
    for (int bit : {1, 0, 0, 0})
        longest.push_back(bit);
    CHECK(starts_with(stream_bits(samples, nullptr, Component::key), longest));

    samples[0] = 48;
    std::vector<int> first_escape(12, 0);
    for (int bit : {0, 0, 0, 0, 0, 1, 1, 0, 0, 0})
        first_escape.push_back(bit);
    CHECK(starts_with(stream_bits(samples, nullptr, Component::key), first_escape));

    samples[0] = 1000;
    CHECK(starts_with(stream_bits(samples, nullptr, Component::key), {0, 0, 0, 0, 0, 1, 1, 1, 1}));

    CodecOptions short_escape;
    short_escape.escape_prefix = 11;
    samples[0] = 44;
    CHECK(!starts_with(stream_bits(samples, nullptr, Component::key, short_escape), longest));

    // Round-trip a row with an escape on every sample
    Row decoded(kSamplesPerRow);
    for (int n = 0; n < kSamplesPerRow; ++n)
        samples[n] = (n & 1) ? 1000 : 300;
    RowStats stats;
    auto words = encode_row(samples.data(), nullptr, Component::luma, 0, 0, &stats);
    decode_row(words.data(), static_cast<int>(words.size()), nullptr, Component::luma, 0, 0,
               decoded.data());
    CHECK(decoded == samples);
    CHECK(stats.escapes > 0);
}

TEST_CASE(codec_accumulator_bound)
{
    // Feed context 3 nothing but mapped residuals of 1,023, which takes A to 32,735
    Row samples(kSamplesPerRow);
    for (int n = 0; n < kSamplesPerRow; ++n)
        samples[n] = (n & 1) ? 512 : 0;
    BitWriter writer;
    std::vector<SampleTrace> trace;
    code_samples(samples.data(), nullptr, Component::luma, writer, nullptr, CodecOptions(), &trace);
    CHECK_EQUAL(trace[1001].context, 3);
    CHECK_EQUAL(trace[1001].mapped, 1023);
    CHECK_EQUAL(trace[1001].rice, 9);
}

TEST_CASE(codec_header_directed)
{
    Word96 header = make_header(RowHeader{539, 1, Component::chroma, false, 100});
    CHECK_EQUAL(header.a, 0xB7640E1Bu);
    CHECK_EQUAL(header.b, 0u);
    CHECK_EQUAL(header.c, 0u);
    RowHeader parsed;
    CHECK(parse_header(header, parsed, nullptr));
    CHECK_EQUAL(parsed.row, 539);
    CHECK_EQUAL(parsed.length, 100);
    header.a ^= 1u << 24;
    CHECK(!parse_header(header, parsed, nullptr));
}

TEST_CASE(codec_raw_row_directed)
{
    Row samples(kSamplesPerRow);
    for (int n = 0; n < kSamplesPerRow; ++n)
        samples[n] = static_cast<uint16_t>((n * 389 + 17) & 1023);
    RowStats stats;
    auto words = encode_row(samples.data(), nullptr, Component::key, 12, 1, &stats);
    CHECK(stats.raw);
    CHECK_EQUAL(static_cast<int>(words.size()), kMaxRowWords);
    CHECK_EQUAL(words[0].a, 0xB7CA000Cu | (1u << 10) | (2u << 11) | (1u << 13));

    // Check bit placement across channel and word boundaries
    CHECK_EQUAL(words[1].a & 0x3FF, samples[0]);
    CHECK_EQUAL((words[1].a >> 30) | ((words[1].b & 0xFF) << 2), samples[3]);
    CHECK_EQUAL((words[1].c >> 26) | ((words[2].a & 0xF) << 6), samples[9]);
    CHECK_EQUAL(words[200].c >> 22, samples[1919]);
    CHECK(words[201] == Word96());

    Row decoded(kSamplesPerRow);
    decode_row(words.data(), kMaxRowWords, nullptr, Component::key, 12, 1, decoded.data());
    CHECK(decoded == samples);
}

TEST_CASE(codec_first_row_zero_previous)
{
    ClipSpec spec{ClipType::still, 3, 2};
    Row planes[3];
    for (auto& plane : planes)
        plane.resize(kSamplesPerRow);
    generate_row(spec, 0, 0, planes[0].data(), planes[1].data(), planes[2].data());
    Row zeros(kSamplesPerRow, 0);
    auto first = encode_row(planes[0].data(), nullptr, Component::luma, 0, 0);
    auto explicit_zero = encode_row(planes[0].data(), zeros.data(), Component::luma, 0, 0);
    CHECK(first == explicit_zero);

    // Decoding against a nonzero previous row must not give the samples back
    Row decoded(kSamplesPerRow), wrong(kSamplesPerRow, 300);
    decode_row(first.data(), static_cast<int>(first.size()), wrong.data(), Component::luma, 0, 0,
               decoded.data());
    CHECK(decoded != planes[0]);
}

// Spread of samples around 512, used to land coded lengths on the raw limit
Row spread_row(int span, unsigned seed)
{
    Row row(kSamplesPerRow);
    for (int n = 0; n < kSamplesPerRow; ++n) {
        unsigned value = static_cast<unsigned>(n) * 2654435761u + seed * 40503u;
        value ^= value >> 15;
        value *= 2246822519u;
        value ^= value >> 13;
        row[n] = static_cast<uint16_t>((512 + static_cast<int>(value % static_cast<unsigned>(span)) - span / 2) & 1023);
    }
    return row;
}

TEST_CASE(codec_raw_limit)
{
    // Keep a row of 200 coded words coded, and store one of 202 raw
    RowStats stats;
    Row below = spread_row(366, 7);
    auto words = encode_row(below.data(), nullptr, Component::key, 0, 0, &stats);
    CHECK_EQUAL(stats.coded_length, 200);
    CHECK(!stats.raw);
    CHECK_EQUAL(static_cast<int>(words.size()), 200);

    Row at_limit = spread_row(376, 10);
    words = encode_row(at_limit.data(), nullptr, Component::key, 0, 0, &stats);
    CHECK_EQUAL(stats.coded_length, 202);
    CHECK(stats.raw);
    CHECK_EQUAL(words[0].a & (1u << 13), 1u << 13);
    Row decoded(kSamplesPerRow);
    decode_row(words.data(), kMaxRowWords, nullptr, Component::key, 0, 0, decoded.data());
    CHECK(decoded == at_limit);
}

TEST_CASE(codec_raw_choice)
{
    // Walk zone plate rows, which code on either side of the 202-word limit
    ClipSpec spec{ClipType::zoneplate, 1, 8};
    Row planes[3], previous[3], decoded(kSamplesPerRow);
    for (int lane = 0; lane < 3; ++lane) {
        planes[lane].resize(kSamplesPerRow);
        previous[lane].resize(kSamplesPerRow);
    }
    int raw = 0, coded = 0;
    generate_row(spec, 0, 199, previous[0].data(), previous[1].data(), previous[2].data());
    for (int row = 200; row < 240; ++row) {
        generate_row(spec, 0, row, planes[0].data(), planes[1].data(), planes[2].data());
        RowStats stats;
        auto words = encode_row(planes[0].data(), previous[0].data(), Component::luma, row, 0, &stats);
        CHECK_EQUAL(stats.raw, stats.coded_length >= kMaxRowWords);
        CHECK_EQUAL(static_cast<int>(words.size()), stats.raw ? kMaxRowWords : stats.coded_length);
        decode_row(words.data(), static_cast<int>(words.size()), previous[0].data(),
                   Component::luma, row, 0, decoded.data());
        CHECK(decoded == planes[0]);
        raw += stats.raw;
        coded += !stats.raw;
        previous[0] = planes[0];
    }
    CHECK(raw > 0);
    CHECK(coded > 0);
}

TEST_CASE(codec_rejects_bad_rows)
{
    ClipSpec spec{ClipType::keyshapes, 5, 8};
    Row planes[3], decoded(kSamplesPerRow);
    for (auto& plane : planes)
        plane.resize(kSamplesPerRow);
    generate_row(spec, 1, 300, planes[0].data(), planes[1].data(), planes[2].data());
    auto words = encode_row(planes[1].data(), nullptr, Component::chroma, 300, 1);
    int length = static_cast<int>(words.size());
    decode_row(words.data(), length, nullptr, Component::chroma, 300, 1, decoded.data());
    CHECK(decoded == planes[1]);

    // Reject a header that disagrees with the index or the lane
    CHECK_THROWS(decode_row(words.data(), length - 2, nullptr, Component::chroma, 300, 1, decoded.data()));
    CHECK_THROWS(decode_row(words.data(), length, nullptr, Component::chroma, 301, 1, decoded.data()));
    CHECK_THROWS(decode_row(words.data(), length, nullptr, Component::chroma, 300, 0, decoded.data()));
    CHECK_THROWS(decode_row(words.data(), length, nullptr, Component::key, 300, 1, decoded.data()));
    auto bad = words;
    bad[0].a ^= 0x80000000u;
    CHECK_THROWS(decode_row(bad.data(), length, nullptr, Component::chroma, 300, 1, decoded.data()));

    // A flipped data bit must change the samples or break the stream
    for (int bit : {0, 37, 95, 200}) {
        bad = words;
        bad[1 + bit / kWordBits].set_bit(bit % kWordBits, !bad[1 + bit / kWordBits].bit(bit % kWordBits));
        bool caught = false;
        try {
            decode_row(bad.data(), length, nullptr, Component::chroma, 300, 1, decoded.data());
            caught = decoded != planes[1];
        } catch (const CodecError&) {
            caught = true;
        }
        CHECK(caught);
    }

    // A nonzero bit after the last code is an error
    bad = words;
    bad[length - 1].c |= 0x80000000u;
    CHECK_THROWS(decode_row(bad.data(), length, nullptr, Component::chroma, 300, 1, decoded.data()));
}

TEST_CASE(codec_random_rows)
{
    // Mix smooth runs, steps, spikes and the 0 and 1023 extremes over random previous rows
    uint64_t state = 12345;
    auto next = [&state]() {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        return static_cast<uint32_t>(state >> 33);
    };
    bool contexts[kContexts] = {}, rices[10] = {};
    int raw = 0, escapes = 0;
    Row previous(kSamplesPerRow), samples(kSamplesPerRow), decoded(kSamplesPerRow);
    for (int trial = 0; trial < 300; ++trial) {
        Component component = static_cast<Component>(trial % 3);
        int level = static_cast<int>(next() % 1024);
        int spread = 1 << (next() % 11);
        for (int n = 0; n < kSamplesPerRow; ++n) {
            if (next() % 64 == 0)
                level = static_cast<int>(next() % 1024);
            int value = level + static_cast<int>(next() % static_cast<uint32_t>(spread)) - spread / 2;
            if (next() % 500 == 0)
                value = (next() & 1) ? 0 : 1023;
            samples[n] = static_cast<uint16_t>(value & 1023);
        }
        bool first = trial % 7 == 0;
        BitWriter writer;
        std::vector<SampleTrace> trace;
        RowStats stats;
        code_samples(samples.data(), first ? nullptr : previous.data(), component, writer, &stats,
                     CodecOptions(), &trace);
        for (const SampleTrace& sample : trace) {
            contexts[sample.context] = true;
            rices[sample.rice] = true;
        }
        auto words = encode_row(samples.data(), first ? nullptr : previous.data(), component, trial % 540,
                                trial & 1, &stats);
        raw += stats.raw;
        escapes += stats.raw ? 0 : stats.escapes;
        decode_row(words.data(), static_cast<int>(words.size()), first ? nullptr : previous.data(), component,
                   trial % 540, trial & 1, decoded.data());
        CHECK(decoded == samples);
        previous = samples;
    }

    // Show that every context and Rice parameter, escapes and raw rows were reached
    for (bool seen : contexts)
        CHECK(seen);
    for (bool seen : rices)
        CHECK(seen);
    CHECK(raw > 0);
    CHECK(escapes > 0);
}

TEST_CASE(codec_round_trip_noise) { round_trip_rows(ClipType::noise); }
TEST_CASE(codec_round_trip_bars) { round_trip_rows(ClipType::bars); }
TEST_CASE(codec_round_trip_zoneplate) { round_trip_rows(ClipType::zoneplate); }
TEST_CASE(codec_round_trip_keyshapes) { round_trip_rows(ClipType::keyshapes); }
TEST_CASE(codec_round_trip_text) { round_trip_rows(ClipType::text); }
TEST_CASE(codec_round_trip_still) { round_trip_rows(ClipType::still); }
TEST_CASE(codec_round_trip_keygreen) { round_trip_rows(ClipType::keygreen); }
TEST_CASE(codec_round_trip_keyskin) { round_trip_rows(ClipType::keyskin); }
