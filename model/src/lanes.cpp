// Chamber multiplexer with one queue for its eight lanes
#include "lanes.h"

#include <algorithm>
#include <cmath>
#include <cstdint>

#include "generator.h"

namespace mdt {

int64_t floor_div(int64_t a, int64_t b) {
    int64_t q = a / b;
    return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

ChamberMux::ChamberMux(int phase_ui, bool keep_words) : phase_ui_(phase_ui), keep_words_(keep_words) {
    for (int lane = 0; lane < kLanes; ++lane) {
        last_end_[lane] = INT64_MIN / 2;
        run_[lane] = 0;
    }
}

int64_t ChamberMux::character_at(double time_ui) const {
    return int64_t(std::ceil((time_ui - phase_ui_) / kUiPerCharacter - 1e-9));
}

// The marker is the first character that starts at or after bunch 0
bool ChamberMux::is_marker(int64_t character) const {
    int64_t start = kUiPerCharacter * character + phase_ui_;
    int64_t orbit = floor_div(start, kUiPerOrbit);
    return start - kUiPerCharacter < orbit * kUiPerOrbit;
}

int64_t ChamberMux::marker_before(int64_t character) const {
    int64_t orbit = floor_div(kUiPerCharacter * character + phase_ui_, kUiPerOrbit);
    int64_t offset = orbit * kUiPerOrbit - phase_ui_;
    return -floor_div(-offset, kUiPerCharacter);
}

int64_t ChamberMux::stamp_crossing(int64_t character) const {
    int64_t marker = marker_before(character);
    int64_t orbit = floor_div(kUiPerCharacter * marker + phase_ui_, kUiPerOrbit);
    return orbit * kOrbit + floor_div(5 * (character - marker), 6);
}

uint16_t ChamberMux::stamp(int64_t character) const {
    int64_t marker = marker_before(character);
    return uint16_t(floor_div(5 * (character - marker), 6) % kOrbit);
}

int64_t ChamberMux::next_data(int64_t character) const {
    while (is_marker(character))
        ++character;
    return character;
}

SentWord ChamberMux::send(double ready_ns, uint32_t word) {
    int64_t ready = character_at(ready_ns / kUiNs);

    SentWord best;
    bool best_chained = false;
    best.first = INT64_MAX;
    for (int lane = 0; lane < kLanes; ++lane) {
        int64_t start = next_data(std::max(ready, last_end_[lane] + 1));
        bool chained = next_data(last_end_[lane] + 1) == start;
        if (chained && run_[lane] >= kMaxBackToBack) {
            start = next_data(start + 1);
            chained = false;
        }
        if (start < best.first) {
            best.lane = lane;
            best.first = start;
            best_chained = chained;
        }
    }

    int64_t last = best.first;
    for (int sent = 1; sent < 4; ++sent)
        last = next_data(last + 1);
    best.last = last;
    best.word = word;

    last_end_[best.lane] = last;
    run_[best.lane] = best_chained ? run_[best.lane] + 1 : 1;
    if (keep_words_)
        words_[best.lane].push_back(best);
    return best;
}

std::vector<uint16_t> ChamberMux::render(int lane, int64_t first, int64_t count) const {
    std::vector<uint16_t> characters(size_t(count), kIdle);
    for (int64_t i = 0; i < count; ++i)
        if (is_marker(first + i))
            characters[size_t(i)] = kOrbitMarker;

    for (const SentWord& sent : words_[lane]) {
        int byte = 0;
        for (int64_t c = sent.first; c <= sent.last; ++c) {
            if (is_marker(c))
                continue;
            uint16_t value = uint16_t((sent.word >> (24 - 8 * byte)) & 0xFF);
            ++byte;
            if (c >= first && c < first + count)
                characters[size_t(c - first)] = value;
        }
    }
    return characters;
}

}  // namespace mdt
