// Shared types and constants of the board model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace mdt {

constexpr int kOrbit = 3564;                      // crossings per orbit
constexpr int kBinsPerCrossing = 32;              // 0.78125 ns TDC bins
constexpr int kOrbitBins = kOrbit * kBinsPerCrossing;
constexpr int kTubes = 432;
constexpr int kTubeSlots = 512;
constexpr int kLanes = 8;                         // per chamber
constexpr int kChambers = 3;
constexpr int kSlots = 4;
constexpr int kMaxHits = 16;                      // above this: overflow, no fit
constexpr int kMaxOpen = 6;
constexpr int kRtEntries = 1024;
constexpr double kLengthUnitMm = 0.015;           // LU
constexpr double kBinNs = 0.78125;

// 32-bit hit word: tube[31:23], reserved[22:17], bcid[16:5], fine[4:0]
struct HitWord {
    uint16_t tube = 0;
    uint32_t t = 0;          // 32 bcid + fine
    uint8_t reserved = 0;
};
uint32_t pack_hit(const HitWord& hit);
HitWord unpack_hit(uint32_t word);

struct TubeEntry {
    int32_t y = 0;           // s18, LU, chamber frame
    int32_t z = 0;           // s15, LU
    uint16_t t0 = 0;         // u11, bins
};

struct ChamberTables {
    std::array<TubeEntry, kTubeSlots> tube{};
    std::array<uint16_t, kRtEntries> rt{};    // u10, LU
};

struct RegionEntry {
    uint16_t tube_lo = 0;
    uint16_t tube_hi = 0;
    int32_t yref = 0;        // s18, LU
};

struct Config {
    int pt_latency = 60;     // P, crossings
    int deadline = 26;       // D, 0 to 30
    int lookback = 24;       // L, 0 to 63
    int window = 1088;       // W, bins
    int road = 4000;         // R, LU
};

struct Pretrigger {
    uint16_t bcid = 0;
    uint8_t region = 0;
    int16_t slope = 0;       // M, LSB 2^-14
};

// A hit word as it left the board's lane receiver
struct StampedWord {
    uint32_t word = 0;
    int lane = 0;
    uint16_t stamp = 0;      // arrival crossing on the chamber's grid
};

struct MatchedHit {
    uint16_t tube = 0;
    uint32_t d = 0;          // (t - 32 N) mod 114048
};

enum Quality : uint8_t {
    kFit = 0,
    kFitLate = 1,
    kFitLaneError = 2,
    kTooFewHits = 3,
    kOverflow = 4,
    kNoSlot = 5,
    kNotFinished = 6,
    kUnsynced = 7,
};

struct Segment {
    uint16_t bcid = 0;
    uint8_t region = 0;
    int16_t intercept = 0;   // s16, LU, relative to yref
    int16_t slope_corr = 0;  // s12, LSB 2^-15
    uint8_t chi2 = 0;        // u8, LSB 64 LU^2
    uint8_t hits = 0;        // u5
    uint8_t quality = 0;     // u3
};

// Segment and pretrigger frames: the nine bytes after K27.7, CRC included
uint8_t crc8(const uint8_t* data, size_t length);
std::array<uint8_t, 9> pack_segment(const Segment& segment);
std::array<uint8_t, 9> pack_pretrigger(const Pretrigger& pretrigger);
bool unpack_segment(const std::array<uint8_t, 9>& bytes, Segment& segment);

}  // namespace mdt
