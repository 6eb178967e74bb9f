// The seeded method in double precision, the yardstick for the fixed-point engine
#pragma once

#include "fixed.h"

namespace mdt {

struct DoubleResult {
    uint8_t quality = kTooFewHits;
    int matched = 0;                // hits inside the road
    std::vector<int> selected;      // indices into EngineInput::hits, ascending tube
    std::vector<int> sign;
    std::vector<bool> open;
    int peak_bin = 0;
    int peak_count = 0;
    bool tied = false;              // another bin's window held as many candidates
    double intercept_mm = 0;        // chamber frame, at z = 0
    double slope_corr = 0;
    double chi2_mm2 = 0;
};

DoubleResult seeded_double(const EngineInput& input);

}  // namespace mdt
