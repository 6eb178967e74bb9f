// Muon tracks and tube background on a continuous timeline
#pragma once

#include <cstdint>
#include <vector>

#include "geometry.h"

namespace mdt {

// Own generator and distributions, so a seed gives the same events with every library
class Random {
public:
    explicit Random(uint64_t seed);
    uint64_t next();
    double uniform();                  // [0, 1)
    double normal();
    double exponential(double mean);

private:
    uint64_t state_[4];
    bool has_spare_ = false;
    double spare_ = 0;
};

constexpr double kCrossingNs = 25.0;
constexpr double kUiNs = 25.0 / 12.0;
constexpr double kChamberLatencyNs = 561.0 + 516.0;   // digitization, multiplexing, fibre

struct GeneratorSettings {
    double tube_rate_hz = 200e3;
    double inefficiency = 0.02;
    double resolution_mm = 0.100;
    double slope_min = 0.13;
    double slope_max = 0.80;
    double slope_sigma = 0.004;        // pretrigger slope resolution
    double position_sigma_mm = 10.0;   // pretrigger position, for the region choice
    double y_limit_mm = 900.0;         // track intercepts drawn within +/- this
};

// One tube signal. Times are on the run's timeline, crossing 0 of orbit 0 at 0 ns.
struct GenHit {
    uint16_t tube = 0;
    int64_t edge_bin = 0;              // leading edge, whole TDC bins from the timeline origin
    double ready_ns = 0;               // at the pins had it not queued
    int track = -1;                    // index of its track, -1 for background
    uint32_t word() const;
};

struct Track {
    int64_t crossing = 0;              // collision crossing on the timeline
    double intercept_mm = 0;           // y at z = 0
    double slope = 0;
    Pretrigger pretrigger;
};

// Appends the hits of a track whose crossing, intercept and slope are set
void add_track_hits(Random& random, const GeneratorSettings& settings, int chamber,
                    int track_index, const Track& track, std::vector<GenHit>& hits);

// Pretrigger slope and region as the trigger chambers would measure them
void draw_pretrigger(Random& random, const GeneratorSettings& settings, Track& track);

// Draws slope, intercept and pretrigger of a track at crossing, then its hits
Track make_track(Random& random, const GeneratorSettings& settings, int chamber,
                 int64_t crossing, int track_index, std::vector<GenHit>& hits);

void add_background(Random& random, double tube_rate_hz, double begin_ns, double end_ns,
                    std::vector<GenHit>& hits);

int16_t slope_code(double slope);

}  // namespace mdt
