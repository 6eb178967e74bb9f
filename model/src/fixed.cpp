// Fixed-point region matching and segment engine
#include "fixed.h"

#include <algorithm>
#include <stdexcept>

#include "fixed_fit.h"

namespace mdt {

namespace {

// Floor of the square root of a 64-bit value
uint64_t isqrt(uint64_t value) {
    uint64_t root = 0;
    uint64_t bit = uint64_t(1) << 62;
    while (bit > value)
        bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return root;
}

int wrap_crossing(int difference) {
    int q = difference % kOrbit;
    if (q < 0)
        q += kOrbit;
    if (q >= kOrbit / 2)
        q -= kOrbit;
    return q;
}

struct Calibrated {
    int32_t rs = 0;
    int32_t ru = 0;
    int32_t z = 0;
    int32_t base = 0;
    int32_t bin_plus = 0;
    int32_t bin_minus = 0;
};

// 1 mm bins from yref, taken at LU/4; exact for the offsets the road allows
int32_t candidate_bin(int64_t offset4) {
    int64_t u = 3 * (offset4 + 43200);
    return int32_t((((u >> 5) * 10486) >> 18) - 162);
}

Calibrated calibrate(const MatchedHit& hit, const EngineInput& input, const RegionSetup& setup) {
    const TubeEntry& tube = input.tables->tube.at(hit.tube);
    int64_t drift = int64_t(hit.d) - tube.t0;
    int k = int(std::clamp<int64_t>(drift, 0, kRtEntries - 1));

    int64_t r = input.tables->rt[size_t(k)];

    Calibrated c;
    c.rs = int32_t((r * setup.S + (1 << 14)) >> 15);
    c.ru = int32_t(shift_floor(r * setup.U + (1 << 14), 15));
    c.z = tube.z;
    int32_t mz = int32_t(shift_floor(int64_t(input.pretrigger.slope) * tube.z + (1 << 13), 14));
    c.base = tube.y - mz;

    int64_t rs4 = (r * setup.S + (1 << 12)) >> 13;
    int64_t mz4 = shift_floor(int64_t(input.pretrigger.slope) * tube.z + (1 << 11), 12);
    int64_t offset4 = 4 * int64_t(tube.y) - mz4 - 4 * int64_t(input.region.yref);
    c.bin_plus = candidate_bin(offset4 + rs4);
    c.bin_minus = candidate_bin(offset4 - rs4);
    return c;
}

}  // namespace

RegionSetup region_setup(int16_t slope) {
    int64_t m = slope;
    RegionSetup setup;
    setup.S = uint32_t(isqrt(uint64_t((int64_t(1) << 30) + 4 * m * m)));

    // U rounds toward zero, and so does C++ division
    setup.U = int32_t(m * 65536 / int64_t(setup.S));
    return setup;
}

MatchResult match_region(const std::vector<StampedWord>& words, const Pretrigger& pretrigger,
                         const RegionEntry& region, const Config& config) {
    MatchResult result;
    for (const StampedWord& word : words) {
        HitWord hit = unpack_hit(word.word);

        // format errors never match
        if (hit.tube >= kTubes || (hit.t >> 5) >= uint32_t(kOrbit))
            continue;

        int q = wrap_crossing(int(word.stamp) - int(pretrigger.bcid) - config.pt_latency);
        bool used = q >= -config.lookback && q < config.deadline;
        bool late = q >= config.deadline && q < config.deadline + 2;
        if (!used && !late)
            continue;

        if (hit.tube < region.tube_lo || hit.tube > region.tube_hi)
            continue;
        int64_t offset = (int64_t(hit.t) - int64_t(kBinsPerCrossing) * pretrigger.bcid) % kOrbitBins;
        if (offset < 0)
            offset += kOrbitBins;
        if (offset >= config.window)
            continue;

        if (used)
            result.hits.push_back({hit.tube, uint32_t(offset)});
        else
            result.late = true;
    }
    return result;
}

EngineOutput engine_fixed(const EngineInput& input) {
    EngineOutput out;
    Segment& segment = out.segment;
    segment.bcid = input.pretrigger.bcid;
    segment.region = input.pretrigger.region;

    if (input.unsynced) {
        segment.quality = kUnsynced;
        return out;
    }

    if (!input.hits.empty() && !input.tables)
        throw std::invalid_argument("engine_fixed: no chamber tables");

    // calibration and the road, before anything is counted
    RegionSetup setup = region_setup(input.pretrigger.slope);
    std::vector<int> inside;
    std::vector<Calibrated> cal;
    for (size_t i = 0; i < input.hits.size(); ++i) {
        Calibrated c = calibrate(input.hits[i], input, setup);
        int64_t offset = int64_t(c.base) - input.region.yref;
        if (offset < -input.road || offset > input.road)
            continue;
        inside.push_back(int(i));
        cal.push_back(c);
    }

    int n = int(inside.size());
    if (n > kMaxHits) {
        segment.quality = kOverflow;
        segment.hits = uint8_t(std::min(n, 31));
        return out;
    }

    std::vector<int32_t> bins;
    for (const Calibrated& c : cal) {
        bins.push_back(c.bin_plus);
        bins.push_back(c.bin_minus);
    }

    // two-bin peak, ties to the lowest bin
    int best_count = 0;
    int32_t peak = 0;
    for (int32_t bin : bins) {
        int count = 0;
        for (int32_t other : bins)
            count += (other == bin || other == bin + 1) ? 1 : 0;
        if (count > best_count || (count == best_count && bin < peak)) {
            best_count = count;
            peak = bin;
        }
    }
    int32_t reference = input.region.yref + int32_t(shift_floor(int64_t(peak + 1) * 8533, 7));

    // selection
    auto in_window = [peak](int32_t bin) { return bin == peak || bin == peak + 1; };
    auto hit = [&](int i) -> const MatchedHit& { return input.hits[size_t(inside[size_t(i)])]; };
    std::vector<int> chosen;
    for (int i = 0; i < n; ++i) {
        if (!in_window(cal[size_t(i)].bin_plus) && !in_window(cal[size_t(i)].bin_minus))
            continue;

        // one tube, one hit: the lower d wins, equal d is the same hit
        bool keep = true;
        for (int& other : chosen) {
            const MatchedHit& a = hit(i);
            const MatchedHit& b = hit(other);
            if (a.tube != b.tube)
                continue;
            if (a.d < b.d)
                other = i;
            keep = false;
            break;
        }
        if (keep)
            chosen.push_back(i);
    }
    std::sort(chosen.begin(), chosen.end(), [&](int a, int b) { return hit(a).tube < hit(b).tube; });

    // signs, open ones past the sixth go to +1
    std::vector<FitPoint> points;
    int open_count = 0;
    for (int i : chosen) {
        const Calibrated& c = cal[size_t(i)];
        bool plus = in_window(c.bin_plus);
        bool minus = in_window(c.bin_minus);
        bool open = plus && minus;

        FitPoint point;
        point.base = c.base - reference;
        point.rs = c.rs;
        point.ru = c.ru;
        point.z = c.z;
        point.open = open && open_count < kMaxOpen;
        point.sign = plus ? 1 : -1;
        if (open)
            ++open_count;
        points.push_back(point);

        out.selected.push_back(inside[size_t(i)]);
        out.open.push_back(point.open);
    }

    segment.hits = uint8_t(chosen.size());
    if (chosen.size() < 3) {
        segment.quality = kTooFewHits;
        for (const FitPoint& point : points)
            out.sign.push_back(point.sign);
        return out;
    }

    // fit
    FitResult fit = fit_points(points);
    out.sign = fit.sign;
    out.intercept_mm = (reference + fit.exact_intercept) * kLengthUnitMm;
    out.slope_corr = fit.exact_slope;

    int64_t intercept = int64_t(reference) + fit.intercept - input.region.yref;
    segment.intercept = int16_t(std::clamp<int64_t>(intercept, -32768, 32767));
    segment.slope_corr = fit.slope;
    segment.chi2 = fit.chi2;
    segment.quality = input.lane_error ? kFitLaneError : input.late ? kFitLate : kFit;
    return out;
}

}  // namespace mdt
