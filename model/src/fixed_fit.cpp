// Sign-combination fit of the segment engine
#include "fixed_fit.h"

#include <algorithm>
#include <stdexcept>

namespace mdt {

namespace {

// Nearest integer, halves up, for a positive divisor
int64_t round_div(int64_t numerator, int64_t divisor) {
    int64_t scaled = 2 * numerator + divisor;
    int64_t twice = 2 * divisor;
    int64_t quotient = scaled / twice;
    if (scaled % twice != 0 && scaled < 0)
        --quotient;
    return quotient;
}

int64_t saturate(int64_t value, int64_t low, int64_t high) {
    return std::min(std::max(value, low), high);
}

int bit_length(int64_t value) {
    int bits = 0;
    while (value > 0) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

struct OpenHit {
    int64_t lever = 0;       // a'
    int64_t middle = 0;      // p
    int64_t half = 0;        // q
    size_t point = 0;
};

}  // namespace

FitResult fit_points(const std::vector<FitPoint>& points) {
    if (points.empty())
        throw std::invalid_argument("fit_points: no points");

    // hit values and plain sums
    int64_t n = int64_t(points.size());
    int64_t sa = 0;
    int64_t saa = 0;
    int64_t sx0 = 0;
    int64_t sax0 = 0;
    int64_t sxx0 = 0;
    std::vector<OpenHit> open;
    for (size_t k = 0; k < points.size(); ++k) {
        const FitPoint& point = points[k];
        int64_t a = point.open ? point.z : point.z - point.sign * point.ru;
        int64_t lever = shift_floor(a + 8, 4);
        int64_t x0 = point.open ? point.base : point.base + point.sign * point.rs;
        if (point.open)
            open.push_back({lever, point.base, point.rs, k});

        sa += lever;
        saa += lever * lever;
        sx0 += x0;
        sax0 += lever * x0;
        sxx0 += x0 * x0;
    }
    if (open.size() > 6)
        throw std::invalid_argument("fit_points: more than six open signs");

    int64_t caa = n * saa - sa * sa;
    int64_t cax0 = n * sax0 - sa * sx0;

    // shortened operands of the score
    int shift = std::max(0, (bit_length(caa) - 16 + 1) / 2);
    int64_t caa_short = caa >> (2 * shift);
    int64_t cax_short = saturate(shift_floor(cax0, shift), -(1 << 17), (1 << 17) - 1);
    size_t o = open.size();
    std::vector<int64_t> psi(o);
    std::vector<int64_t> linear(o);
    for (size_t j = 0; j < o; ++j) {
        int64_t lever_short = shift_floor(n * open[j].lever - sa, shift);
        int64_t middle_centred = n * open[j].middle - sx0;
        psi[j] = open[j].half * lever_short;
        linear[j] = caa_short * open[j].half * middle_centred - cax_short * psi[j];
    }

    // every combination, lowest J, ties to the lowest index
    FitResult fit;
    bool first = true;
    for (int c = 0; c < (1 << o); ++c) {
        int64_t score = 0;
        for (size_t j = 0; j < o; ++j) {
            int64_t alpha_j = (c >> j) & 1 ? -1 : 1;
            score += alpha_j * linear[j];
            for (size_t i = 0; i < j; ++i) {
                int64_t alpha_i = (c >> i) & 1 ? -1 : 1;
                score -= alpha_i * alpha_j * (caa_short * open[i].half * open[j].half + psi[i] * psi[j]);
            }
        }
        if (first || score < fit.score) {
            fit.score = score;
            fit.combination = c;
            first = false;
        }
    }
    fit.shift = shift;
    fit.caa = caa;

    // sums of the kept combination
    int64_t sx = sx0;
    int64_t sax = sax0;
    int64_t sxx = sxx0;
    fit.sign.resize(points.size());
    for (size_t k = 0; k < points.size(); ++k)
        fit.sign[k] = points[k].sign;
    for (size_t j = 0; j < o; ++j) {
        int64_t alpha = (fit.combination >> j) & 1 ? -1 : 1;
        sx += alpha * open[j].half;
        sax += alpha * open[j].half * open[j].lever;
        sxx += 2 * alpha * open[j].middle * open[j].half + open[j].half * open[j].half;
        fit.sign[open[j].point] = int(alpha);
    }
    fit.cxx = n * sxx - sx * sx;
    fit.cax = n * sax - sa * sx;
    fit.k = caa * fit.cxx - fit.cax * fit.cax;

    // solution
    if (caa > 0) {
        fit.slope = int16_t(saturate(round_div(2048 * fit.cax, caa), -2048, 2047));
        int64_t numerator = sx * caa - sa * fit.cax;
        fit.intercept = int32_t(saturate(round_div(numerator, n * caa), -32768, 32767));
        fit.chi2 = uint8_t(std::min<int64_t>(255, round_div(fit.k, 64 * n * caa)));
        fit.exact_intercept = double(numerator) / double(n * caa);
        fit.exact_slope = double(fit.cax) / (16.0 * double(caa));
    } else {
        fit.intercept = int32_t(round_div(sx, n));
        fit.chi2 = uint8_t(std::min<int64_t>(255, round_div(fit.cxx, 64 * n)));
        fit.exact_intercept = double(sx) / double(n);
    }
    return fit;
}

}  // namespace mdt
