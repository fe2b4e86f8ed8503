// Player field sequencing
#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <vector>

#include "clip.hpp"
#include "pixel.hpp"

namespace clipstore {

enum class PlayerCommand { none, cue, play, loop, still, stop };

// Which clip field a player shows in each raster field, under the parity rules of the
// field boundary
class FieldSequencer {
public:
    // Latch a command; it takes effect at the next boundary. A still shows frame `frame`
    // (fields 2 frame and 2 frame + 1) of the clip. Commands before one boundary combine:
    // the later one sets the mode, and a cue stays until a stop replaces it.
    void command(PlayerCommand command, const std::vector<int>& parities = {}, int frame = 0);

    // Enter a raster field of the given parity; returns the clip field shown, or -1 when
    // the player is keyed out. A held boundary takes the latched command but shows nothing.
    int boundary(int raster_parity, bool held = false);

    // Abandon the field in progress at a re-phase. A playing player resumes with the field
    // after it, on a boundary of that field's parity.
    void abandon();

    int shown() const { return shown_; }

    // Field last on air, or -1 before the first
    int last_shown() const { return last_shown_; }

    // STATE register: mode in bits 2:0, field last on air in bits 31:16
    uint32_t state() const;

private:
    enum class Mode { stopped, waiting, playing, still, resuming };

    void continue_play();

    PlayerCommand pending_ = PlayerCommand::none;
    bool pending_cue_ = false;
    std::vector<int> pending_parities_;
    int pending_frame_ = 0;

    Mode mode_ = Mode::stopped;
    std::vector<int> parities_;
    int frame_ = 0;
    int shown_ = -1;
    int last_shown_ = -1;
    bool looping_ = false;
    bool repeat_then_wrap_ = false;
    int resume_field_ = 0;
};

// Four players that play clips from a memory image, for use as the stream model's
// player source
class ClipPlayers {
public:
    ClipPlayers(const MemoryImage& image, int active_lines);

    void command(int player, PlayerCommand command, uint32_t clip_base = 0, int frame = 0);

    // Call for every raster line in order; the field boundaries are lines 1 and
    // active_lines + 24
    void raster_line(int line);

    // Samples of one player for an active raster line; false when keyed out
    bool line(int player, int line, Line422& samples);

    int shown(int player) const { return sequencer_[player].shown(); }
    int last_shown(int player) const { return sequencer_[player].last_shown(); }
    uint32_t state(int player) const { return sequencer_[player].state(); }

    // True from a cue or still command until the field boundary that takes its clip
    bool cue_pending(int player) const { return base_pending_[player]; }

    // Re-phase of the raster: key every player out now, and let none show a field before
    // the first field start at least 40 lines later
    void rephase();

private:
    const FieldPlanes& field(uint32_t base, int index);

    const MemoryImage& image_;
    int active_lines_;
    FieldSequencer sequencer_[kPlayers];
    uint32_t pending_base_[kPlayers] = {};
    bool base_pending_[kPlayers] = {};
    uint32_t base_[kPlayers] = {};
    int lines_since_rephase_ = -1;
    std::map<uint32_t, ClipInfo> clips_;
    std::map<std::pair<uint32_t, int>, std::unique_ptr<FieldPlanes>> cache_;
};

}  // namespace clipstore
