// Player field sequencing
#include "player.hpp"

#include <stdexcept>

#include "link.hpp"

namespace clipstore {

void FieldSequencer::command(PlayerCommand command, const std::vector<int>& parities, int frame)
{
    if ((command == PlayerCommand::cue || command == PlayerCommand::still) && parities.empty())
        throw std::runtime_error("a cue or still needs the clip's field parities");
    if (command == PlayerCommand::still && static_cast<int>(parities.size()) < 2 * frame + 2)
        throw std::runtime_error("the still frame is not in the clip");
    switch (command) {
    case PlayerCommand::cue:
        pending_cue_ = true;
        pending_parities_ = parities;
        pending_ = PlayerCommand::play;
        break;
    case PlayerCommand::still:
        if (!pending_cue_)
            pending_parities_ = parities;
        pending_frame_ = frame;
        pending_ = command;
        break;
    case PlayerCommand::stop:
        pending_cue_ = false;
        pending_ = command;
        break;
    case PlayerCommand::none:
        break;
    default:
        pending_ = command;
        break;
    }
}

uint32_t FieldSequencer::state() const
{
    uint32_t mode = 0;
    switch (mode_) {
    case Mode::stopped: mode = 0; break;
    case Mode::waiting: mode = 4; break;
    case Mode::still: mode = 3; break;
    case Mode::playing:
    case Mode::resuming: mode = looping_ ? 2 : 1; break;
    }
    return static_cast<uint32_t>(last_shown_ < 0 ? 0 : last_shown_) << 16 | mode;
}

// Go on from a still or a stop with the field after the one last shown, or with field 0
// when the cued clip has shown none. That field waits keyed out for a boundary of its own
// parity.
void FieldSequencer::continue_play()
{
    int fields = static_cast<int>(parities_.size());
    mode_ = Mode::stopped;
    if (fields == 0)
        return;
    if (last_shown_ + 1 < fields)
        resume_field_ = last_shown_ + 1;
    else if (looping_)
        resume_field_ = 0;
    else
        return;
    mode_ = Mode::resuming;
}

void FieldSequencer::abandon()
{
    if (mode_ == Mode::playing) {
        int fields = static_cast<int>(parities_.size());
        resume_field_ = repeat_then_wrap_ || shown_ + 1 >= fields ? 0 : shown_ + 1;
        repeat_then_wrap_ = false;
        mode_ = looping_ || shown_ + 1 < fields ? Mode::resuming : Mode::stopped;
    }
    shown_ = -1;
}

int FieldSequencer::boundary(int raster_parity, bool held)
{
    // Take the latched command
    if (pending_cue_) {
        mode_ = Mode::waiting;
        parities_ = pending_parities_;
        last_shown_ = -1;
    }
    switch (pending_) {
    case PlayerCommand::play:
    case PlayerCommand::loop:
        looping_ = pending_ == PlayerCommand::loop;
        if (!pending_cue_ && (mode_ == Mode::stopped || mode_ == Mode::still))
            continue_play();
        break;
    case PlayerCommand::still:
        if (pending_cue_)
            break;
        mode_ = Mode::still;
        parities_ = pending_parities_;
        frame_ = pending_frame_;
        break;
    case PlayerCommand::stop:
        mode_ = Mode::stopped;
        break;
    default:
        break;
    }
    pending_ = PlayerCommand::none;
    pending_cue_ = false;
    int fields = static_cast<int>(parities_.size());
    if (held) {
        shown_ = -1;
        return shown_;
    }

    // Pick the field for the new raster field
    switch (mode_) {
    case Mode::stopped:
        shown_ = -1;
        break;
    case Mode::waiting:
        shown_ = parities_[0] == raster_parity ? 0 : -1;
        if (shown_ == 0)
            mode_ = Mode::playing;
        break;
    case Mode::still:
        shown_ = parities_[static_cast<size_t>(2 * frame_)] == raster_parity ? 2 * frame_ : 2 * frame_ + 1;
        break;
    case Mode::resuming:
        shown_ = parities_[static_cast<size_t>(resume_field_)] == raster_parity ? resume_field_ : -1;
        if (shown_ >= 0)
            mode_ = Mode::playing;
        break;
    case Mode::playing:
        if (repeat_then_wrap_) {
            shown_ = looping_ ? 0 : -1;
            if (!looping_)
                mode_ = Mode::stopped;
            repeat_then_wrap_ = false;
        } else if (shown_ < fields - 1) {
            shown_ += 1;
        } else if (!looping_) {
            mode_ = Mode::stopped;
            shown_ = -1;
        } else if (parities_[0] == raster_parity) {
            shown_ = 0;
        } else if (fields >= 2) {
            shown_ = fields - 2;
            repeat_then_wrap_ = true;
        } else {
            // A one-field clip waits out the other parity
            mode_ = Mode::resuming;
            resume_field_ = 0;
            shown_ = -1;
        }
        break;
    }
    if (shown_ >= 0 && parities_[static_cast<size_t>(shown_)] != raster_parity)
        throw std::runtime_error("clip field " + std::to_string(shown_) + " lands on the wrong parity");
    if (shown_ >= 0)
        last_shown_ = shown_;
    return shown_;
}

ClipPlayers::ClipPlayers(const MemoryImage& image, int active_lines)
    : image_(image), active_lines_(active_lines)
{
}

void ClipPlayers::command(int player, PlayerCommand command, uint32_t clip_base, int frame)
{
    std::vector<int> parities;
    if (command == PlayerCommand::cue || command == PlayerCommand::still) {
        auto found = clips_.find(clip_base);
        if (found == clips_.end())
            found = clips_.emplace(clip_base, read_clip(image_, clip_base)).first;
        if (found->second.rows != active_lines_)
            throw std::runtime_error("clip rows differ from the raster's active lines");
        for (const FieldEntry& entry : found->second.entries)
            parities.push_back(entry.parity);
        pending_base_[player] = clip_base;
        base_pending_[player] = true;
    }
    sequencer_[player].command(command, parities, frame);
}

void ClipPlayers::rephase()
{
    lines_since_rephase_ = 0;
    for (FieldSequencer& sequencer : sequencer_)
        sequencer.abandon();
}

void ClipPlayers::raster_line(int line)
{
    // Count lines from the re-phase line, which is the first line after the call
    bool held = lines_since_rephase_ >= 0 && lines_since_rephase_ < 40;
    if (lines_since_rephase_ >= 0)
        ++lines_since_rephase_;
    if (line != 1 && line != active_lines_ + 24)
        return;
    for (int player = 0; player < kPlayers; ++player) {
        if (base_pending_[player])
            base_[player] = pending_base_[player];
        base_pending_[player] = false;
        sequencer_[player].boundary(field_bit(line, active_lines_), held);
    }
}

bool ClipPlayers::line(int player, int line, Line422& samples)
{
    int row, parity;
    int shown = sequencer_[player].shown();
    if (shown < 0 || !active_row(line, row, parity, active_lines_))
        return false;
    const FieldPlanes& planes = field(base_[player], shown);
    std::copy(planes.row(0, row), planes.row(0, row) + kActiveWidth, samples.y);
    std::copy(planes.row(1, row), planes.row(1, row) + kActiveWidth, samples.c);
    std::copy(planes.row(2, row), planes.row(2, row) + kActiveWidth, samples.k);
    return true;
}

const FieldPlanes& ClipPlayers::field(uint32_t base, int index)
{
    auto key = std::make_pair(base, index);
    auto found = cache_.find(key);
    if (found != cache_.end())
        return *found->second;

    // Keep a few fields decoded, and drop them all when the cache fills
    if (cache_.size() >= 32)
        cache_.clear();
    auto planes = std::make_unique<FieldPlanes>(decode_field(image_, clips_.at(base), index));
    return *cache_.emplace(key, std::move(planes)).first->second;
}

}  // namespace clipstore
