// Unit testbench of the engine peak search: order, reset and latency checks
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vmdt_engine_peak.h"
#include "verilated.h"

namespace {

struct Hit {
    int plus = 0;     // bin + 162
    int minus = 0;
};

struct Expected {
    int peak = 162;
    unsigned window_plus = 0;
    unsigned window_minus = 0;
};

// The rule of the model: every candidate bin b scores the candidates in b
// and b + 1, the highest score wins and ties go to the lowest bin
Expected reference(const std::vector<Hit>& hits) {
    std::vector<int> bins;
    for (const Hit& hit : hits) {
        bins.push_back(hit.plus);
        bins.push_back(hit.minus);
    }
    Expected out;
    int best = 0;
    for (int bin : bins) {
        int count = 0;
        for (int other : bins)
            count += other == bin || other == bin + 1;
        if (count > best || (count == best && bin < out.peak)) {
            best = count;
            out.peak = bin;
        }
    }
    for (size_t slot = 0; slot < hits.size(); ++slot) {
        if (hits[slot].plus == out.peak || hits[slot].plus == out.peak + 1)
            out.window_plus |= 1u << slot;
        if (hits[slot].minus == out.peak || hits[slot].minus == out.peak + 1)
            out.window_minus |= 1u << slot;
    }
    return out;
}

struct Result {
    int peak = -1;
    unsigned window_plus = 0;
    unsigned window_minus = 0;
    int latency = -1;        // from the last store to the peak, in cycles
    int test_cycles = -1;
};

class Bench {
public:
    Bench() { top.clk = 0; top.clear = 0; top.store = 0; top.eval(); }

    void tick() {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
        ++cycles;
    }

    void clear(int length, bool store_too) {
        top.clear = 1;
        top.store = store_too;
        for (int i = 0; i < length; ++i)
            tick();
        top.clear = 0;
        top.store = 0;
        ++clears;
        clears += length - 1;
    }

    void store(int slot, const Hit& hit) {
        top.store = 1;
        top.slot = slot;
        top.bin_plus = hit.plus;
        top.bin_minus = hit.minus;
        tick();
        top.store = 0;
    }

    void idle(int length) {
        for (int i = 0; i < length; ++i)
            tick();
    }

    // Stores the hits with the given gaps and waits for the peak and the
    // window flags
    Result run(const std::vector<Hit>& hits, const std::vector<int>& gaps) {
        Result result;
        for (size_t slot = 0; slot < hits.size(); ++slot) {
            idle(gaps[slot]);
            store(int(slot), hits[slot]);
        }
        int waited = 0;
        while (top.busy && waited < 50) {
            tick();
            ++waited;
        }
        if (top.busy)
            return result;
        result.latency = hits.empty() ? 0 : waited + 1;
        result.peak = int(top.peak_bin) - int(top.peak_lower);
        // the window flags follow the peak behind the stores
        int scan = 0;
        while (top.test_busy && scan < 40) {
            tick();
            ++scan;
        }
        result.test_cycles = scan;
        result.window_plus = top.window_plus;
        result.window_minus = top.window_minus;
        return result;
    }

    Vmdt_engine_peak top;
    long cycles = 0;
    long clears = 0;
};

struct Score {
    int passed = 0;
    int failed = 0;
    int shown = 0;

    void check(bool good, const std::string& what) {
        if (good) {
            ++passed;
            return;
        }
        ++failed;
        if (shown++ < 10)
            std::printf("FAIL %s\n", what.c_str());
    }
};

std::string describe(const std::vector<Hit>& hits, const Result& got, const Expected& want) {
    std::string text = "hits";
    for (const Hit& hit : hits)
        text += " " + std::to_string(hit.plus) + "/" + std::to_string(hit.minus);
    char line[160];
    std::snprintf(line, sizeof line, ": peak %d windows %04x %04x, expected %d %04x %04x", got.peak,
                  got.window_plus, got.window_minus, want.peak, want.window_plus, want.window_minus);
    return text + line;
}

bool same(const Result& got, const Expected& want) {
    return got.peak == want.peak && got.window_plus == want.window_plus && got.window_minus == want.window_minus;
}

// Hits crowded into a few bins, so that windows tie, both candidates of a
// hit share a window, and bins 0 and 327 are reached
std::vector<Hit> crowded_hits(std::mt19937& random) {
    std::uniform_int_distribution<int> count(1, 16);
    std::uniform_int_distribution<int> centre(0, 327);
    std::uniform_int_distribution<int> spread(0, 6);
    std::uniform_int_distribution<int> coin(0, 9);
    int middle = centre(random);
    if (coin(random) == 0)
        middle = coin(random) < 5 ? 1 : 326;
    std::vector<Hit> hits(size_t(count(random)));
    for (Hit& hit : hits) {
        int width = spread(random);
        std::uniform_int_distribution<int> near(-width, width);
        hit.plus = std::clamp(middle + near(random), 0, 327);
        hit.minus = std::clamp(hit.plus - spread(random) / 2, 0, 327);
        if (coin(random) == 0)
            hit.minus = std::clamp(middle + near(random), 0, 327);
        if (coin(random) == 0)
            hit.plus = centre(random);
    }
    return hits;
}

std::vector<int> random_gaps(std::mt19937& random, size_t count) {
    std::uniform_int_distribution<int> pick(0, 5);
    std::vector<int> gaps(count);
    for (int& gap : gaps)
        gap = pick(random) < 3 ? 0 : pick(random);
    return gaps;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    int sets = 3000;
    int orders = 8;
    int reset_regions = 3000;
    unsigned seed = 1;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string arg = argv[i];
        if (arg == "--sets")
            sets = std::atoi(argv[i + 1]);
        else if (arg == "--orders")
            orders = std::atoi(argv[i + 1]);
        else if (arg == "--reset-regions")
            reset_regions = std::atoi(argv[i + 1]);
        else if (arg == "--seed")
            seed = unsigned(std::atoi(argv[i + 1]));
    }
    std::mt19937 random(seed);
    Bench bench;
    Score score;
    bench.clear(2, false);

    // Order: every set in several arrival orders and spacings, each compared
    // with the rule. Latency is checked on the same runs.
    int order_runs = 0, order_mismatch = 0, first_mismatch = 0, order_disagree = 0, worst_latency = 0, worst_test = 0;
    long late_scans = 0;
    for (int set = 0; set < sets; ++set) {
        std::vector<Hit> hits = crowded_hits(random);
        Result first;
        for (int order = 0; order < orders; ++order) {
            std::vector<Hit> shuffled = hits;
            if (order > 0)
                std::shuffle(shuffled.begin(), shuffled.end(), random);
            std::vector<int> gaps = random_gaps(random, shuffled.size());
            if (order == 1)
                std::fill(gaps.begin(), gaps.end(), 0);
            Expected want_here = reference(shuffled);
            bench.clear(1, false);
            Result got = bench.run(shuffled, gaps);
            ++order_runs;
            worst_latency = std::max(worst_latency, got.latency);
            worst_test = std::max(worst_test, got.test_cycles);
            late_scans += got.test_cycles > 1;
            if (!same(got, want_here)) {
                ++order_mismatch;
                first_mismatch += order == 0;
                score.check(false, "order " + std::to_string(order) + " of set " + std::to_string(set) + ": " +
                                       describe(shuffled, got, want_here));
            }
            if (order == 0)
                first = got;
            else if (got.peak != first.peak)
                ++order_disagree;
            score.check(got.latency >= 0 && got.latency <= 4,
                        "peak " + std::to_string(got.latency) + " cycles after the last candidate");
        }
    }
    std::printf("order: %d sets in %d orders each, %d runs, %d mismatched (%d in the first order), "
                "%d peaks differ from the first order\n",
                sets, orders, order_runs, order_mismatch, first_mismatch, order_disagree);
    std::printf("latency: peak at most %d cycles after the last candidate, window flags at most %d cycles after the peak\n",
                worst_latency, worst_test);
    std::printf("window flags: %ld of %d runs needed more than one cycle after the peak\n", late_scans, order_runs);
    score.check(order_runs == sets * orders && order_mismatch == 0 && order_disagree == 0,
                "every order gives the same peak and windows as the rule");

    // Reset: regions aborted at random points, clears held for several
    // cycles and clears that coincide with a store, over more than two turns
    // of the region tag. Every region that completes is compared.
    std::uniform_int_distribution<int> chance(0, 99);
    std::uniform_int_distribution<int> hold(1, 6);
    int completed = 0, aborted = 0, reset_mismatch = 0;
    long start_clears = bench.clears;
    for (int region = 0; region < reset_regions; ++region) {
        std::vector<Hit> hits = crowded_hits(random);
        std::vector<int> gaps = random_gaps(random, hits.size());
        bool abort = chance(random) < 40;
        bench.clear(chance(random) < 20 ? hold(random) : 1, chance(random) < 30);
        if (abort) {
            std::uniform_int_distribution<int> where(0, int(hits.size()));
            int stop = where(random);
            for (int slot = 0; slot < stop; ++slot) {
                bench.idle(gaps[size_t(slot)]);
                bench.store(slot, hits[size_t(slot)]);
            }
            bench.idle(chance(random) % 4);
            ++aborted;
            continue;
        }
        Result got = bench.run(hits, gaps);
        Expected want = reference(hits);
        ++completed;
        if (!same(got, want)) {
            ++reset_mismatch;
            score.check(false, "region " + std::to_string(region) + " after resets: " + describe(hits, got, want));
        }
    }
    long reset_clears = bench.clears - start_clears;

    // A full region, then exactly 255 clears, so that the next region has
    // the same tag, and the same bins again
    int wrap_mismatch = 0;
    for (int round = 0; round < 20; ++round) {
        std::vector<Hit> hits = crowded_hits(random);
        bench.clear(1, false);
        Result got = bench.run(hits, std::vector<int>(hits.size(), 0));
        for (int i = 0; i < 255; ++i)
            bench.clear(1, false);
        std::vector<Hit> again = crowded_hits(random);
        for (size_t i = 0; i < again.size() && i < hits.size(); ++i)
            again[i].plus = hits[i].plus;
        again.resize(std::min(again.size(), size_t(3)));
        bench.clear(1, false);
        got = bench.run(again, std::vector<int>(again.size(), 1));
        Expected want = reference(again);
        if (!same(got, want)) {
            ++wrap_mismatch;
            score.check(false, "region after 256 clears: " + describe(again, got, want));
        }
    }
    std::printf("reset: %d regions completed and compared, %d aborted, %ld clears, %d mismatched; "
                "20 regions one tag turn after a full region, %d mismatched\n",
                completed, aborted, reset_clears, reset_mismatch, wrap_mismatch);
    score.check(reset_clears > 1024, "the reset run turns the region tag at least twice");
    score.check(completed > 0 && reset_mismatch == 0 && wrap_mismatch == 0,
                "every region after a reset gives the same peak and windows as the rule");

    std::printf("%d passed, %d failed\n", score.passed, score.failed);
    return score.failed == 0 ? 0 : 1;
}
