// The seeded method in double precision, the yardstick for the fixed-point engine
#include "seeded_double.h"

#include <algorithm>
#include <cmath>
#include <limits>

namespace mdt {

namespace {

struct Candidate {
    int hit;
    int sign;
    int bin;
};

}  // namespace

DoubleResult seeded_double(const EngineInput& input) {
    DoubleResult result;
    const std::vector<MatchedHit>& hits = input.hits;
    const ChamberTables& tables = *input.tables;
    // Calibrated hits
    double slope = input.pretrigger.slope / 16384.0;
    double norm = std::sqrt(1 + slope * slope);
    size_t count = hits.size();
    std::vector<double> y(count), z(count), radius(count), base(count);
    for (size_t k = 0; k < count; ++k) {
        const TubeEntry& tube = tables.tube[hits[k].tube];
        int64_t index = std::clamp<int64_t>(int64_t(hits[k].d) - tube.t0, 0, kRtEntries - 1);
        y[k] = tube.y * kLengthUnitMm;
        z[k] = tube.z * kLengthUnitMm;
        radius[k] = tables.rt[size_t(index)] * kLengthUnitMm;
        base[k] = y[k] - slope * z[k];
    }

    // Road around the pretrigger line, then the overflow rule
    double road_mm = input.road * kLengthUnitMm;
    double reference_mm = input.region.yref * kLengthUnitMm;
    std::vector<bool> in_road(count);
    size_t kept = 0;
    for (size_t k = 0; k < count; ++k) {
        in_road[k] = std::fabs(base[k] - reference_mm) <= road_mm;
        kept += in_road[k];
    }
    result.matched = int(kept);
    if (kept > size_t(kMaxHits)) {
        result.quality = kOverflow;
        return result;
    }

    // Candidates in 1 mm bins from yref and the best two-bin window, ties to the lowest bin
    std::vector<Candidate> candidates;
    for (size_t k = 0; k < count; ++k)
        for (int sign : {+1, -1})
            if (in_road[k])
                candidates.push_back({int(k), sign, int(std::floor(base[k] + sign * radius[k] * norm - reference_mm))});
    if (candidates.empty())
        return result;

    int best_count = 0;
    int peak = 0;
    for (const Candidate& candidate : candidates) {
        int in_window = 0;
        for (const Candidate& other : candidates)
            in_window += other.bin == candidate.bin || other.bin == candidate.bin + 1;
        if (in_window > best_count || (in_window == best_count && candidate.bin < peak)) {
            best_count = in_window;
            peak = candidate.bin;
        }
    }
    result.peak_bin = peak;
    result.peak_count = best_count;
    for (const Candidate& candidate : candidates) {
        if (candidate.bin == peak)
            continue;
        int in_window = 0;
        for (const Candidate& other : candidates)
            in_window += other.bin == candidate.bin || other.bin == candidate.bin + 1;
        result.tied = result.tied || in_window == best_count;
    }

    // Selection, one hit per tube
    struct Selected {
        int hit;
        int sign;
        bool open;
    };
    std::vector<Selected> selected;
    for (size_t k = 0; k < count; ++k) {
        bool plus = false, minus = false;
        for (const Candidate& candidate : candidates) {
            if (candidate.hit != int(k) || (candidate.bin != peak && candidate.bin != peak + 1))
                continue;
            (candidate.sign > 0 ? plus : minus) = true;
        }
        if (plus || minus)
            selected.push_back({int(k), plus ? +1 : -1, plus && minus});
    }
    std::sort(selected.begin(), selected.end(), [&](const Selected& a, const Selected& b) {
        const MatchedHit& ha = hits[size_t(a.hit)];
        const MatchedHit& hb = hits[size_t(b.hit)];
        if (ha.tube != hb.tube)
            return ha.tube < hb.tube;
        if (ha.d != hb.d)
            return ha.d < hb.d;
        return a.hit < b.hit;
    });
    selected.erase(std::unique(selected.begin(), selected.end(),
                               [&](const Selected& a, const Selected& b) {
                                   return hits[size_t(a.hit)].tube == hits[size_t(b.hit)].tube;
                               }),
                   selected.end());
    if (selected.size() < 3)
        return result;

    // Fit over every combination of the open signs, full linearization for every hit
    std::vector<size_t> open_hits;
    for (size_t i = 0; i < selected.size(); ++i)
        if (selected[i].open)
            open_hits.push_back(i);

    double best_chi2 = std::numeric_limits<double>::infinity();
    std::vector<int> signs(selected.size());
    for (uint32_t combination = 0; combination < (1u << open_hits.size()); ++combination) {
        for (size_t i = 0; i < selected.size(); ++i)
            signs[i] = selected[i].sign;
        for (size_t j = 0; j < open_hits.size(); ++j)
            signs[open_hits[j]] = (combination >> j) & 1 ? -1 : +1;

        size_t n = selected.size();
        std::vector<double> a(n), x(n);
        double sum_a = 0, sum_x = 0;
        for (size_t i = 0; i < n; ++i) {
            size_t k = size_t(selected[i].hit);
            x[i] = base[k] + signs[i] * radius[k] * norm;
            a[i] = z[k] - signs[i] * radius[k] * slope / norm;
            sum_a += a[i];
            sum_x += x[i];
        }
        double mean_a = sum_a / double(n), mean_x = sum_x / double(n);
        double saa = 0, sax = 0;
        for (size_t i = 0; i < n; ++i) {
            saa += (a[i] - mean_a) * (a[i] - mean_a);
            sax += (a[i] - mean_a) * (x[i] - mean_x);
        }
        if (saa <= 0)
            continue;
        double delta = sax / saa;
        double intercept = mean_x - delta * mean_a;
        double chi2 = 0;
        for (size_t i = 0; i < n; ++i) {
            double residual = x[i] - intercept - delta * a[i];
            chi2 += residual * residual;
        }
        if (chi2 < best_chi2) {
            best_chi2 = chi2;
            result.intercept_mm = intercept;
            result.slope_corr = delta;
            result.chi2_mm2 = chi2;
            result.sign = signs;
        }
    }
    if (!std::isfinite(best_chi2))
        return result;

    result.quality = kFit;
    for (const Selected& entry : selected) {
        result.selected.push_back(entry.hit);
        result.open.push_back(entry.open);
    }
    return result;
}

}  // namespace mdt
