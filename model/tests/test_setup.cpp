// Region setup: S and U
#include <cmath>
#include <cstdint>
#include <cstdlib>

#include "fixed.h"
#include "harness.h"

using mdt::region_setup;

TEST_CASE(setup_slope_zero) {
    mdt::RegionSetup setup = region_setup(0);
    CHECK_EQ(setup.S, 32768u);
    CHECK_EQ(setup.U, 0);
}

TEST_CASE(setup_extremes) {
    // Values from Python math.isqrt and integer division
    CHECK_EQ(region_setup(-32768).S, 73271u);
    CHECK_EQ(region_setup(-32768).U, -29308);
    CHECK_EQ(region_setup(32767).S, 73269u);
    CHECK_EQ(region_setup(32767).U, 29308);
    CHECK_EQ(region_setup(1).S, 32768u);
    CHECK_EQ(region_setup(1).U, 2);
    CHECK_EQ(region_setup(-1).U, -2);
}

TEST_CASE(setup_against_double) {
    const int16_t slopes[] = {1, 100, 4915, -4915, 13107, -13107, 16384, 24000, -30000};
    for (int16_t slope : slopes) {
        mdt::RegionSetup setup = region_setup(slope);
        double m = slope / 16384.0;
        double root = std::sqrt(1 + m * m);
        CHECK(std::fabs(setup.S / 32768.0 - root) < 1.0 / 32768);
        CHECK(std::fabs(setup.U / 32768.0 - m / root) < 2.0 / 32768);
    }
}

// Every slope against the defining inequalities of floor and truncation
TEST_CASE(setup_every_slope) {
    int bad_root = 0;
    int bad_quotient = 0;
    for (int slope = -32768; slope <= 32767; ++slope) {
        mdt::RegionSetup setup = region_setup(int16_t(slope));
        uint64_t value = (uint64_t(1) << 30) + 4 * uint64_t(int64_t(slope) * slope);
        uint64_t s = setup.S;
        if (!(s * s <= value && (s + 1) * (s + 1) > value) || s >= (1u << 17))
            ++bad_root;

        int64_t numerator = std::llabs(int64_t(slope) * 65536);
        int64_t quotient = std::llabs(int64_t(setup.U));
        bool sign_ok = setup.U == 0 || (setup.U < 0) == (slope < 0);
        if (!(quotient * int64_t(s) <= numerator && (quotient + 1) * int64_t(s) > numerator) ||
            !sign_ok || setup.U < -32768 || setup.U > 32767)
            ++bad_quotient;
    }
    CHECK_EQ(bad_root, 0);
    CHECK_EQ(bad_quotient, 0);
}
