// Candidate bins: 1 mm from yref at LU/4 precision
#include <cstdint>
#include <cstdio>
#include <map>
#include <utility>
#include <vector>

#include "chamber.h"
#include "fixed.h"
#include "harness.h"

namespace {

constexpr int kRoadLimit = 8191;                  // LU

int64_t floor_div(int64_t numerator, int64_t denominator) {
    int64_t quotient = numerator / denominator;
    return quotient * denominator > numerator ? quotient - 1 : quotient;
}

// 1 mm is 800/3 LU/4, so the exact bin of an offset x in LU/4 is floor(3 x / 800)
int64_t exact_bin(int64_t offset4) {
    return floor_div(3 * offset4, 800);
}

int64_t rule_bin(int64_t offset4) {
    int64_t u = 3 * (offset4 + 43200);
    return (((u >> 5) * 10486) >> 18) - 162;
}

// Largest |e4 +- rs4| the road allows: 4 R, the largest rs4 (r = 1023 at the
// steepest slope) and 2 LU/4 between 4 mz and mz4.
int64_t offset_limit() {
    uint32_t steepest = mdt::region_setup(-32768).S;
    int64_t rs4 = (int64_t(1023) * steepest + (1 << 12)) >> 13;
    return 4 * kRoadLimit + rs4 + 2;
}

}  // namespace

TEST_CASE(bin_rule_is_exact) {
    int64_t limit = offset_limit();
    CHECK_EQ(limit, 41916);

    int mismatches = 0;
    for (int64_t x = -limit; x <= limit; ++x) {
        int64_t u = 3 * (x + 43200);
        if (u < 0 || (u >> 5) >= 8192 || rule_bin(x) != exact_bin(x)) {
            if (mismatches++ == 0)
                std::printf("  first mismatch at %lld LU/4: rule %lld, exact %lld\n", (long long)x,
                            (long long)rule_bin(x), (long long)exact_bin(x));
        }
    }
    CHECK_EQ(mismatches, 0);
    CHECK_EQ(exact_bin(-limit), -158);
    CHECK_EQ(exact_bin(limit), 157);
}

namespace {

// Two anchor hits with r = 0 put four candidates in bin A, and a probe hit
// with r = 0 puts two at offset x. The probe is selected only when its bin is
// within one of A, so runs with A at e - 2, e and e + 2 pin its bin to e.
struct BinProbe {
    std::unique_ptr<mdt::ChamberTables> tables = test::make_tables();
    mdt::EngineInput input;
    static constexpr int16_t kSlope = 1024;
    static constexpr int32_t kReference = 1000;

    BinProbe() {
        input = test::engine_input(*tables, 0, {});
        input.pretrigger.slope = kSlope;
        input.region.yref = kReference;
        input.road = kRoadLimit;
        for (int tube = 0; tube < 3; ++tube) {
            tables->tube[size_t(tube)] = {kReference, 0, uint16_t(test::kT0)};
            input.hits.push_back({uint16_t(tube), uint32_t(test::kT0)});
        }
    }

    // At M = 1024, z of 0, 2, 6 and 10 gives mz4 of 0 to 3, so every LU/4
    // offset can be reached with an integer y.
    bool place_probe(int64_t offset4) {
        static const int32_t z_for[4] = {0, 2, 6, 10};
        int64_t fine = ((-offset4) % 4 + 4) % 4;
        int32_t z = z_for[fine];
        int32_t mz = int32_t((int64_t(kSlope) * z + (1 << 13)) >> 14);
        int32_t y = int32_t(kReference + (offset4 + fine) / 4);
        tables->tube[2].y = y;
        tables->tube[2].z = z;
        int32_t base = y - mz;
        return base - kReference >= -kRoadLimit && base - kReference <= kRoadLimit;
    }

    bool place_anchors(int64_t bin) {
        int64_t offset = floor_div(800 * bin + 400, 12);
        tables->tube[0].y = tables->tube[1].y = int32_t(kReference + offset);
        return offset >= -kRoadLimit && offset <= kRoadLimit;
    }

    bool probe_selected() {
        mdt::EngineOutput out = mdt::engine_fixed(input);
        for (int index : out.selected)
            if (index == 2)
                return true;
        return false;
    }
};

}  // namespace

// Every LU/4 offset that a hit with r = 0 can reach inside the road, through
// the engine itself.
TEST_CASE(bin_engine_every_offset) {
    BinProbe probe;
    int checked = 0;
    int mismatches = 0;
    for (int64_t x = -4 * kRoadLimit; x <= 4 * kRoadLimit; ++x) {
        if (!probe.place_probe(x))
            continue;
        int64_t expected = exact_bin(x);
        for (int64_t anchor : {expected - 2, expected, expected + 2}) {
            if (!probe.place_anchors(anchor))
                continue;
            ++checked;
            if (probe.probe_selected() != (anchor == expected)) {
                if (mismatches++ == 0)
                    std::printf("  first mismatch at %lld LU/4 with anchors in bin %lld\n", (long long)x,
                                (long long)anchor);
            }
        }
    }
    CHECK_EQ(mismatches, 0);
    CHECK(checked > 3 * 65000);
}

namespace {

// At M = -32768, mz is exactly -2 z and mz4 exactly -8 z, so e4 = 4 (base - yref)
// and a candidate b- lands on every LU/4 offset for some r. Two anchor hits
// put their b- in bin A, the probe puts its b- at x, and the probe is fitted
// with alpha = -1 only when its bin is within one of A. The b+ of all three
// lie 13 or more bins higher and can win the peak only when the probe is out.
struct MinusProbe {
    std::unique_ptr<mdt::ChamberTables> tables = test::make_tables();
    mdt::EngineInput input;
    uint32_t root = mdt::region_setup(-32768).S;
    static constexpr int32_t kReference = -1000;

    MinusProbe() {
        for (int k = 0; k < mdt::kRtEntries; ++k)
            tables->rt[size_t(k)] = uint16_t(k);
        input = test::engine_input(*tables, 0, {});
        input.pretrigger.slope = -32768;
        input.region.yref = kReference;
        input.road = kRoadLimit;
        for (int tube = 0; tube < 3; ++tube) {
            tables->tube[size_t(tube)] = {kReference, 0, uint16_t(test::kT0)};
            input.hits.push_back({uint16_t(tube), uint32_t(test::kT0)});
        }
    }

    int64_t fine_radius(int r) const {
        return (int64_t(r) * root + (1 << 12)) >> 13;
    }

    // Largest r from the given floor up whose b- sits exactly at offset4 with
    // the base inside the road
    bool place(int tube, int64_t offset4, int smallest) {
        for (int r = 1023; r >= smallest; --r) {
            int64_t sum = offset4 + fine_radius(r);
            if (sum % 4 != 0 || sum / 4 < -kRoadLimit || sum / 4 > kRoadLimit)
                continue;
            tables->tube[size_t(tube)].y = int32_t(kReference + sum / 4);
            input.hits[size_t(tube)].d = uint32_t(test::kT0 + r);
            return true;
        }
        return false;
    }

    // anchor y and d by bin, or d = 0 where no placement exists
    std::map<int64_t, std::pair<int32_t, uint32_t>> anchors;

    bool place_anchors(int64_t bin) {
        auto known = anchors.find(bin);
        if (known == anchors.end())
            known = anchors.emplace(bin, search_anchors(bin)).first;
        if (known->second.second == 0)
            return false;
        tables->tube[0].y = tables->tube[1].y = known->second.first;
        input.hits[0].d = input.hits[1].d = known->second.second;
        return true;
    }

    std::pair<int32_t, uint32_t> search_anchors(int64_t bin) {
        int64_t low = -floor_div(-800 * bin, 3);
        int64_t high = floor_div(800 * (bin + 1) - 1, 3);
        for (int64_t step = 0; low + step <= high; ++step) {
            for (int64_t offset4 : {(low + high) / 2 + step, (low + high) / 2 - step}) {
                if (offset4 < low || offset4 > high)
                    continue;
                if (place(0, offset4, 600))
                    return {tables->tube[0].y, input.hits[0].d};
            }
        }
        return {0, 0};
    }

    bool probe_minus() {
        mdt::EngineOutput out = mdt::engine_fixed(input);
        for (size_t i = 0; i < out.selected.size(); ++i)
            if (out.selected[i] == 2)
                return out.sign[i] == -1 && !out.open[i];
        return false;
    }
};

}  // namespace

// Every LU/4 offset a b- can take inside the road, from -41914 (base at -R
// and the largest rs4 of 9150) up, through the engine.
TEST_CASE(bin_engine_minus_candidates) {
    MinusProbe probe;
    int checked = 0;
    int mismatches = 0;
    for (int64_t x = -4 * kRoadLimit - 9150; x <= 4 * kRoadLimit; ++x) {
        if (!probe.place(2, x, 200))
            continue;
        int64_t expected = exact_bin(x);
        for (int64_t anchor : {expected - 2, expected, expected + 2}) {
            if (!probe.place_anchors(anchor))
                continue;
            ++checked;
            if (probe.probe_minus() != (anchor == expected)) {
                if (mismatches++ == 0)
                    std::printf("  first mismatch at %lld LU/4 with anchors in bin %lld\n", (long long)x,
                                (long long)anchor);
            }
        }
    }
    CHECK_EQ(mismatches, 0);
    CHECK(checked > 200000);
}
