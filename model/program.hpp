// Program path stream model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "link.hpp"
#include "pixel.hpp"

namespace clipstore {

// A word that a checker compares under its mask
struct ExpectedWord {
    uint32_t value = 0;
    uint32_t mask = 0xFFFFFFFF;

    // A line check that must cover the active words as they were sent, because some of
    // them were open
    bool sent_check = false;

    // A program word that carries the background, an active word of an active line
    bool background = false;
};

struct OutputWords {
    ExpectedWord program;
    ExpectedWord clean[2];
};

// Supply the samples of one player for one raster line; return false when it is keyed out
using PlayerSource = std::function<bool(int player, int line, Line422& samples)>;

// Hear of every raster line before its players are fetched, for field boundaries
using LineHook = std::function<void(int line)>;

// Follow the input link word by word and give the expected program and clean output
// words in output order, one line at a time
class ProgramModel {
public:
    ProgramModel(Rate rate, PlayerSource source, int active_lines = kProductActiveLines);

    // Register settings used for every line built from now on
    PixelSettings settings;
    LineHook line_hook;

    void push_input(uint32_t word);
    bool pop(OutputWords& words);

    // Link loss: stop following the input and relock at its next EAV when it returns
    void input_lost();

    // Link pulled: finish the input line in progress over black from the word that the
    // pull tears, `back` words before the last word taken. The program's active words
    // from `margin` words before that word to `window` + `margin` words after it are left
    // open, and so is the next line check. Returns the number of words at the end of the
    // line before that the window also opens.
    int lose_input(int back, int window, int margin);

    // Queue the next output line of the raster on holdover, over black with key zero
    void holdover_line();

    // Run the raster free from line 1 after a pixel-domain reset: the next holdover
    // line is line 1, and its line check is that of a transmitter just out of reset
    void free_run();

    // Active words of the last line, a holdover line, built again with player p keyed
    // out from active sample keyed_from[p] on: the program's and both clean outputs'
    void key_out_last(const int* keyed_from, std::vector<uint32_t> (&active)[3]);

    // Leave the next line check open, for the first line after a re-phase
    void mask_next_check() { mask_check_ = true; }

    int last_line() const { return last_line_; }
    size_t pending() const { return queue_.size(); }

    // Line number of the first output line in the queue, 0 before any
    int first_line() const { return first_line_; }
    const LinkChecker& input() const { return input_; }

private:
    void build_line(int number, const Line422* background);

    PlayerSource source_;
    LinkChecker input_;
    LinkFramer program_;
    LinkFramer clean_[2];
    std::deque<OutputWords> queue_;
    int active_lines_;
    int first_line_ = 0;
    int last_line_ = 0;
    bool mask_check_ = true;
    bool check_from_sent_ = false;
    bool last_holdover_ = false;
    int open_first_ = 0;
    int open_end_ = 0;
};

// How the design's stream may leave one segment of lines for the next
enum class Cut {
    // Pixel-domain reset: the line in progress stops, the training word 0x55555555
    // follows for as many words as `reset_training` gives, then one training word
    // 0x33333333, then a line of 27 words (EAV and line number of line 1, line check
    // 0xFFFF, training words 0 to 23), then the next segment
    reset,
    // Re-phase: the line in progress stops and the next segment starts at once. Its
    // first line check covers the active words sent before the cut.
    rephase,
    // Relock in step with the raster: nothing is cut, and the words from here on are
    // known again. The next line check covers the active words as they were sent.
    in_step,
};

// Compare a link stream from the design with expected words, in order. The stream is
// aligned at the first place where the expected EAV and line number both appear.
class LinkScoreboard {
public:
    explicit LinkScoreboard(int line_length = 2200) : line_length_(line_length) {}

    void expect(const ExpectedWord& word) { expected_.push_back(word); ++expected_total_; }
    void actual(uint32_t word);

    // End the expected segment after the words given so far. After a reset the design
    // may cut its last line at any word, and a re-phase cuts it at exactly that point.
    // The design must then continue as the cut prescribes.
    void expect_cut(Cut cut);

    // Give the number of training words 0x55555555 due at the next reset cut, and how
    // many words the run may differ from it
    void reset_training(long words, long slack = 0) { training_due_.emplace_back(words, slack); }

    // Training words counted at each reset cut so far
    const std::vector<long>& training_runs() const { return training_runs_; }

    // Take back the expected words after the first `total` given, which the design
    // never sent because it cut the stream before them
    void drop_expected_after(long total);

    // Leave the last `count` words given open. Returns the number opened, short when some
    // were compared already.
    long open_last(long count);

    // Give the last words given new values, as far back as they are not compared yet
    void replace_last(const std::vector<uint32_t>& values);

    // Leave the words that carry the background open from the next word compared on,
    // and take the line checks after them from the words sent. The background of a
    // free-running raster carries the input at no known phase once the link locks.
    void unknown_active() { unknown_active_ = true; }
    long expected_total() const { return expected_total_; }

    bool aligned() const { return aligned_; }
    bool starved() const { return aligned_ && expected_.empty() && !actual_.empty(); }
    long compared() const { return compared_; }
    long mismatches() const { return mismatches_; }
    long cuts() const { return cuts_; }

    // Words compared under an open mask, which the design may send with any value
    long unknown() const { return unknown_; }
    const std::vector<std::string>& messages() const { return messages_; }

private:
    enum class State { segment, training, short_line };

    void compare();
    void mismatch(const std::string& what, uint32_t word, uint32_t expected);
    void check_training_run();
    void start_gap(Cut cut, uint16_t check);

    int line_length_;
    std::deque<ExpectedWord> expected_;
    std::deque<uint32_t> actual_;
    long expected_total_ = 0;
    long expected_taken_ = 0;
    long segment_start_ = 0;
    std::deque<std::pair<long, Cut>> cut_at_;
    std::deque<std::pair<long, long>> training_due_;
    std::vector<long> training_runs_;
    bool shared_training_ = false;
    State state_ = State::segment;
    int gap_count_ = 0;
    bool check_pending_ = false;
    uint16_t check_ = 0xFFFF;
    uint16_t running_crc_ = 0xFFFF;
    uint16_t line_check_ = 0xFFFF;
    bool line_check_known_ = false;
    bool unknown_active_ = false;
    bool aligned_ = false;
    long compared_ = 0;
    long mismatches_ = 0;
    long cuts_ = 0;
    long unknown_ = 0;
    bool open_check_ = false;
    std::vector<std::string> messages_;
};

}  // namespace clipstore
