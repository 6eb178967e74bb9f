// Chamber multiplexer with one queue for its eight lanes
#pragma once

#include <cstdint>
#include <vector>

#include "mdt.h"

namespace mdt {

// Characters as {is_k, byte}
constexpr uint16_t kIdle = 0x1BC;            // K28.5
constexpr uint16_t kOrbitMarker = 0x13C;     // K28.1
constexpr uint16_t kStartOfFrame = 0x1FB;    // K27.7

constexpr int kUiPerCharacter = 10;
constexpr int kUiPerCrossing = 12;
constexpr int kUiPerOrbit = kOrbit * kUiPerCrossing;
constexpr int kMaxBackToBack = 7;

int64_t floor_div(int64_t a, int64_t b);

struct SentWord {
    int lane = 0;
    int64_t first = 0;        // character indices on the chamber grid
    int64_t last = 0;
    uint32_t word = 0;
};

// Character c of a chamber starts at 10 c + phase UI on the timeline. Hits must be
// offered in order of their ready time.
class ChamberMux {
public:
    explicit ChamberMux(int phase_ui, bool keep_words = false);

    SentWord send(double ready_ns, uint32_t word);

    bool is_marker(int64_t character) const;
    int64_t marker_before(int64_t character) const;
    uint16_t stamp(int64_t character) const;
    int64_t stamp_crossing(int64_t character) const;   // stamp plus 3564 per orbit
    int64_t character_at(double time_ui) const;         // first character starting at or after
    int phase() const { return phase_ui_; }

    std::vector<uint16_t> render(int lane, int64_t first, int64_t count) const;

private:
    int64_t next_data(int64_t character) const;

    int phase_ui_;
    bool keep_words_;
    int64_t last_end_[kLanes];
    int run_[kLanes];
    std::vector<SentWord> words_[kLanes];
};

}  // namespace mdt
