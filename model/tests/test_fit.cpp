// Sign-combination fit: open signs, accuracy of the fitted values
#include <algorithm>
#include <cmath>
#include <limits>
#include <random>
#include <vector>

#include "chamber.h"
#include "fixed.h"
#include "fixed_fit.h"
#include "harness.h"

namespace {

struct Placed {
    int tube = 0;
    double y = 0;        // LU, after rounding
    double z = 0;
    int radius = 0;
    int sign = 0;
};

// Moves the wire of each listed tube to the given side of the line
// y = b + m z, at the given perpendicular distance in LU.
std::vector<Placed> place_wires(mdt::ChamberTables& tables, double b, double m,
                                const std::vector<int>& tubes, const std::vector<int>& radii,
                                const std::vector<int>& signs) {
    std::vector<Placed> placed;
    double root = std::sqrt(1 + m * m);
    for (size_t i = 0; i < tubes.size(); ++i) {
        Placed p;
        p.tube = tubes[i];
        mdt::TubeEntry& entry = tables.tube[size_t(p.tube)];
        p.z = entry.z;
        entry.y = int32_t(std::lround(b + m * p.z - signs[i] * radii[i] * root));
        p.y = entry.y;
        p.radius = int(std::lround(std::fabs(b + m * p.z - p.y) / root));
        p.sign = signs[i];
        placed.push_back(p);
    }
    return placed;
}

// Least-squares chi-square of the linearized points in double precision
double chi_square(const std::vector<Placed>& hits, const std::vector<int>& signs,
                  const std::vector<bool>& open, double m) {
    double root = std::sqrt(1 + m * m);
    double n = 0, sa = 0, saa = 0, sx = 0, sax = 0, sxx = 0;
    for (size_t k = 0; k < hits.size(); ++k) {
        double x = hits[k].y - m * hits[k].z + signs[k] * hits[k].radius * root;
        double a = open[k] ? hits[k].z : hits[k].z - signs[k] * hits[k].radius * m / root;
        n += 1;
        sa += a;
        saa += a * a;
        sx += x;
        sax += a * x;
        sxx += x * x;
    }
    double det = n * saa - sa * sa;
    double delta = (n * sax - sa * sx) / det;
    double b = (sx - delta * sa) / n;
    return sxx - 2 * b * sx - 2 * delta * sax + n * b * b + 2 * b * delta * sa + delta * delta * saa;
}

// Every sign combination of the open hits, the lowest chi-square and the next
std::vector<int> best_signs(const std::vector<Placed>& hits, const std::vector<bool>& open,
                            double m, double& best, double& second) {
    std::vector<int> open_index;
    for (size_t k = 0; k < hits.size(); ++k)
        if (open[k])
            open_index.push_back(int(k));

    best = second = std::numeric_limits<double>::infinity();
    std::vector<int> chosen;
    for (int pattern = 0; pattern < (1 << open_index.size()); ++pattern) {
        std::vector<int> signs;
        for (const Placed& hit : hits)
            signs.push_back(hit.sign);
        for (size_t j = 0; j < open_index.size(); ++j)
            signs[size_t(open_index[j])] = (pattern >> j) & 1 ? -1 : 1;
        double value = chi_square(hits, signs, open, m);
        if (value < best) {
            second = best;
            best = value;
            chosen = signs;
        } else if (value < second) {
            second = value;
        }
    }
    return chosen;
}

std::vector<int> column_40(const std::vector<int>& layers) {
    std::vector<int> tubes;
    for (int layer : layers)
        tubes.push_back(test::tube_number(layer, 40));
    return tubes;
}

// yref is 72 mm and the intercept 3 mm above it, the middle of the window of
// bins 2 and 3, so both candidates of every open hit stay in the window.
const double kSlope = 0.3;
const double kIntercept = 4999.6;
const int32_t kReference = 4800;

void check_open_case(const std::vector<int>& open_layers, const std::vector<int>& open_radii,
                     const std::vector<int>& open_signs) {
    const double m = kSlope;
    const double b = kIntercept;
    auto tables = test::make_tables();
    std::vector<Placed> hits = place_wires(*tables, b, m, column_40(open_layers), open_radii, open_signs);

    // the remaining layers get ordinary hits
    std::vector<int> fixed_layers;
    std::vector<int> fixed_radii;
    std::vector<int> fixed_signs;
    for (int layer = 0; layer < test::kLayers; ++layer) {
        bool taken = false;
        for (int open_layer : open_layers)
            taken = taken || open_layer == layer;
        if (taken)
            continue;
        fixed_layers.push_back(layer);
        fixed_radii.push_back(300 + 97 * layer);
        fixed_signs.push_back(layer % 2 ? 1 : -1);
    }
    for (const Placed& p : place_wires(*tables, b, m, column_40(fixed_layers), fixed_radii, fixed_signs))
        hits.push_back(p);

    std::vector<mdt::MatchedHit> matched;
    for (const Placed& p : hits)
        matched.push_back({uint16_t(p.tube), uint32_t(test::kT0 + p.radius)});
    mdt::EngineInput input = test::engine_input(*tables, m, matched);
    input.region.yref = kReference;
    mdt::EngineOutput out = mdt::engine_fixed(input);

    CHECK_EQ(out.segment.quality, mdt::kFit);
    CHECK_EQ(out.selected.size(), hits.size());
    if (out.selected.size() != hits.size())
        return;

    // the engine lists hits by tube, so do the same here
    std::vector<Placed> by_tube;
    std::vector<bool> open;
    for (int index : out.selected) {
        for (const Placed& p : hits)
            if (p.tube == input.hits[size_t(index)].tube)
                by_tube.push_back(p);
    }
    int open_count = 0;
    for (size_t k = 0; k < by_tube.size(); ++k) {
        bool expected_open = by_tube[k].radius < 40;
        CHECK_EQ(bool(out.open[k]), expected_open);
        open.push_back(expected_open);
        open_count += expected_open ? 1 : 0;
    }
    CHECK_EQ(open_count, int(open_layers.size()));

    // the true signs must be the clear double-precision optimum
    double best = 0;
    double second = 0;
    std::vector<int> optimum = best_signs(by_tube, open, m, best, second);
    bool all_equal = true;
    for (size_t k = 0; k < by_tube.size(); ++k) {
        CHECK_EQ(optimum[k], by_tube[k].sign);
        all_equal = all_equal && (!open[k] || by_tube[k].sign == 1);
    }
    CHECK(!all_equal);
    CHECK(second > 20 * (best + 1));

    for (size_t k = 0; k < by_tube.size() && k < out.sign.size(); ++k)
        CHECK_EQ(out.sign[k], by_tube[k].sign);

    CHECK(std::fabs(out.intercept_mm / mdt::kLengthUnitMm - b) < 2.0);
    CHECK(std::abs(out.segment.intercept - int(std::lround(b - kReference))) <= 2);
    CHECK(std::fabs(out.slope_corr) < 2e-4);
}

}  // namespace

TEST_CASE(fit_four_open_signs) {
    check_open_case({0, 1, 2, 3}, {12, 27, 19, 23}, {-1, 1, 1, -1});
}

TEST_CASE(fit_six_open_signs) {
    check_open_case({0, 1, 2, 3, 4, 5}, {12, 20, 28, 16, 24, 26}, {1, -1, -1, 1, -1, 1});
}

namespace {

mdt::FitPoint fixed_point(int32_t z, int32_t ru, int32_t base, int32_t rs, int sign, int32_t c) {
    mdt::FitPoint point;
    point.z = z;
    point.ru = ru;
    point.base = base - c;
    point.rs = rs;
    point.sign = sign;
    return point;
}

mdt::FitPoint open_point(int32_t z, int32_t ru, int32_t base, int32_t rs, int32_t c) {
    mdt::FitPoint point = fixed_point(z, ru, base, rs, 1, c);
    point.open = true;
    return point;
}

}  // namespace

// The worked example of the fit arithmetic, C = 1200
TEST_CASE(fit_document_example) {
    std::vector<mdt::FitPoint> points = {
        fixed_point(-8000, 20, 1190, 25, 1, 1200),
        fixed_point(-5000, 18, 1245, 30, -1, 1200),
        open_point(-2000, 5, 1203, 2, 1200),
        fixed_point(4000, 15, 1222, 40, 1, 1200),
        open_point(7000, 12, 1175, 13, 1200),
    };
    mdt::FitResult fit = mdt::fit_points(points);
    CHECK_EQ(fit.caa, 3023460);
    CHECK_EQ(fit.shift, 3);
    CHECK_EQ(fit.combination, 0);
    CHECK_EQ(fit.score, -114756296);
    CHECK_EQ(fit.cax, 8135);
    CHECK_EQ(fit.cxx, 15090);
    CHECK_EQ(fit.k, 45557833175);
    CHECK_EQ(fit.slope, 6);
    CHECK_EQ(fit.intercept, 17);
    CHECK_EQ(fit.chi2, 47);
    CHECK(fit.sign == std::vector<int>({1, -1, 1, 1, 1}));
}

// An open hit at the mean lever arm and mean x scores the same with either sign
TEST_CASE(fit_equal_score_keeps_lowest_combination) {
    std::vector<mdt::FitPoint> points = {
        fixed_point(-1600, 0, 0, 0, 1, 0),
        open_point(0, 0, 0, 10, 0),
        fixed_point(1600, 0, 0, 0, 1, 0),
    };
    mdt::FitResult fit = mdt::fit_points(points);
    CHECK_EQ(fit.score, 0);
    CHECK_EQ(fit.combination, 0);
    CHECK_EQ(fit.sign[1], 1);
    CHECK_EQ(fit.intercept, 3);   // round(10 / 3)
}

TEST_CASE(fit_without_lever_arm) {
    std::vector<mdt::FitPoint> points = {
        fixed_point(500, 0, 30, 20, -1, 0),
        open_point(500, 0, 12, 30, 0),
        fixed_point(500, 0, -15, 20, 1, 0),
        fixed_point(503, 0, 9, 0, 1, 0),
    };
    mdt::FitResult fit = mdt::fit_points(points);
    CHECK_EQ(fit.caa, 0);
    CHECK_EQ(fit.combination, 0);
    CHECK_EQ(fit.slope, 0);

    // x = 10, 42, 5, 9, so b' = round(66 / 4) = 17 and Cxx = 4 * 1970 - 66^2
    CHECK_EQ(fit.intercept, 17);
    CHECK_EQ(fit.cxx, 3524);
    CHECK_EQ(fit.chi2, 14);
}

// Sixteen hits at the ends of the lever arm and of the window drive Cax0 >>> h
// past the s18 limit of the score operand
TEST_CASE(fit_score_operand_saturation) {
    std::vector<mdt::FitPoint> points;
    for (int k = 0; k < 16; ++k) {
        bool low = k < 8;
        points.push_back(fixed_point(low ? -16383 : 16383, low ? 1023 : -1023, low ? -71 : 70, 1, 1, 0));
    }
    points[3] = open_point(-16383, 0, -30, 40, 0);
    points[12] = open_point(16383, 0, 21, 50, 0);

    mdt::FitResult fit = mdt::fit_points(points);
    CHECK_EQ(fit.caa, 298713088);
    CHECK_EQ(fit.shift, 7);
    CHECK_EQ(fit.combination, 1);
    CHECK_EQ(fit.score, -849525280);
    CHECK_EQ(fit.cax, 19491840);
    CHECK_EQ(fit.cxx, 1272384);
    CHECK_EQ(fit.slope, 134);
    CHECK_EQ(fit.intercept, 1);
}

TEST_CASE(fit_saturation) {
    std::vector<mdt::FitPoint> steep = {
        fixed_point(-16, 0, -70, 0, 1, 0),
        fixed_point(0, 0, 0, 0, 1, 0),
        fixed_point(16, 0, 70, 0, 1, 0),
    };
    CHECK_EQ(mdt::fit_points(steep).slope, 2047);
    for (mdt::FitPoint& point : steep)
        point.base = -point.base;
    CHECK_EQ(mdt::fit_points(steep).slope, -2048);

    std::vector<mdt::FitPoint> scattered = {
        fixed_point(-1600, 0, 70, 0, 1, 0),
        fixed_point(-800, 0, -70, 0, 1, 0),
        fixed_point(800, 0, -70, 0, 1, 0),
        fixed_point(1600, 0, 70, 0, 1, 0),
    };
    CHECK_EQ(mdt::fit_points(scattered).chi2, 255);
}

// Seven open hits, two of them in layer 0: the highest tube is fitted as b+
TEST_CASE(fit_seven_open_signs) {
    auto tables = test::make_tables();
    std::vector<int> tubes = {40, 41, 112, 184, 256, 328, 400};
    std::vector<int> radii = {14, 22, 18, 26, 20, 24, 3};
    std::vector<int> signs = {1, -1, 1, -1, -1, 1, -1};
    std::vector<Placed> hits = place_wires(*tables, kIntercept, kSlope, tubes, radii, signs);

    std::vector<mdt::MatchedHit> matched;
    for (auto it = hits.rbegin(); it != hits.rend(); ++it)
        matched.push_back({uint16_t(it->tube), uint32_t(test::kT0 + it->radius)});
    mdt::EngineInput input = test::engine_input(*tables, kSlope, matched);
    mdt::EngineOutput out = mdt::engine_fixed(input);

    CHECK_EQ(out.segment.quality, mdt::kFit);
    CHECK_EQ(out.selected.size(), 7u);
    if (out.selected.size() != 7)
        return;
    for (size_t k = 0; k < 7; ++k)
        CHECK_EQ(input.hits[size_t(out.selected[k])].tube, tubes[k]);

    std::vector<bool> open(7, true);
    open[6] = false;
    hits[6].sign = 1;
    for (size_t k = 0; k < 7; ++k)
        CHECK_EQ(bool(out.open[k]), bool(open[k]));
    CHECK_EQ(out.sign[6], 1);

    double best = 0;
    double second = 0;
    std::vector<int> optimum = best_signs(hits, open, kSlope, best, second);
    CHECK(second > 4 * (best + 1));
    for (size_t k = 0; k < 6; ++k) {
        CHECK_EQ(optimum[k], signs[k]);
        CHECK_EQ(out.sign[k], signs[k]);
    }
}

// Random and extreme inputs inside the documented hit-value ranges must keep
// every sum inside its documented width.
TEST_CASE(fit_widths) {
    std::mt19937 random(2026);
    auto uniform = [&](int low, int high) {
        return std::uniform_int_distribution<int>(low, high)(random);
    };

    int64_t widest_caa = 0, widest_cax = 0, widest_cxx = 0, widest_k = 0, widest_score = 0;
    int widest_shift = 0;
    bool negative_k = false;
    for (int trial = 0; trial < 20000; ++trial) {
        bool extreme = trial % 2 == 0;
        int n = uniform(3, 16);
        int open = uniform(0, std::min(6, n));
        std::vector<mdt::FitPoint> points;
        for (int k = 0; k < n; ++k) {
            mdt::FitPoint point;
            point.z = extreme ? (uniform(0, 1) ? 16383 : -16383) : uniform(-16383, 16383);
            point.ru = extreme ? (uniform(0, 1) ? 1023 : -1023) : uniform(-1023, 1023);
            if (k < open) {
                point.open = true;
                point.rs = extreme ? 70 : uniform(0, 70);
                point.base = extreme ? (uniform(0, 1) ? -70 + point.rs : 71 - point.rs)
                                     : uniform(-70 + point.rs, 71 - point.rs);
            } else {
                point.sign = uniform(0, 1) ? 1 : -1;
                point.rs = uniform(0, 1100);
                int x = extreme ? (point.z > 0 ? 71 : -70) : uniform(-70, 71);
                point.base = x - point.sign * point.rs;
            }
            points.push_back(point);
        }

        mdt::FitResult fit = mdt::fit_points(points);
        widest_caa = std::max(widest_caa, fit.caa);
        widest_cax = std::max(widest_cax, std::abs(fit.cax));
        widest_cxx = std::max(widest_cxx, fit.cxx);
        widest_k = std::max(widest_k, fit.k);
        widest_score = std::max(widest_score, std::abs(fit.score));
        widest_shift = std::max(widest_shift, fit.shift);
        negative_k = negative_k || fit.k < 0;
    }
    CHECK(widest_caa <= 303000000);
    CHECK(widest_cax <= 19800000);
    CHECK(widest_cxx <= 1290000);
    CHECK(widest_k < (int64_t(1) << 49));
    CHECK(widest_score < (int64_t(1) << 38));
    CHECK(widest_shift <= 7);
    CHECK(!negative_k);
}
