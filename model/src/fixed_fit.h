// Sign-combination fit of the segment engine
#pragma once

#include <cstdint>
#include <vector>

namespace mdt {

// Arithmetic shift right, rounding toward minus infinity
inline int64_t shift_floor(int64_t value, int shift) {
    return value >= 0 ? value >> shift : -((-value + (int64_t(1) << shift) - 1) >> shift);
}

// One selected hit, relative to the window reference C
struct FitPoint {
    int32_t base = 0;        // base - C, LU
    int32_t rs = 0;
    int32_t ru = 0;
    int32_t z = 0;
    int sign = 1;            // alpha of a fixed hit
    bool open = false;
};

struct FitResult {
    std::vector<int> sign;          // per point, open ones from the kept combination
    int combination = 0;
    int shift = 0;                  // h
    int64_t score = 0;              // J of the kept combination
    int64_t caa = 0;
    int64_t cax = 0;
    int64_t cxx = 0;
    int64_t k = 0;
    int32_t intercept = 0;          // b', LU, rounded and saturated
    int16_t slope = 0;              // LSB 2^-15, rounded and saturated
    uint8_t chi2 = 0;               // LSB 64 LU^2
    double exact_intercept = 0;     // b' before rounding
    double exact_slope = 0;         // delta before rounding
};

// points in ascending tube order, at most six of them open, at least one point
FitResult fit_points(const std::vector<FitPoint>& points);

}  // namespace mdt
