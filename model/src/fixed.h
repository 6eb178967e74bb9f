// Bit-exact fixed-point model of matching and the segment engine
#pragma once

#include "mdt.h"

namespace mdt {

struct RegionSetup {
    uint32_t S = 0;          // u17, sqrt(1 + m^2) * 2^15
    int32_t U = 0;           // s16, m / sqrt(1 + m^2) * 2^15
};
RegionSetup region_setup(int16_t slope);

struct MatchResult {
    std::vector<MatchedHit> hits;   // in arrival order
    bool late = false;
};
// words: every word the chamber's receiver delivered, with its arrival stamp
MatchResult match_region(const std::vector<StampedWord>& words, const Pretrigger& pretrigger,
                         const RegionEntry& region, const Config& config);

struct EngineInput {
    Pretrigger pretrigger;
    RegionEntry region;
    const ChamberTables* tables = nullptr;
    std::vector<MatchedHit> hits;
    bool late = false;
    bool lane_error = false;
    bool unsynced = false;
    int road = 4000;                // R, LU
};

struct EngineOutput {
    Segment segment;
    std::vector<int> selected;      // indices into EngineInput::hits, ascending tube
    std::vector<int> sign;          // +1 or -1 per selected hit, as fitted
    std::vector<bool> open;         // sign was open before the fit
    double intercept_mm = 0;        // C + b' before rounding, chamber frame
    double slope_corr = 0;          // delta before rounding
};
EngineOutput engine_fixed(const EngineInput& input);

}  // namespace mdt
