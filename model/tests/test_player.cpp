// Player sequencing unit tests
#include <vector>

#include "check.hpp"
#include "clipgen.hpp"
#include "link.hpp"
#include "player.hpp"
#include "program.hpp"

using namespace clipstore;

namespace {

std::vector<int> run_fields(FieldSequencer& sequencer, int first_parity, int count)
{
    std::vector<int> shown;
    for (int i = 0; i < count; ++i)
        shown.push_back(sequencer.boundary((first_parity + i) & 1));
    return shown;
}

}  // namespace

TEST_CASE(player_cue_waits_for_parity)
{
    FieldSequencer sequencer;
    sequencer.command(PlayerCommand::cue, {0, 1, 0, 1});
    sequencer.command(PlayerCommand::loop);
    CHECK(run_fields(sequencer, 1, 7) == std::vector<int>({-1, 0, 1, 2, 3, 0, 1}));

    // A clip that starts on the second field of a frame
    FieldSequencer late;
    late.command(PlayerCommand::cue, {1, 0, 1, 0});
    late.command(PlayerCommand::loop);
    CHECK(run_fields(late, 1, 3) == std::vector<int>({0, 1, 2}));
}

TEST_CASE(player_odd_loop_repeats)
{
    // Five fields end on parity 0, so field 3 is shown again before field 0
    FieldSequencer sequencer;
    sequencer.command(PlayerCommand::cue, {0, 1, 0, 1, 0});
    sequencer.command(PlayerCommand::loop);
    CHECK(run_fields(sequencer, 0, 10) == std::vector<int>({0, 1, 2, 3, 4, 3, 0, 1, 2, 3}));

    FieldSequencer single;
    single.command(PlayerCommand::cue, {1});
    single.command(PlayerCommand::loop);
    CHECK(run_fields(single, 0, 5) == std::vector<int>({-1, 0, -1, 0, -1}));
}

TEST_CASE(player_still_and_stop)
{
    FieldSequencer sequencer;
    sequencer.command(PlayerCommand::still, {0, 1, 0, 1}, 1);
    CHECK(run_fields(sequencer, 1, 3) == std::vector<int>({3, 2, 3}));
    CHECK_THROWS(sequencer.command(PlayerCommand::still, {0, 1, 0, 1}, 2));

    // Keep showing until the boundary after the stop
    FieldSequencer playing;
    playing.command(PlayerCommand::cue, {0, 1, 0, 1});
    playing.command(PlayerCommand::loop);
    run_fields(playing, 0, 2);
    playing.command(PlayerCommand::stop);
    CHECK_EQUAL(playing.shown(), 1);
    CHECK(run_fields(playing, 0, 2) == std::vector<int>({-1, -1}));
}

TEST_CASE(player_play_ends_and_continues)
{
    // A cue alone plays once and keys out after the last field
    FieldSequencer sequencer;
    sequencer.command(PlayerCommand::cue, {0, 1, 0, 1});
    CHECK(run_fields(sequencer, 1, 7) == std::vector<int>({-1, 0, 1, 2, 3, -1, -1}));
    CHECK_EQUAL(sequencer.state(), 0x00030000u);

    // A play after the end stays keyed out, and a loop goes on with field 0 on its parity
    sequencer.command(PlayerCommand::play);
    CHECK(run_fields(sequencer, 0, 1) == std::vector<int>({-1}));
    sequencer.command(PlayerCommand::loop);
    CHECK_EQUAL(sequencer.boundary(1), -1);
    CHECK_EQUAL(sequencer.state(), 0x00030002u);
    CHECK(run_fields(sequencer, 0, 3) == std::vector<int>({0, 1, 2}));

    // A two-field clip: field 0 and field N-2 have the same parity, so neither is forced
    FieldSequencer pair;
    pair.command(PlayerCommand::cue, {0, 1});
    CHECK(run_fields(pair, 0, 3) == std::vector<int>({0, 1, -1}));
    pair.command(PlayerCommand::loop);
    CHECK(run_fields(pair, 1, 4) == std::vector<int>({-1, 0, 1, 0}));

    // A three-field clip looped on the boundary after its end, and one field later
    FieldSequencer odd;
    odd.command(PlayerCommand::cue, {0, 1, 0});
    CHECK(run_fields(odd, 0, 4) == std::vector<int>({0, 1, 2, -1}));
    odd.command(PlayerCommand::loop);
    CHECK(run_fields(odd, 0, 5) == std::vector<int>({0, 1, 2, 1, 0}));
    FieldSequencer later;
    later.command(PlayerCommand::cue, {0, 1, 0});
    CHECK(run_fields(later, 0, 5) == std::vector<int>({0, 1, 2, -1, -1}));
    later.command(PlayerCommand::loop);
    CHECK(run_fields(later, 1, 4) == std::vector<int>({-1, 0, 1, 2}));
}

TEST_CASE(player_after_still_and_stop)
{
    const std::vector<int> eight = {0, 1, 0, 1, 0, 1, 0, 1};

    // Still on frame 1, then play from field 3 and from field 2
    for (int last : {3, 2}) {
        FieldSequencer sequencer;
        sequencer.command(PlayerCommand::still, eight, 1);
        int parity = last & 1;
        CHECK_EQUAL(sequencer.boundary(parity), last);
        CHECK_EQUAL(sequencer.state(), static_cast<uint32_t>(last) << 16 | 3u);
        sequencer.command(PlayerCommand::play);
        std::vector<int> expected;
        for (int field = last + 1; field < 8; ++field)
            expected.push_back(field);
        expected.push_back(-1);
        CHECK(run_fields(sequencer, parity ^ 1, 8 - last) == expected);
        CHECK_EQUAL(sequencer.state(), 0x00070000u);
    }

    // A loop after the still wraps under the loop rule
    FieldSequencer looped;
    looped.command(PlayerCommand::still, eight, 1);
    looped.boundary(1);
    looped.command(PlayerCommand::loop);
    CHECK(run_fields(looped, 0, 6) == std::vector<int>({4, 5, 6, 7, 0, 1}));

    // A stop, then a play two fields later: field 4 waits one field for its parity
    FieldSequencer stopped;
    stopped.command(PlayerCommand::cue, eight);
    stopped.command(PlayerCommand::loop);
    CHECK(run_fields(stopped, 0, 4) == std::vector<int>({0, 1, 2, 3}));
    stopped.command(PlayerCommand::stop);
    CHECK_EQUAL(stopped.boundary(0), -1);
    CHECK_EQUAL(stopped.state(), 0x00030000u);
    stopped.command(PlayerCommand::play);
    CHECK(run_fields(stopped, 1, 6) == std::vector<int>({-1, 4, 5, 6, 7, -1}));

    // A stop after the still, then a loop on the matching parity
    FieldSequencer still_stop;
    still_stop.command(PlayerCommand::still, eight, 1);
    still_stop.boundary(1);
    still_stop.command(PlayerCommand::stop);
    CHECK_EQUAL(still_stop.boundary(0), -1);
    still_stop.command(PlayerCommand::loop);
    CHECK(run_fields(still_stop, 1, 3) == std::vector<int>({-1, 4, 5}));
}

TEST_CASE(player_after_stop_before_field_0)
{
    const std::vector<int> eight = {0, 1, 0, 1, 0, 1, 0, 1};

    // Cue on the other parity, stop while field 0 waits, then play or loop on either parity
    for (PlayerCommand command : {PlayerCommand::play, PlayerCommand::loop}) {
        uint32_t mode = command == PlayerCommand::play ? 1u : 2u;
        int after_end = command == PlayerCommand::play ? -1 : 0;
        for (int parity : {1, 0}) {
            FieldSequencer sequencer;
            sequencer.command(PlayerCommand::cue, eight);
            CHECK_EQUAL(sequencer.boundary(1), -1);
            CHECK_EQUAL(sequencer.state(), 4u);
            sequencer.command(PlayerCommand::stop);
            CHECK_EQUAL(sequencer.boundary(0), -1);
            CHECK_EQUAL(sequencer.state(), 0u);
            if (parity == 0)
                CHECK_EQUAL(sequencer.boundary(1), -1);

            sequencer.command(command);
            std::vector<int> expected;
            if (parity == 1) {
                CHECK_EQUAL(sequencer.boundary(1), -1);
                CHECK_EQUAL(sequencer.state(), mode);
            }
            for (int field = 0; field < 8; ++field)
                expected.push_back(field);
            expected.push_back(after_end);
            CHECK(run_fields(sequencer, 0, 9) == expected);
        }
    }

    // A clip that starts on parity 1 waits on parity 0
    FieldSequencer late;
    late.command(PlayerCommand::cue, {1, 0, 1, 0});
    CHECK_EQUAL(late.boundary(0), -1);
    late.command(PlayerCommand::stop);
    CHECK_EQUAL(late.boundary(1), -1);
    late.command(PlayerCommand::loop);
    CHECK(run_fields(late, 0, 6) == std::vector<int>({-1, 0, 1, 2, 3, 0}));
}

TEST_CASE(player_clips_through_stream_model)
{
    // Place a three-field clip and a still of four-row fields in one image
    const int active = 4;
    MemoryImage image;
    ClipSpec moving{ClipType::keyshapes, 3, 3, active};
    ClipSpec still{ClipType::still, 4, 2, active};
    std::vector<EncodedField> fields;
    for (int field = 0; field < moving.fields; ++field)
        fields.push_back(encode_field(generate_field(moving, field)));
    Layout layout = place_clip(fields, 0, Placement::banked, image);
    uint32_t still_base = (layout.end + 1) & ~1u;
    fields.clear();
    for (int field = 0; field < still.fields; ++field)
        fields.push_back(encode_field(generate_field(still, field)));
    place_clip(fields, still_base, Placement::banked, image);
    CHECK_THROWS(place_clip(fields, still_base, Placement::banked, image));

    ClipPlayers players(image, active);
    players.command(0, PlayerCommand::cue, 0);
    players.command(0, PlayerCommand::loop);
    players.command(1, PlayerCommand::still, still_base, 0);
    std::vector<int> shown[2];
    ProgramModel model(Rate::fields5994,
                       [&players](int player, int line, Line422& samples) { return players.line(player, line, samples); },
                       active);
    model.line_hook = [&](int line) {
        players.raster_line(line);
        if (line == 1 || line == active + 24)
            for (int player = 0; player < 2; ++player)
                shown[player].push_back(players.shown(player));
    };

    // Run two frames from line 1 and keep the program words
    LinkFramer framer(Rate::fields5994, active);
    std::vector<uint32_t> input, program;
    int line = 1;
    for (int i = 0; i < 2 * frame_lines(active); ++i) {
        Line422 background = black_line(0);
        framer.frame_line(line, &background, input);
        line = next_line(line, active);
    }
    for (uint32_t word : input) {
        model.push_input(word);
        OutputWords out;
        while (model.pop(out))
            program.push_back(out.program.value);
    }
    CHECK(shown[0] == std::vector<int>({0, 1, 2, 1}));
    CHECK(shown[1] == std::vector<int>({0, 1, 0, 1}));

    // Check line 22 of the second frame, which shows row 1 of clip field 2 over row 1 of the still
    int clocks = line_clocks(Rate::fields5994);
    const uint32_t* words = program.data() + static_cast<size_t>(frame_lines(active) + 21) * clocks;
    CHECK_EQUAL(words[1], line_number_word(22));
    FieldPlanes clip_field = generate_field(moving, 2);
    FieldPlanes still_field = generate_field(still, 0);
    PlayerLine lines[kPlayers];
    lines[0].on_air = lines[1].on_air = true;
    std::copy(clip_field.row(0, 1), clip_field.row(0, 1) + kActiveWidth, lines[0].line.y);
    std::copy(clip_field.row(1, 1), clip_field.row(1, 1) + kActiveWidth, lines[0].line.c);
    std::copy(clip_field.row(2, 1), clip_field.row(2, 1) + kActiveWidth, lines[0].line.k);
    std::copy(still_field.row(0, 1), still_field.row(0, 1) + kActiveWidth, lines[1].line.y);
    std::copy(still_field.row(1, 1), still_field.row(1, 1) + kActiveWidth, lines[1].line.c);
    std::copy(still_field.row(2, 1), still_field.row(2, 1) + kActiveWidth, lines[1].line.k);
    Line422 expected = compose_program(black_line(0), false, lines, PixelSettings());
    bool same = true;
    for (int n = 0; n < kActiveWidth; ++n)
        same &= words[clocks - kActiveWidth + n] == active_word(expected.y[n], expected.c[n], expected.k[n]);
    CHECK(same);
}

TEST_CASE(player_rephase_resumes)
{
    // Abandon field 1 and resume with field 2 on the first free boundary of parity 0
    FieldSequencer sequencer;
    sequencer.command(PlayerCommand::cue, {0, 1, 0, 1});
    sequencer.command(PlayerCommand::loop);
    CHECK(run_fields(sequencer, 0, 2) == std::vector<int>({0, 1}));
    sequencer.abandon();
    CHECK_EQUAL(sequencer.shown(), -1);
    CHECK_EQUAL(sequencer.boundary(0, true), -1);
    CHECK(run_fields(sequencer, 1, 3) == std::vector<int>({-1, 2, 3}));

    // Abandon the last field, and keep a still
    sequencer.abandon();
    CHECK(run_fields(sequencer, 0, 2) == std::vector<int>({0, 1}));
    FieldSequencer still;
    still.command(PlayerCommand::still, {0, 1}, 0);
    still.boundary(0);
    still.abandon();
    CHECK_EQUAL(still.boundary(1, true), -1);
    CHECK_EQUAL(still.boundary(0), 0);
}

TEST_CASE(program_holdover_and_rephase)
{
    const int active = 4;
    MemoryImage image;
    ClipSpec spec{ClipType::text, 6, 4, active};
    std::vector<EncodedField> fields;
    for (int field = 0; field < spec.fields; ++field)
        fields.push_back(encode_field(generate_field(spec, field)));
    place_clip(fields, 0, Placement::banked, image);
    ClipPlayers players(image, active);
    players.command(0, PlayerCommand::cue, 0);
    players.command(0, PlayerCommand::loop);

    ProgramModel model(Rate::fields50,
                       [&players](int player, int line, Line422& samples) { return players.line(player, line, samples); },
                       active);
    std::vector<int> shown;
    model.line_hook = [&](int line) {
        players.raster_line(line);
        if (line == 1 || line == active + 24)
            shown.push_back(players.shown(0));
    };
    LinkFramer framer(Rate::fields50, active);
    auto send = [&](int first, int count) {
        std::vector<uint32_t> words;
        int line = first;
        for (int i = 0; i < count; ++i) {
            Line422 background = black_line(300);
            std::fill(std::begin(background.y), std::end(background.y), 500);
            framer.frame_line(line, &background, words);
            line = next_line(line, active);
        }
        for (uint32_t word : words)
            model.push_input(word);
    };
    std::vector<OutputWords> output;
    auto drain = [&]() {
        OutputWords words;
        while (model.pop(words))
            output.push_back(words);
    };

    // Play one frame, pull the link mid-way through the next and hold over to line 25
    send(1, 53);
    send(1, 7);
    model.input_lost();
    drain();
    size_t before_holdover = output.size();
    while (model.last_line() != 25)
        model.holdover_line();
    drain();

    // Re-phase onto line 45 of the returning link, with the next line check left open.
    // Field 3 may not start on line 28 of the next frame, which is only 36 lines later.
    players.rephase();
    model.mask_next_check();
    send(45, 9 + 53 + 53 + 2);
    drain();
    CHECK(shown == std::vector<int>({0, 1, 2, -1, -1, -1, 3, 0}));

    // Line 22 on holdover carries the player over black with key zero below it
    int clocks = line_clocks(Rate::fields50);
    const OutputWords* line22 = output.data() + before_holdover + static_cast<size_t>(22 - 8) * clocks;
    CHECK_EQUAL(line22[1].program.value, line_number_word(22));
    PlayerLine lines[kPlayers];
    lines[0].on_air = true;
    FieldPlanes field = generate_field(spec, 2);
    std::copy(field.row(0, 1), field.row(0, 1) + kActiveWidth, lines[0].line.y);
    std::copy(field.row(1, 1), field.row(1, 1) + kActiveWidth, lines[0].line.c);
    std::copy(field.row(2, 1), field.row(2, 1) + kActiveWidth, lines[0].line.k);
    Line422 expected = compose_program(black_line(300), true, lines, PixelSettings());
    bool same = true;
    for (int n = 0; n < kActiveWidth; ++n)
        same &= line22[clocks - kActiveWidth + n].program.value ==
                active_word(expected.y[n], expected.c[n], expected.k[n]);
    CHECK(same);
    Line422 keyed = compose_program(black_line(300), false, lines, PixelSettings());
    CHECK(!std::equal(std::begin(expected.k), std::end(expected.k), std::begin(keyed.k)));

    // The first line after the re-phase is line 45, with its check masked
    const OutputWords* line45 = output.data() + before_holdover + static_cast<size_t>(25 - 8 + 1) * clocks;
    CHECK_EQUAL(line45[1].program.value, line_number_word(45));
    CHECK_EQUAL(line45[2].program.mask, 0u);
    CHECK_EQUAL(line45[clocks + 2].program.mask, 0xFFFFFFFFu);
    CHECK_EQUAL(model.input().errors(), 0L);
}

TEST_CASE(scoreboard_follows_cuts)
{
    const int active = 4;
    const Rate rate = Rate::fields5994;
    const int clocks = line_clocks(rate);
    const int cut = 1000;
    const int sent_active = cut - active_start(rate);

    // Expected: lines 20 and 21, a reset cut, lines 1 and 2 from a restarted
    // transmitter, a re-phase cut, then line 45
    Line422 samples = black_line(0);
    for (int n = 0; n < kActiveWidth; ++n)
        samples.y[n] = static_cast<uint16_t>(64 + 3 * n % 800);
    LinkFramer before(rate, active), restarted(rate, active), after(rate, active);
    std::vector<uint32_t> old_lines, free_lines, new_line;
    before.frame_line(20, nullptr, old_lines);
    before.frame_line(21, &samples, old_lines);
    restarted.restart_check();
    restarted.frame_line(1, nullptr, free_lines);
    restarted.frame_line(2, nullptr, free_lines);
    after.frame_line(44, nullptr, new_line);
    new_line.clear();
    after.frame_line(45, nullptr, new_line);

    // Design: line 21 cut, training, the 27-word line, line 1, line 2 cut, line 45
    // with the check of the active words of line 2 sent before its cut
    auto design = [&](int training, bool check_from_cut) {
        std::vector<uint32_t> words(old_lines.begin(), old_lines.begin() + clocks + cut);
        words.insert(words.end(), static_cast<size_t>(training), training_word(0));
        words.push_back(training_word(1));
        words.push_back(eav_word(1, active));
        words.push_back(line_number_word(1));
        words.push_back(line_check_word(0xFFFF));
        for (int i = 0; i < 24; ++i)
            words.push_back(training_word(i));
        words.insert(words.end(), free_lines.begin(), free_lines.begin() + clocks + cut);
        std::vector<uint32_t> line45 = new_line;
        if (check_from_cut)
            line45[2] = line_check_word(line_crc(free_lines.data() + clocks + active_start(rate), sent_active));
        words.insert(words.end(), line45.begin(), line45.end());
        return words;
    };
    auto run = [&](const std::vector<uint32_t>& words, long due = 5) {
        LinkScoreboard board(clocks);
        for (uint32_t word : old_lines)
            board.expect(ExpectedWord{word});
        board.expect_cut(Cut::reset);
        if (due > 0)
            board.reset_training(due);
        for (uint32_t word : free_lines)
            board.expect(ExpectedWord{word});
        board.drop_expected_after(board.expected_total() - (clocks - cut));
        board.expect_cut(Cut::rephase);
        for (uint32_t word : new_line)
            board.expect(ExpectedWord{word});
        for (uint32_t word : words)
            board.actual(word);
        return board;
    };

    LinkScoreboard good = run(design(5, true));
    CHECK_EQUAL(good.mismatches(), 0L);
    CHECK_EQUAL(good.cuts(), 2L);
    CHECK_EQUAL(good.compared(), static_cast<long>(2 * (clocks + cut) + 27 + clocks));

    CHECK(good.training_runs().size() == 1 && good.training_runs()[0] == 5);

    // No training word, one short or one over, no reset length given, and the
    // re-phased line carrying the check of a whole line
    CHECK(run(design(0, true)).mismatches() > 0);
    CHECK(run(design(4, true)).mismatches() > 0);
    CHECK(run(design(6, true)).mismatches() > 0);
    CHECK(run(design(5, true), 0).mismatches() > 0);
    CHECK(run(design(5, false)).mismatches() > 0);

    // A reset from word 7 of the cut line, where the line carries its own training
    // word 0x55555555, so the first reset word matches the line
    auto from_training = [&](int training) {
        std::vector<uint32_t> words(old_lines.begin(), old_lines.begin() + clocks + 7);
        words.insert(words.end(), static_cast<size_t>(training), training_word(0));
        words.push_back(training_word(1));
        words.push_back(eav_word(1, active));
        words.push_back(line_number_word(1));
        words.push_back(line_check_word(0xFFFF));
        for (int i = 0; i < 24; ++i)
            words.push_back(training_word(i));
        return words;
    };
    CHECK_EQUAL(run(from_training(5)).mismatches(), 0L);
    CHECK(run(from_training(4)).mismatches() > 0);
    CHECK(run(from_training(7)).mismatches() > 0);

    // A clean link may differ from the reset's length by one word
    LinkScoreboard slack(clocks);
    for (uint32_t word : old_lines)
        slack.expect(ExpectedWord{word});
    slack.expect_cut(Cut::reset);
    slack.reset_training(6, 1);
    for (uint32_t word : design(5, true))
        slack.actual(word);
    CHECK_EQUAL(slack.mismatches(), 0L);
}

TEST_CASE(scoreboard_relocks_in_step)
{
    const int active = 4;
    const Rate rate = Rate::fields5994;
    const int clocks = line_clocks(rate);

    // Expected: line 22 over black, then line 23 from the input after an in-step relock
    Line422 black = black_line(0), input = black_line(0);
    for (int n = 0; n < kActiveWidth; ++n)
        input.y[n] = static_cast<uint16_t>(100 + n % 700);
    LinkFramer expected(rate, active), sent(rate, active);
    std::vector<uint32_t> expected_words, sent_words;
    expected.frame_line(22, &black, expected_words);
    expected.frame_line(23, &black, expected_words);
    sent.frame_line(22, &input, sent_words);
    sent.frame_line(23, &black, sent_words);

    // Open the background of line 22 and hand over at line 23, whose check covers the
    // words sent
    auto run = [&](const std::vector<uint32_t>& words) {
        LinkScoreboard board(clocks);
        board.expect(ExpectedWord{expected_words[0]});
        board.unknown_active();
        for (int clock = 1; clock < 2 * clocks; ++clock) {
            ExpectedWord word{expected_words[static_cast<size_t>(clock)]};
            word.background = clock >= active_start(rate) && clock < clocks;
            board.expect(word);
            if (clock == clocks - 1)
                board.expect_cut(Cut::in_step);
        }
        for (uint32_t word : words)
            board.actual(word);
        return board;
    };
    LinkScoreboard good = run(sent_words);
    CHECK_EQUAL(good.mismatches(), 0L);
    CHECK_EQUAL(good.cuts(), 0L);
    CHECK_EQUAL(good.unknown(), static_cast<long>(kActiveWidth));

    // A control word that differs before the relock is an error, not a cut
    std::vector<uint32_t> wrong = sent_words;
    wrong[3] = filler_word();
    CHECK(run(wrong).mismatches() > 0);
}
