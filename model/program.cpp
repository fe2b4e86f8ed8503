// Program path stream model
#include "program.hpp"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

namespace clipstore {

ProgramModel::ProgramModel(Rate rate, PlayerSource source, int active_lines)
    : source_(std::move(source)),
      input_(rate, active_lines),
      program_(rate, active_lines),
      clean_{LinkFramer(rate, active_lines), LinkFramer(rate, active_lines)},
      active_lines_(active_lines)
{
}

void ProgramModel::push_input(uint32_t word)
{
    if (!input_.push(word))
        return;

    // Unpack the background of the line that has just ended
    const LinkChecker::Line& line = input_.last_line();
    Line422 background;
    for (int n = 0; n < kActiveWidth; ++n) {
        background.y[n] = static_cast<uint16_t>(line.active[n] & 1023);
        background.c[n] = static_cast<uint16_t>((line.active[n] >> 10) & 1023);
        background.k[n] = static_cast<uint16_t>((line.active[n] >> 20) & 1023);
    }
    build_line(line.number, &background);
}

void ProgramModel::input_lost() { input_.restart(); }

int ProgramModel::lose_input(int back, int window, int margin)
{
    int position = input_.position();
    if (position < 0 || last_line_ == 0) {
        input_.restart();
        return 0;
    }

    // Keep the background words that arrived whole, and black from the torn word on
    int torn = position - back;
    int start = active_start(program_.rate());
    Line422 background = black_line(0);
    const std::vector<uint32_t>& active = input_.partial_active();
    for (int n = 0; n < static_cast<int>(active.size()) && start + n < torn; ++n) {
        background.y[n] = static_cast<uint16_t>(active[static_cast<size_t>(n)] & 1023);
        background.c[n] = static_cast<uint16_t>((active[static_cast<size_t>(n)] >> 10) & 1023);
        background.k[n] = static_cast<uint16_t>((active[static_cast<size_t>(n)] >> 20) & 1023);
    }
    input_.restart();

    // Open the window, reaching back into the line before when it starts there
    int before = 0;
    open_first_ = torn - margin;
    open_end_ = torn + window + margin;
    if (open_first_ < 0 && !vertical_blanking(last_line_, active_lines_)) {
        before = -open_first_;
        check_from_sent_ = true;
    }
    build_line(next_line(last_line_, active_lines_), &background);
    open_first_ = 0;
    open_end_ = 0;
    return before;
}

void ProgramModel::holdover_line()
{
    if (last_line_ == 0)
        throw std::runtime_error("holdover needs a line to follow");
    build_line(next_line(last_line_, active_lines_), nullptr);
}

void ProgramModel::free_run()
{
    last_line_ = frame_lines(active_lines_);
    program_.restart_check();
    for (LinkFramer& framer : clean_)
        framer.restart_check();
}

void ProgramModel::key_out_last(const int* keyed_from, std::vector<uint32_t> (&active)[3])
{
    if (!last_holdover_)
        throw std::runtime_error("only a holdover line can be keyed out again");
    PlayerLine players[kPlayers];
    bool on_raster = !vertical_blanking(last_line_, active_lines_);
    for (int player = 0; player < kPlayers; ++player) {
        if (!on_raster || !source_ || !source_(player, last_line_, players[player].line))
            continue;
        players[player].on_air = true;
        for (int n = std::max(keyed_from[player], 0); n < kActiveWidth; ++n) {
            players[player].line.y[n] = kBlackLuma;
            players[player].line.c[n] = kBlackChroma;
            players[player].line.k[n] = 0;
        }
    }

    // Frame the active words alone, as the line's control words do not change
    Line422 lines[3];
    lines[0] = compose_program(black_line(0), true, players, settings);
    for (int output = 0; output < 2; ++output)
        lines[output + 1] = clean_output(players[settings.clean_source[output] & 3]);
    for (int link = 0; link < 3; ++link) {
        active[link].assign(kActiveWidth, 0);
        line_active_words(last_line_, &lines[link], active[link].data(), active_lines_);
    }
}

bool ProgramModel::pop(OutputWords& words)
{
    if (queue_.empty())
        return false;
    words = queue_.front();
    queue_.pop_front();
    return true;
}

void ProgramModel::build_line(int number, const Line422* background)
{
    // Fetch the players; a null background is a lost link
    bool active = !vertical_blanking(number, active_lines_);
    if (line_hook)
        line_hook(number);
    PlayerLine players[kPlayers];
    if (active && source_)
        for (int player = 0; player < kPlayers; ++player)
            players[player].on_air = source_(player, number, players[player].line);

    // Frame the program and both clean outputs
    std::vector<uint32_t> program, clean[2];
    if (active) {
        Line422 mixed = compose_program(background ? *background : black_line(0), background == nullptr, players,
                                        settings);
        program_.frame_line(number, &mixed, program);
        for (int output = 0; output < 2; ++output) {
            Line422 selected = clean_output(players[settings.clean_source[output] & 3]);
            clean_[output].frame_line(number, &selected, clean[output]);
        }
    } else {
        program_.frame_line(number, nullptr, program);
        for (int output = 0; output < 2; ++output)
            clean_[output].frame_line(number, nullptr, clean[output]);
    }

    // Leave the line check open where the line before it is not known
    if (first_line_ == 0)
        first_line_ = number;
    last_line_ = number;
    last_holdover_ = background == nullptr;
    int start = active_start(program_.rate());
    bool opened = false;
    for (int clock = 0; clock < static_cast<int>(program.size()); ++clock) {
        OutputWords words;
        uint32_t mask = mask_check_ && clock == 2 ? 0 : 0xFFFFFFFF;
        words.program = ExpectedWord{program[static_cast<size_t>(clock)], mask};
        words.clean[0] = ExpectedWord{clean[0][static_cast<size_t>(clock)], mask};
        words.clean[1] = ExpectedWord{clean[1][static_cast<size_t>(clock)], mask};
        if (clock == 2)
            words.program.sent_check = check_from_sent_;
        words.program.background = active && clock >= start;
        if (active && clock >= start && clock >= open_first_ && clock < open_end_) {
            words.program.mask = 0;
            opened = true;
        }
        queue_.push_back(words);
    }
    mask_check_ = false;
    check_from_sent_ = opened;
}

void LinkScoreboard::actual(uint32_t word)
{
    actual_.push_back(word);
    compare();
}

void LinkScoreboard::expect_cut(Cut cut) { cut_at_.emplace_back(expected_total_, cut); }

void LinkScoreboard::drop_expected_after(long total)
{
    while (expected_total_ > total && expected_total_ > expected_taken_) {
        expected_.pop_back();
        --expected_total_;
    }
}

void LinkScoreboard::replace_last(const std::vector<uint32_t>& values)
{
    auto word = expected_.rbegin();
    for (auto value = values.rbegin(); value != values.rend() && word != expected_.rend(); ++value, ++word)
        word->value = *value;
}

long LinkScoreboard::open_last(long count)
{
    long opened = 0;
    for (auto word = expected_.rbegin(); word != expected_.rend() && opened < count; ++word, ++opened)
        word->mask = 0;
    return opened;
}

void LinkScoreboard::mismatch(const std::string& what, uint32_t word, uint32_t expected)
{
    if (messages_.size() < 32) {
        char text[128];
        std::snprintf(text, sizeof text, "%s %ld: got 0x%08x, expected 0x%08x", what.c_str(), compared_, word,
                      expected);
        messages_.push_back(text);
    }
    ++mismatches_;
}

// Compare the training run that has just ended with the reset's length. When the
// word before the cut was the cut line's own training word 0x55555555, it may have
// been the first word of the reset, so the run may be one word longer.
void LinkScoreboard::check_training_run()
{
    char text[128];
    if (training_due_.empty()) {
        training_runs_.push_back(gap_count_);
        std::snprintf(text, sizeof text, "training run of %d words at the reset, whose length was not given",
                      gap_count_);
    } else {
        auto [due, slack] = training_due_.front();
        training_due_.pop_front();
        long run = gap_count_;
        if (shared_training_ && (run < due - slack || run > due + slack))
            ++run;
        training_runs_.push_back(run);
        if (run >= due - slack && run <= due + slack)
            return;
        std::snprintf(text, sizeof text, "training run of %d words at the reset, %ld due", gap_count_, due);
    }
    if (messages_.size() < 32)
        messages_.push_back(text);
    ++mismatches_;
}

// Start the next segment, after the gap that the cut prescribes
void LinkScoreboard::start_gap(Cut cut, uint16_t check)
{
    if (cut != Cut::in_step)
        ++cuts_;
    segment_start_ = expected_taken_;
    check_pending_ = true;
    check_ = check;
    gap_count_ = 0;
    unknown_active_ = false;
    state_ = State::segment;
    if (cut == Cut::reset) {
        state_ = State::training;
        check_ = 0xFFFF;
        running_crc_ = 0xFFFF;
    }
}

void LinkScoreboard::compare()
{
    // Drop design words until the first expected EAV and line number line up
    while (!aligned_ && expected_.size() >= 2 && actual_.size() >= 2) {
        if (actual_[0] == expected_[0].value && actual_[1] == expected_[1].value) {
            aligned_ = true;
            segment_start_ = expected_taken_;
        } else {
            actual_.pop_front();
        }
    }

    while (aligned_ && !actual_.empty()) {
        uint32_t word = actual_.front();

        // Take the training run and the short line after a reset cut
        if (state_ == State::training) {
            if (word == training_word(0)) {
                ++gap_count_;
                actual_.pop_front();
                continue;
            }
            check_training_run();
            if (word != training_word(1))
                mismatch("no second training word after the reset, word", word, training_word(1));
            actual_.pop_front();
            gap_count_ = 0;
            state_ = State::short_line;
            continue;
        }
        if (state_ == State::short_line) {
            uint32_t expected = gap_count_ == 0   ? eav_word(1)
                                : gap_count_ == 1 ? line_number_word(1)
                                : gap_count_ == 2 ? line_check_word(0xFFFF)
                                                  : training_word(gap_count_ - kTrainingStart);
            if (word != expected)
                mismatch("short line after the reset, word", word, expected);
            actual_.pop_front();
            ++compared_;
            if (++gap_count_ == 27)
                state_ = State::segment;
            continue;
        }

        // A segment that ends with its last line whole goes straight to the next
        if (!cut_at_.empty() && cut_at_.front().first == expected_taken_) {
            Cut cut = cut_at_.front().second;
            cut_at_.pop_front();
            start_gap(cut, running_crc_);
            continue;
        }
        if (expected_.empty())
            break;

        ExpectedWord expected = expected_.front();
        long position = (expected_taken_ - segment_start_) % line_length_;
        if (position == 2 && check_pending_) {
            expected = ExpectedWord{line_check_word(check_), 0xFFFFFFFF};
            check_pending_ = false;
        } else if (position == 2 && (unknown_active_ || expected.sent_check)) {
            expected = ExpectedWord{line_check_word(running_crc_), 0xFFFFFFFF};
        }
        if (unknown_active_ && expected.background)
            expected.mask = 0;
        bool wrong = ((word ^ expected.value) & expected.mask) != 0;

        // An open active word cannot show the cut, but a control word there can
        // only be the start of the next segment
        if (expected.mask == 0 && !cut_at_.empty() && position >= line_length_ - kActiveWidth
            && (word & kControlBit) != 0)
            wrong = true;

        // Only a reset cuts at a word that the model cannot place, so elsewhere a word that
        // differs before a cut is an error
        bool cut_pending = !cut_at_.empty() && cut_at_.front().second == Cut::reset;

        // The first word that differs before a pending cut is the cut. The line
        // check after it covers the active words sent before it, or the whole line
        // before when the cut came ahead of the first active word.
        if (wrong && cut_pending) {
            while (expected_taken_ < cut_at_.front().first) {
                expected_.pop_front();
                ++expected_taken_;
            }
            Cut cut = cut_at_.front().second;
            cut_at_.pop_front();
            start_gap(cut, running_crc_);
            continue;
        }
        if (wrong)
            mismatch("word", word, expected.value);

        // Follow the line check of the words sent
        if (position == line_length_ - kActiveWidth)
            running_crc_ = 0xFFFF;
        if (position >= line_length_ - kActiveWidth)
            running_crc_ = crc16_update(running_crc_, word);

        if (expected.mask == 0)
            ++unknown_;
        shared_training_ = word == training_word(0) && expected.value == word;
        expected_.pop_front();
        ++expected_taken_;
        actual_.pop_front();
        ++compared_;
    }
}

}  // namespace clipstore
