// Link framing
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "pixel.hpp"

namespace clipstore {

enum class Rate { fields50, fields5994 };

constexpr int kProductActiveLines = 540;
constexpr int kProgramDelay = 256;
constexpr int kTrainingStart = 3;
constexpr int kTrainingWords = 256;
constexpr int kFillerStart = kTrainingStart + kTrainingWords;
constexpr uint32_t kControlBit = 1u << 30;

int line_clocks(Rate rate);
inline int sav_clock(Rate rate) { return line_clocks(rate) - kActiveWidth - 1; }
inline int active_start(Rate rate) { return line_clocks(rate) - kActiveWidth; }

// Raster of SMPTE 274M: F and V of a line, and the clip row and parity that it shows.
// Short simulation fields keep 20 + 3 and 20 + 2 blanking lines around their active lines.
int frame_lines(int active_lines = kProductActiveLines);
int field_bit(int line, int active_lines = kProductActiveLines);
bool vertical_blanking(int line, int active_lines = kProductActiveLines);
bool active_row(int line, int& row, int& parity, int active_lines = kProductActiveLines);
int next_line(int line, int active_lines = kProductActiveLines);

uint32_t with_parity(uint32_t word);
bool parity_ok(uint32_t word);

uint32_t active_word(int luma, int chroma, int key);
uint32_t eav_word(int line, int active_lines = kProductActiveLines);
uint32_t sav_word(int line, int active_lines = kProductActiveLines);
uint32_t line_number_word(int line);
uint32_t line_check_word(uint16_t crc);
uint32_t filler_word();
uint32_t training_word(int index);

// CRC-16 of bits 29:0 of each word, bit 0 first, polynomial 0x1021, register shifted left
uint16_t crc16_update(uint16_t crc, uint32_t word);
uint16_t line_crc(const uint32_t* words, int count);

// Active words of a line: the samples, or the blanking values when V is set
void line_active_words(int line, const Line422* samples, uint32_t* words,
                       int active_lines = kProductActiveLines);

// Build whole lines of a link, carrying the check of the line before
class LinkFramer {
public:
    explicit LinkFramer(Rate rate, int active_lines = kProductActiveLines)
        : rate_(rate), active_lines_(active_lines)
    {
    }

    // Append the T words of one line; samples may be null in vertical blanking
    void frame_line(int line, const Line422* samples, std::vector<uint32_t>& out);
    Rate rate() const { return rate_; }

    // Give the next line the check of a transmitter that has sent no active word
    // since its reset
    void restart_check() { previous_crc_ = 0xFFFF; }

private:
    Rate rate_;
    int active_lines_;
    uint16_t previous_crc_ = 0xFFFF;
};

// Check a link word stream against the line layout and give back its lines
class LinkChecker {
public:
    struct Line {
        int number = 0;
        int field = 0;
        int vertical = 0;
        std::vector<uint32_t> active;
    };

    explicit LinkChecker(Rate rate, int active_lines = kProductActiveLines)
        : rate_(rate), active_lines_(active_lines)
    {
    }

    // Returns true when a full line has just ended; its content is in last_line()
    bool push(uint32_t word);

    // Forget the line in progress, the line sequence and the line check, and lock again
    // at the next EAV, as after a link that was pulled
    void restart();
    const Line& last_line() const { return line_; }

    // Words of the line in progress taken so far, -1 while not locked, and its active words
    int position() const { return locked_ ? clock_ : -1; }
    const std::vector<uint32_t>& partial_active() const { return building_.active; }

    long lines() const { return lines_; }
    long errors() const { return errors_; }
    long crc_checked() const { return crc_checked_; }
    const std::vector<std::string>& messages() const { return messages_; }

private:
    void error(const std::string& message);
    void finish_line();

    Rate rate_;
    int active_lines_;
    bool locked_ = false;
    int clock_ = 0;
    int expected_line_ = 0;
    Line building_;
    Line line_;
    uint16_t crc_ = 0xFFFF;
    bool have_crc_ = false;
    long lines_ = 0;
    long errors_ = 0;
    long crc_checked_ = 0;
    std::vector<std::string> messages_;
};

}  // namespace clipstore
