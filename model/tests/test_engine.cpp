// Segment engine: peak, selection, order independence and quality codes
#include <algorithm>
#include <cmath>
#include <random>
#include <vector>

#include "chamber.h"
#include "fixed.h"
#include "harness.h"

using test::TrackHit;

namespace {

struct Outcome {
    mdt::Segment segment;
    std::vector<int> tube;
    std::vector<uint32_t> d;
    std::vector<int> sign;
    std::vector<bool> open;
    double intercept_mm = 0;
    double slope_corr = 0;
};

Outcome outcome(const mdt::EngineInput& input) {
    mdt::EngineOutput out = mdt::engine_fixed(input);
    Outcome o;
    o.segment = out.segment;
    for (size_t i = 0; i < out.selected.size(); ++i) {
        const mdt::MatchedHit& hit = input.hits[size_t(out.selected[i])];
        o.tube.push_back(hit.tube);
        o.d.push_back(hit.d);
    }
    o.sign = out.sign;
    o.open = out.open;
    o.intercept_mm = out.intercept_mm;
    o.slope_corr = out.slope_corr;
    return o;
}

bool same(const Outcome& a, const Outcome& b) {
    const mdt::Segment& s = a.segment;
    const mdt::Segment& t = b.segment;
    return s.bcid == t.bcid && s.region == t.region && s.intercept == t.intercept &&
           s.slope_corr == t.slope_corr && s.chi2 == t.chi2 && s.hits == t.hits &&
           s.quality == t.quality && a.tube == b.tube && a.d == b.d && a.sign == b.sign &&
           a.open == b.open && a.intercept_mm == b.intercept_mm && a.slope_corr == b.slope_corr;
}

// The given order, its reverse, tube order and 40 shuffles must all agree
int order_mismatches(mdt::EngineInput input) {
    Outcome reference = outcome(input);
    std::vector<mdt::MatchedHit> hits = input.hits;
    std::mt19937 random(12345);
    int mismatches = 0;
    for (int trial = 0; trial < 43; ++trial) {
        if (trial == 0)
            std::reverse(hits.begin(), hits.end());
        else if (trial == 1)
            std::sort(hits.begin(), hits.end(), [](const mdt::MatchedHit& a, const mdt::MatchedHit& b) {
                return a.tube != b.tube ? a.tube < b.tube : a.d < b.d;
            });
        else
            std::shuffle(hits.begin(), hits.end(), random);
        input.hits = hits;
        if (!same(outcome(input), reference))
            ++mismatches;
    }
    return mismatches;
}

std::vector<TrackHit> layers_only(const std::vector<TrackHit>& hits, int first, int last) {
    std::vector<TrackHit> out;
    for (const TrackHit& hit : hits) {
        int layer = hit.hit.tube / test::kTubesPerLayer;
        if (layer >= first && layer <= last)
            out.push_back(hit);
    }
    return out;
}

// Noise hits in the three middle columns, whose bases stay inside the road
// around yref = 0 for slopes up to 0.5. Past 18 hits the tubes repeat.
std::vector<mdt::MatchedHit> noise(int count) {
    std::vector<mdt::MatchedHit> out;
    for (int i = 0; i < count; ++i) {
        mdt::MatchedHit hit;
        hit.tube = uint16_t(test::tube_number(i % 6, 35 + (i / 6) % 3));
        hit.d = uint32_t(test::kT0 + 90 + 71 * i);
        out.push_back(hit);
    }
    return out;
}

void check_track(double intercept_mm, double slope, double slope_error) {
    auto tables = test::make_tables();
    std::vector<TrackHit> track = test::track_hits(intercept_mm, slope);
    CHECK_EQ(track.size(), 6u);

    mdt::EngineInput input = test::engine_input(*tables, slope + slope_error, test::plain(track));
    input.region.yref = test::lu(50 * std::round(intercept_mm / 50));
    Outcome o = outcome(input);
    CHECK_EQ(o.segment.quality, mdt::kFit);
    CHECK_EQ(o.segment.hits, 6);
    CHECK_EQ(o.tube.size(), 6u);
    if (o.tube.size() != track.size() || o.sign.size() != track.size())
        return;

    int first_multilayer = 0;
    for (size_t i = 0; i < track.size(); ++i) {
        CHECK_EQ(o.tube[i], track[i].hit.tube);
        CHECK_EQ(o.sign[i], track[i].sign);
        first_multilayer += o.tube[i] < 3 * test::kTubesPerLayer ? 1 : 0;
    }
    CHECK_EQ(first_multilayer, 3);

    // fitted values against the true track
    double slope_field = (slope - input.pretrigger.slope / 16384.0) * 32768;
    CHECK(std::fabs(o.segment.intercept + input.region.yref - intercept_mm / mdt::kLengthUnitMm) <= 1.0);
    CHECK(std::fabs(o.intercept_mm - intercept_mm) < 0.01);
    CHECK(std::fabs(o.segment.slope_corr - slope_field) <= 5.0);
    CHECK(o.segment.chi2 <= 1);
}

}  // namespace

// Both multilayers fall in one peak only with the origin at the chamber middle
TEST_CASE(engine_three_plus_three) {
    for (double slope : {0.3, 0.8, -0.3, -0.8}) {
        check_track(12.345, slope, 0.0);
        check_track(-151.7, slope, 0.0);
        check_track(12.345, slope, 0.002);
        check_track(-151.7, slope, -0.002);
    }
}

TEST_CASE(engine_order_with_overflow) {
    auto tables = test::make_tables();
    std::vector<mdt::MatchedHit> hits = test::plain(test::track_hits(20.0, 0.3));
    for (const mdt::MatchedHit& hit : noise(11))
        hits.push_back(hit);
    CHECK_EQ(hits.size(), 17u);

    mdt::EngineInput input = test::engine_input(*tables, 0.3, hits);
    Outcome o = outcome(input);
    CHECK_EQ(o.segment.quality, mdt::kOverflow);
    CHECK_EQ(o.segment.hits, 17);
    CHECK_EQ(o.segment.intercept, 0);
    CHECK_EQ(o.segment.chi2, 0);
    CHECK_EQ(order_mismatches(input), 0);

    // sixteen still fit
    input.hits.pop_back();
    CHECK_EQ(outcome(input).segment.quality, mdt::kFit);
    CHECK_EQ(order_mismatches(input), 0);
}

TEST_CASE(engine_order_with_duplicate_tubes) {
    auto tables = test::make_tables();
    std::vector<TrackHit> track = test::track_hits(33.3, 0.3);
    CHECK_EQ(track.size(), 6u);
    if (track.size() != 6)
        return;

    // a second, later hit in the tube of layer 4 whose candidate is still in the peak
    mdt::MatchedHit later = track[4].hit;
    later.d += 6;
    mdt::MatchedHit copy = track[1].hit;

    std::vector<mdt::MatchedHit> hits = test::plain(track);
    hits.insert(hits.begin(), later);
    hits.push_back(copy);
    for (const mdt::MatchedHit& hit : noise(4))
        hits.push_back(hit);

    mdt::EngineInput input = test::engine_input(*tables, 0.3, hits);
    Outcome o = outcome(input);
    CHECK_EQ(o.segment.hits, 6);
    CHECK(o.d.size() == 6 && o.d[4] == track[4].hit.d);
    CHECK_EQ(order_mismatches(input), 0);

    // without the earlier hit the later one is selected, so the rule above decided
    std::vector<mdt::MatchedHit> without;
    for (const mdt::MatchedHit& hit : hits)
        if (!(hit.tube == track[4].hit.tube && hit.d == track[4].hit.d))
            without.push_back(hit);
    mdt::EngineInput alone = test::engine_input(*tables, 0.3, without);
    Outcome a = outcome(alone);
    CHECK(a.d.size() == 6 && a.d[4] == later.d);
}

// Two three-hit tracks, one per multilayer, give equal counts in two places
TEST_CASE(engine_order_with_tied_peaks) {
    auto tables = test::make_tables();
    for (int swap = 0; swap < 2; ++swap) {
        double low = 12.3;
        double high = 57.7;
        std::vector<TrackHit> first = layers_only(test::track_hits(swap ? high : low, 0.3), 0, 2);
        std::vector<TrackHit> second = layers_only(test::track_hits(swap ? low : high, 0.3), 3, 5);
        CHECK_EQ(first.size(), 3u);
        CHECK_EQ(second.size(), 3u);

        std::vector<mdt::MatchedHit> hits = test::plain(first);
        for (const TrackHit& hit : second)
            hits.push_back(hit.hit);
        mdt::EngineInput input = test::engine_input(*tables, 0.3, hits);
        Outcome o = outcome(input);

        const std::vector<TrackHit>& expected = swap ? second : first;
        CHECK_EQ(o.segment.quality, mdt::kFit);
        CHECK_EQ(o.segment.hits, 3);
        CHECK_EQ(o.tube.size(), 3u);
        for (size_t i = 0; i < o.tube.size() && i < expected.size(); ++i)
            CHECK_EQ(o.tube[i], expected[i].hit.tube);
        CHECK_EQ(order_mismatches(input), 0);
    }
}

TEST_CASE(engine_quality_codes) {
    auto tables = test::make_tables();
    std::vector<mdt::MatchedHit> track = test::plain(test::track_hits(-40.0, 0.5));
    mdt::EngineInput input = test::engine_input(*tables, 0.5, track);

    CHECK_EQ(mdt::engine_fixed(input).segment.quality, mdt::kFit);
    input.late = true;
    CHECK_EQ(mdt::engine_fixed(input).segment.quality, mdt::kFitLate);
    input.lane_error = true;
    CHECK_EQ(mdt::engine_fixed(input).segment.quality, mdt::kFitLaneError);

    mdt::Segment segment = mdt::engine_fixed(input).segment;
    CHECK_EQ(segment.bcid, 1234);
    CHECK_EQ(segment.region, 17);

    // too few hits keeps the count and clears the rest
    mdt::EngineInput two = test::engine_input(*tables, 0.5, {track[0], track[4]});
    two.late = true;
    segment = mdt::engine_fixed(two).segment;
    CHECK_EQ(segment.quality, mdt::kTooFewHits);
    CHECK_EQ(segment.hits, 2);
    CHECK_EQ(segment.intercept, 0);
    CHECK_EQ(segment.slope_corr, 0);
    CHECK_EQ(segment.chi2, 0);

    mdt::EngineInput none = test::engine_input(*tables, 0.5, {});
    segment = mdt::engine_fixed(none).segment;
    CHECK_EQ(segment.quality, mdt::kTooFewHits);
    CHECK_EQ(segment.hits, 0);

    // overflow saturates the count at 31
    std::vector<mdt::MatchedHit> many = noise(40);
    mdt::EngineInput crowded = test::engine_input(*tables, 0.5, many);
    crowded.late = true;
    segment = mdt::engine_fixed(crowded).segment;
    CHECK_EQ(segment.quality, mdt::kOverflow);
    CHECK_EQ(segment.hits, 31);

    input.unsynced = true;
    segment = mdt::engine_fixed(input).segment;
    CHECK_EQ(segment.quality, mdt::kUnsynced);
    CHECK_EQ(segment.hits, 0);
    CHECK_EQ(segment.intercept, 0);
    CHECK_EQ(segment.bcid, 1234);
}

namespace {

struct KnownTube {
    int tube;
    int32_t y;
    int32_t z;
    uint16_t t0;
    uint32_t d;
};

struct KnownCase {
    int16_t slope;
    int32_t yref;
    std::vector<KnownTube> tubes;
    int hits;
    int intercept;
    int slope_corr;
    int chi2;
};

mdt::Segment known_answer(const KnownCase& known) {
    auto tables = test::make_tables();
    for (int k = 0; k < mdt::kRtEntries; ++k)
        tables->rt[size_t(k)] = uint16_t(k);

    std::vector<mdt::MatchedHit> hits;
    for (const KnownTube& entry : known.tubes) {
        tables->tube[size_t(entry.tube)] = {entry.y, entry.z, entry.t0};
        hits.push_back({uint16_t(entry.tube), entry.d});
    }
    mdt::EngineInput input = test::engine_input(*tables, 0, hits);
    input.pretrigger.slope = known.slope;
    input.region.yref = known.yref;
    input.road = 8191;
    return mdt::engine_fixed(input).segment;
}

}  // namespace

// The expected fields were worked out from the formulas of the specification
// and the fit arithmetic, separately from this model, with r(t) the identity
// and the road at 8191 LU. The first eight cases put M z / 2^14 on a half,
// drift times below t0 and an odd bit length of Caa. The next ten move one
// candidate across the bin edges 3 and 6 mm above and below yref, which lie
// exactly on the LU/4 grid. The next three have every base at the road limit
// and the largest rs, down to bin -158. In the last one, wires 16 LU apart in
// z give a slope steep enough to saturate the intercept inside the road.
TEST_CASE(engine_known_answers) {
    const std::vector<KnownCase> cases = {
        {7373, 1000, {{10, 206, -8192, 167, 789}, {83, 315, -6459, 137, 147},
                      {156, 1406, -4726, 115, 409}, {229, 5083, 4726, 84, 316},
                      {302, 6108, 6459, 78, 86}, {375, 7322, 8192, 85, 473},
                      {400, 3186, 5226, 140, 625}, {401, -2600, 6630, 173, 886}},
                     6, 2210, -1, 0},
        {-11473, 1000, {{10, 4444, -8192, 76, 496}, {83, 3756, -6459, 157, 167},
                        {156, 2446, -4726, 67, 136}, {229, -3696, 4726, 60, 379},
                        {302, -5315, 6459, 86, 99}, {375, -6485, 8192, 66, 88},
                        {400, 13482, -8699, 157, 702}, {401, -5805, 4831, 67, 540}},
                       6, -1778, 8, 0},
        {18019, 7000, {{10, 3252, -8192, 152, 207}, {83, 5248, -6459, 114, 119},
                       {156, 6624, -4726, 100, 452}, {229, 18119, 4726, 190, 577},
                       {302, 19464, 6459, 69, 78}, {375, 21029, 8192, 141, 362},
                       {400, 4904, 4880, 194, 168}, {401, 10733, -3186, 120, 236}},
                      6, 5346, 7, 0},
        {-1839, 7000, {{10, 9200, -8192, 148, 186}, {83, 9046, -6459, 154, 158},
                       {156, 7896, -4726, 113, 1056}, {229, 7789, 4726, 199, 196},
                       {302, 7655, 6459, 98, 174}, {375, 7389, 8192, 72, 67}},
                      6, 1314, -18, 2},
        {7659, -2000, {{10, -13747, -7900, 118, 982}, {83, -11631, -6459, 88, 523},
                       {156, -10413, -4726, 187, 185}, {229, -6709, 4726, 68, 185},
                       {302, -6981, 6459, 177, 1045}, {375, -5076, 7999, 149, 348}},
                      5, -7067, 131, 0},
        {11206, -6000, {{10, -19550, -8192, 116, 157}, {83, -18286, -6459, 66, 173},
                        {156, -17222, -4726, 122, 129}, {229, -10697, 4726, 162, 219},
                        {302, -7808, 6459, 170, 357}, {375, -8327, 8192, 109, 108}},
                       5, -7980, 98, 27},
        {-3320, 10000, {{10, 12614, -8000, 110, 137}, {83, 12751, -6459, 169, 642},
                        {156, 11897, -4726, 165, 178}, {229, 9276, 4726, 145, 140},
                        {302, 9599, 6459, 156, 157}, {375, 8348, 7999, 114, 112}},
                       4, 933, -131, 0},
        {4871, 9000, {{10, 7310, -7900, 123, 153}, {83, 7311, -6459, 123, 560},
                      {156, 8265, -4726, 115, 127}, {229, 11035, 4726, 100, 129},
                      {302, 10978, 6459, 92, 91}, {375, 11992, 7999, 102, 139}},
                     5, 672, -77, 0},
        {7373, 1000, {{20, -2058, -8192, 100, 400}, {92, -2056, -6459, 100, 510},
                      {164, -257, -4726, 100, 620}, {236, 2736, 4726, 100, 730},
                      {308, 5018, 6459, 100, 840}, {400, 2166, 3000, 90, 440}},
                     5, 300, 0, 0},
        {7373, 1000, {{20, -2058, -8192, 100, 400}, {92, -2056, -6459, 100, 510},
                      {164, -257, -4726, 100, 620}, {236, 2736, 4726, 100, 730},
                      {308, 5018, 6459, 100, 840}, {400, 2168, 3004, 90, 440}},
                     6, 282, -61, 119},
        {7373, 1000, {{20, -2058, -8192, 100, 400}, {92, -2056, -6459, 100, 510},
                      {164, -257, -4726, 100, 620}, {236, 2736, 4726, 100, 730},
                      {308, 5018, 6459, 100, 840}, {400, 2167, 3001, 90, 440}},
                     6, 282, -60, 117},
        {7373, 1000, {{20, -2058, -8192, 100, 400}, {92, -2056, -6459, 100, 510},
                      {164, -257, -4726, 100, 620}, {236, 2736, 4726, 100, 730},
                      {308, 5018, 6459, 100, 840}, {400, 2366, 3000, 90, 440}},
                     6, 318, 61, 119},
        {7373, 1000, {{20, -2058, -8192, 100, 400}, {92, -2056, -6459, 100, 510},
                      {164, -257, -4726, 100, 620}, {236, 2736, 4726, 100, 730},
                      {308, 5018, 6459, 100, 840}, {400, 2368, 3004, 90, 440}},
                     5, 300, 0, 0},
        {-11473, -2000, {{20, 2565, -6459, 100, 380}, {92, 533, -4726, 100, 490},
                         {164, -4999, 4726, 100, 600}, {236, -7568, 6459, 100, 710},
                         {308, -7158, 8192, 100, 820}, {10, 209, -2994, 110, 530}},
                        5, -300, -1, 0},
        {-11473, -2000, {{20, 2565, -6459, 100, 380}, {92, 533, -4726, 100, 490},
                         {164, -4999, 4726, 100, 600}, {236, -7568, 6459, 100, 710},
                         {308, -7158, 8192, 100, 820}, {10, 212, -2998, 110, 530}},
                        6, -318, 65, 117},
        {-11473, -2000, {{20, 2565, -6459, 100, 380}, {92, 533, -4726, 100, 490},
                         {164, -4999, 4726, 100, 600}, {236, -7568, 6459, 100, 710},
                         {308, -7158, 8192, 100, 820}, {10, 409, -2994, 110, 530}},
                        6, -282, -67, 115},
        {-11473, -2000, {{20, 2565, -6459, 100, 380}, {92, 533, -4726, 100, 490},
                         {164, -4999, 4726, 100, 600}, {236, -7568, 6459, 100, 710},
                         {308, -7158, 8192, 100, 820}, {10, 412, -2998, 110, 530}},
                        5, -300, -1, 0},
        {-11473, -2000, {{20, 2565, -6459, 100, 380}, {92, 533, -4726, 100, 490},
                         {164, -4999, 4726, 100, 600}, {236, -7568, 6459, 100, 710},
                         {308, -7158, 8192, 100, 820}, {10, 413, -2999, 110, 530}},
                        5, -300, -1, 0},
        {-32768, -3000, {{30, 21575, -8192, 100, 1123}, {102, -4261, 4726, 100, 1110},
                         {174, -11193, 8192, 100, 1100}, {246, 14643, -4726, 100, 1123}},
                        4, 5927, 102, 2},
        {-32768, 3000, {{30, 11193, -8192, 100, 1123}, {102, -14643, 4726, 100, 1110},
                        {174, -21575, 8192, 100, 1100}, {246, 4261, -4726, 100, 1123}},
                       4, -10455, 102, 2},
        {32767, 3000, {{30, -21574, -8192, 100, 1123}, {102, 4261, 4726, 100, 1110},
                       {174, 11193, 8192, 100, 1100}, {246, -14643, -4726, 100, 1123}},
                      4, -10461, 102, 2},
        {0, 0, {{10, 2800, 16000, 100, 300}, {83, 2800, 16000, 100, 300}, {156, 2750, 16016, 100, 300}},
         3, 32767, -2048, 0},
    };
    for (const KnownCase& known : cases) {
        mdt::Segment segment = known_answer(known);
        CHECK_EQ(segment.quality, mdt::kFit);
        CHECK_EQ(segment.hits, known.hits);
        CHECK_EQ(segment.intercept, known.intercept);
        CHECK_EQ(segment.slope_corr, known.slope_corr);
        CHECK_EQ(segment.chi2, known.chi2);
    }
}

namespace {

// Tube entries with slope 0, so every base equals the wire y
mdt::EngineInput road_input(mdt::ChamberTables& tables, const std::vector<int32_t>& offsets, int road) {
    std::vector<mdt::MatchedHit> hits;
    for (size_t i = 0; i < offsets.size(); ++i) {
        int tube = int(i) * 20;
        tables.tube[size_t(tube)].y = 1000 + offsets[i];
        hits.push_back({uint16_t(tube), uint32_t(test::kT0 + 200)});
    }
    mdt::EngineInput input = test::engine_input(tables, 0, hits);
    input.region.yref = 1000;
    input.road = road;
    return input;
}

}  // namespace

// Sixteen hits inside the road and one probe: the probe overflows the region
// only when it is inside too
TEST_CASE(engine_road_edges) {
    auto tables = test::make_tables();
    const int road = 500;
    struct Probe {
        int32_t offset;
        bool inside;
    };
    const Probe probes[] = {{500, true}, {501, false}, {-500, true}, {-501, false}};
    for (const Probe& probe : probes) {
        std::vector<int32_t> offsets;
        for (int i = 0; i < 16; ++i)
            offsets.push_back(-400 + 50 * i);
        offsets.push_back(probe.offset);
        mdt::Segment segment = mdt::engine_fixed(road_input(*tables, offsets, road)).segment;
        CHECK_EQ(segment.quality == mdt::kOverflow, probe.inside);
        if (probe.inside)
            CHECK_EQ(segment.hits, 17);
    }

    std::vector<int32_t> offsets = {0, 0, 1, -1, 2};
    mdt::EngineOutput out = mdt::engine_fixed(road_input(*tables, offsets, 0));
    CHECK_EQ(out.selected.size(), 2u);
    CHECK_EQ(out.segment.hits, 2);
}

// A steep track with fourteen background hits a few columns away: the road
// keeps the region below the overflow limit
TEST_CASE(engine_road_keeps_track) {
    auto tables = test::make_tables();
    const double intercept_mm = 21.7;
    const double slope = 0.8;
    std::vector<TrackHit> track = test::track_hits(intercept_mm, slope);
    CHECK_EQ(track.size(), 6u);

    std::vector<mdt::MatchedHit> hits = test::plain(track);
    for (size_t i = 0; i < track.size(); ++i) {
        for (int shift : {6, -6, 9}) {
            if (hits.size() >= 20)
                break;
            mdt::MatchedHit background = track[i].hit;
            background.tube = uint16_t(background.tube + shift);
            background.d = uint32_t(test::kT0 + 100 + 37 * int(i));
            hits.push_back(background);
        }
    }
    CHECK_EQ(hits.size(), 20u);

    mdt::EngineInput input = test::engine_input(*tables, slope, hits);
    input.region.yref = test::lu(intercept_mm);
    input.road = mdt::Config().road;
    mdt::EngineOutput out = mdt::engine_fixed(input);
    CHECK_EQ(out.segment.quality, mdt::kFit);
    CHECK_EQ(out.segment.hits, 6);
    CHECK(std::abs(out.segment.intercept) <= 1);
    CHECK_EQ(order_mismatches(input), 0);

    input.road = 65535;
    CHECK_EQ(mdt::engine_fixed(input).segment.quality, mdt::kOverflow);
}
