// Unit testbench of the engine divider against round-half-up division with saturation
#include <cstdint>
#include <cstdio>
#include <algorithm>
#include <cstdlib>
#include <random>
#include <string>

#include "Vmdt_engine_div.h"
#include "verilated.h"

namespace {

using Wide = __int128;

// floor((2 N + D) / (2 D)) for D > 0
int64_t round_half_up(Wide numerator, Wide denominator) {
    Wide top = 2 * numerator + denominator;
    Wide bottom = 2 * denominator;
    Wide quotient = top / bottom;
    if ((top % bottom != 0) && ((top < 0) != (bottom < 0)))
        --quotient;
    return int64_t(quotient);
}

int64_t clamp(int64_t value, int64_t low, int64_t high) {
    return value < low ? low : value > high ? high : value;
}

// Quotient of each kind as the fit arithmetic defines it
int64_t reference(int kind, int64_t num, int64_t den) {
    if (kind == 0)
        return clamp(round_half_up(Wide(num) * 2048, den), -2048, 2047);
    if (kind == 1)
        return clamp(round_half_up(num, den), -32768, 32767);
    return clamp(round_half_up(num, Wide(den) * 64), 0, 255);
}

// Cycles from start to done for each kind
const int kCycles[3] = {8, 10, 6};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    long runs = 200000;
    unsigned seed = 1;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string arg = argv[i];
        if (arg == "--runs")
            runs = std::atol(argv[i + 1]);
        else if (arg == "--seed")
            seed = unsigned(std::atoi(argv[i + 1]));
    }
    std::mt19937_64 random(seed);
    Vmdt_engine_div top;
    auto tick = [&]() {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    };
    top.clk = 0;
    top.clear = 1;
    top.start = 0;
    tick();
    top.clear = 0;

    long passed = 0, failed = 0, saturated = 0, halves = 0, timing = 0;
    auto pick = [&](int64_t low, int64_t high) {
        return low + int64_t(random() % uint64_t(high - low + 1));
    };
    for (long run = 0; run < runs; ++run) {
        int kind = int(random() % 3);
        int64_t den_limit = kind == 0 ? (int64_t(1) << 29) - 1 : (int64_t(1) << 33) - 1;
        int64_t den = pick(1, (random() % 4 == 0) ? 64 : std::max<int64_t>(1, den_limit >> int(random() % 30)));
        int64_t num;
        int64_t target = 0;
        int style = int(random() % 4);
        if (kind == 0) {
            // Cax within 26 bits signed, often near the saturation limits or a half
            num = pick(-(int64_t(1) << 25) + 1, (int64_t(1) << 25) - 1);
            if (style == 1)
                target = pick(-2100, 2100), num = (target * den) / 2048;
            else if (style == 2)
                num = ((2 * pick(-2000, 2000) + 1) * den) / 4096;
            num = clamp(num, -(int64_t(1) << 25) + 1, (int64_t(1) << 25) - 1);
        } else if (kind == 1) {
            num = pick(-(int64_t(1) << 39), (int64_t(1) << 39) - 1);
            if (style == 1)
                num = pick(-33000, 33000) * den + pick(-den, den);
            else if (style == 2)
                num = (2 * pick(-32000, 32000) + 1) * den / 2;
            num = clamp(num, -(int64_t(1) << 39), (int64_t(1) << 39) - 1);
        } else {
            num = pick(0, (int64_t(1) << 48) - 1);
            if (style == 1)
                num = pick(0, 300) * 64 * den + pick(0, 64 * den);
            else if (style == 2)
                num = (2 * pick(0, 256) + 1) * 32 * den;
            num = clamp(num, 0, (int64_t(1) << 48) - 1);
        }
        int64_t want = reference(kind, num, den);
        Wide scale = kind == 0 ? Wide(2048) : 1;
        Wide base = kind == 2 ? Wide(den) * 64 : Wide(den);
        Wide twice = 2 * scale * num;
        if (twice % base == 0 && (twice / base) % 2 != 0)
            ++halves;
        int64_t unclamped = kind == 0 ? round_half_up(Wide(num) * 2048, den)
                          : kind == 1 ? round_half_up(num, den) : round_half_up(num, Wide(den) * 64);
        if (unclamped != want)
            ++saturated;

        top.kind = kind;
        top.num = uint64_t(num) & ((uint64_t(1) << 52) - 1);
        top.den = uint64_t(den);
        top.start = 1;
        tick();
        top.start = 0;
        int cycles = 1;
        while (!top.done && cycles < 20) {
            tick();
            ++cycles;
        }
        if (cycles != kCycles[kind])
            ++timing;
        int64_t got = int16_t(top.quotient);
        if (got == want && top.done) {
            ++passed;
        } else if (failed++ < 10) {
            std::printf("FAIL kind %d num %lld den %lld: quotient %lld, expected %lld, done %d\n", kind,
                        (long long)num, (long long)den, (long long)got, (long long)want, int(top.done));
        }
        for (int idle = int(random() % 3); idle > 0; --idle)
            tick();
    }
    std::printf("divisions: %ld, saturated %ld, exact halves %ld, wrong cycle counts %ld\n", runs, saturated, halves,
                timing);
    if (timing != 0)
        ++failed;
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
