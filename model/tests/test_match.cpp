// Region matching: arrival window, tube range, match window, format errors
#include <vector>

#include "fixed.h"
#include "harness.h"

namespace {

mdt::Config config() {
    mdt::Config c;
    c.pt_latency = 60;
    c.deadline = 26;
    c.lookback = 24;
    c.window = 1088;
    return c;
}

mdt::RegionEntry region(int lo, int hi) {
    mdt::RegionEntry entry;
    entry.tube_lo = uint16_t(lo);
    entry.tube_hi = uint16_t(hi);
    return entry;
}

mdt::Pretrigger pretrigger(int bcid) {
    mdt::Pretrigger p;
    p.bcid = uint16_t(bcid);
    return p;
}

mdt::StampedWord word(int tube, int t, int stamp) {
    mdt::HitWord hit;
    hit.tube = uint16_t(tube);
    hit.t = uint32_t(t);
    mdt::StampedWord w;
    w.word = mdt::pack_hit(hit);
    w.stamp = uint16_t(stamp);
    return w;
}

// Stamp of a word at q crossings from the nominal frame start
int stamp_at(int bcid, int q, const mdt::Config& c) {
    return ((bcid + c.pt_latency + q) % mdt::kOrbit + mdt::kOrbit) % mdt::kOrbit;
}

}  // namespace

TEST_CASE(match_arrival_edges) {
    mdt::Config c = config();
    int bcid = 1000;
    int t = 32 * bcid + 100;
    struct Edge {
        int q;
        bool used;
        bool late;
    };
    const Edge edges[] = {
        {-c.lookback - 1, false, false}, {-c.lookback, true, false},
        {c.deadline - 1, true, false},   {c.deadline, false, true},
        {c.deadline + 1, false, true},   {c.deadline + 2, false, false},
    };
    for (const Edge& edge : edges) {
        std::vector<mdt::StampedWord> words = {word(50, t, stamp_at(bcid, edge.q, c))};
        mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
        CHECK_EQ(result.hits.size(), edge.used ? 1u : 0u);
        CHECK_EQ(result.late, edge.late);
    }
}

TEST_CASE(match_edges_at_limits) {
    mdt::Config c = config();
    c.deadline = 30;
    c.lookback = 63;
    int bcid = 7;
    int t = 32 * bcid + 5;
    for (int q = -70; q <= 40; ++q) {
        std::vector<mdt::StampedWord> words = {word(3, t, stamp_at(bcid, q, c))};
        mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
        bool used = q >= -63 && q < 30;
        CHECK_EQ(result.hits.size(), used ? 1u : 0u);
        CHECK_EQ(result.late, q == 30 || q == 31);
    }
}

TEST_CASE(match_late_needs_a_match) {
    mdt::Config c = config();
    int bcid = 1000;
    int late_stamp = stamp_at(bcid, c.deadline, c);
    std::vector<mdt::StampedWord> words = {
        word(200, 32 * bcid + 10, late_stamp),             // outside the tubes
        word(50, 32 * bcid + c.window, late_stamp),        // outside the window
        word(432, 32 * bcid + 10, late_stamp),             // format error
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(40, 60), c);
    CHECK(result.hits.empty());
    CHECK(!result.late);
}

TEST_CASE(match_tube_range_and_window) {
    mdt::Config c = config();
    int bcid = 2000;
    int stamp = stamp_at(bcid, 0, c);
    int t = 32 * bcid;
    std::vector<mdt::StampedWord> words = {
        word(39, t, stamp), word(40, t, stamp), word(60, t, stamp), word(61, t, stamp),
        word(45, t + c.window - 1, stamp), word(46, t + c.window, stamp),
        word(47, t - 1, stamp),
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(40, 60), c);
    CHECK_EQ(result.hits.size(), 3u);
    if (result.hits.size() == 3) {
        CHECK_EQ(result.hits[0].tube, 40);
        CHECK_EQ(result.hits[1].tube, 60);
        CHECK_EQ(result.hits[2].tube, 45);
        CHECK_EQ(result.hits[2].d, uint32_t(c.window - 1));
    }
}

// bcid 3564 at N = 3563 would give d = 32 without the format rule
TEST_CASE(match_format_errors) {
    mdt::Config c = config();
    int bcid = 3563;
    int stamp = stamp_at(bcid, 0, c);
    std::vector<mdt::StampedWord> words = {
        word(432, 32 * bcid + 1, stamp),
        word(511, 32 * bcid + 2, stamp),
        word(10, 32 * 3564 + 0, stamp),
        word(11, 32 * 4095 + 31, stamp),
        word(12, 32 * bcid + 3, stamp),
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 511), c);
    CHECK_EQ(result.hits.size(), 1u);
    if (!result.hits.empty()) {
        CHECK_EQ(result.hits[0].tube, 12);
        CHECK_EQ(result.hits[0].d, 3u);
    }
}

TEST_CASE(match_reserved_bits_ignored) {
    mdt::Config c = config();
    int bcid = 500;
    mdt::StampedWord w = word(20, 32 * bcid + 9, stamp_at(bcid, 3, c));
    w.word |= 0x3Fu << 17;
    mdt::MatchResult result = mdt::match_region({w}, pretrigger(bcid), region(0, 431), c);
    CHECK_EQ(result.hits.size(), 1u);
}

TEST_CASE(match_hit_time_wraps) {
    mdt::Config c = config();
    int bcid = 3563;
    int stamp = stamp_at(bcid, 0, c);
    std::vector<mdt::StampedWord> words = {
        word(1, 32 * 3563 + 7, stamp),      // d = 7
        word(2, 32 * 0 + 3, stamp),         // d = 35 across the wrap
        word(3, 32 * 32 + 31, stamp),       // d = 32 * 33 + 31 = 1087
        word(4, 32 * 33, stamp),            // d = 1088, outside W
        word(5, 32 * 3562 + 31, stamp),     // before N, d near the orbit
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
    CHECK_EQ(result.hits.size(), 3u);
    if (result.hits.size() == 3) {
        CHECK_EQ(result.hits[0].d, 7u);
        CHECK_EQ(result.hits[1].d, 35u);
        CHECK_EQ(result.hits[2].d, 1087u);
    }
}

// N + P = 3567 wraps to stamp 3, so the lookback reaches back past 0
TEST_CASE(match_stamp_wraps) {
    mdt::Config c = config();
    int bcid = 3507;
    std::vector<mdt::StampedWord> words = {
        word(1, 32 * bcid, 3542),   // q = -25
        word(2, 32 * bcid, 3543),   // q = -24
        word(3, 32 * bcid, 3563),   // q = -4
        word(4, 32 * bcid, 0),      // q = -3
        word(5, 32 * bcid, 28),     // q = 25
        word(6, 32 * bcid, 29),     // q = 26, late
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
    CHECK_EQ(result.hits.size(), 4u);
    if (result.hits.size() == 4) {
        CHECK_EQ(result.hits[0].tube, 2);
        CHECK_EQ(result.hits[1].tube, 3);
        CHECK_EQ(result.hits[2].tube, 4);
        CHECK_EQ(result.hits[3].tube, 5);
    }
    CHECK(result.late);
}

// Both wraps in one region: N = 3540, P = 60, L = 40
TEST_CASE(match_both_wraps) {
    mdt::Config c = config();
    c.lookback = 40;
    int bcid = 3540;
    std::vector<mdt::StampedWord> words = {
        word(8, 32 * 3563 + 4, 3562),   // q = -38
        word(9, 32 * 0 + 6, 5),         // q = -31
        word(10, 32 * 1 + 6, 3559),     // q = -41, before the lookback
    };
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
    CHECK_EQ(result.hits.size(), 2u);
    if (result.hits.size() == 2) {
        CHECK_EQ(result.hits[0].d, uint32_t(23 * 32 + 4));
        CHECK_EQ(result.hits[1].d, uint32_t(24 * 32 + 6));
    }
}

TEST_CASE(match_keeps_arrival_order) {
    mdt::Config c = config();
    int bcid = 100;
    int stamp = stamp_at(bcid, 0, c);
    std::vector<mdt::StampedWord> words;
    const int tubes[] = {300, 12, 12, 150, 7, 431, 0};
    for (int i = 0; i < 7; ++i)
        words.push_back(word(tubes[i], 32 * bcid + 50 - i, stamp + i % 2));
    mdt::MatchResult result = mdt::match_region(words, pretrigger(bcid), region(0, 431), c);
    CHECK_EQ(result.hits.size(), 7u);
    for (size_t i = 0; i < result.hits.size() && i < 7; ++i) {
        CHECK_EQ(result.hits[i].tube, tubes[i]);
        CHECK_EQ(result.hits[i].d, uint32_t(50 - int(i)));
    }
}
