// Hand-built chamber and tracks for the unit tests
#pragma once

#include <algorithm>
#include <cmath>
#include <memory>
#include <vector>

#include "fixed.h"

namespace test {

// Six layers of 72 tubes, 30 mm pitch, layers 26 mm apart, multilayer
// middles 200 mm apart, odd layers shifted by half a pitch.
constexpr int kLayers = 6;
constexpr int kTubesPerLayer = 72;
constexpr double kPitchMm = 30.0;
constexpr double kLayerMm = 26.0;
constexpr double kMultilayerMm = 200.0;
constexpr int kT0 = 100;
constexpr int kMaxRadius = 973;     // 14.6 mm inner tube radius, LU

inline int lu(double mm) {
    return int(std::lround(mm / mdt::kLengthUnitMm));
}

inline double layer_z_mm(int layer) {
    double middle = layer < 3 ? -kMultilayerMm / 2 : kMultilayerMm / 2;
    return middle + (layer % 3 - 1) * kLayerMm;
}

inline double wire_y_mm(int layer, int index) {
    return (index - kTubesPerLayer / 2) * kPitchMm + (layer % 2) * kPitchMm / 2;
}

inline int tube_number(int layer, int index) {
    return layer * kTubesPerLayer + index;
}

// The r(t) table is the identity up to the tube radius: d = t0 + r in LU.
inline std::unique_ptr<mdt::ChamberTables> make_tables() {
    auto tables = std::make_unique<mdt::ChamberTables>();
    for (int layer = 0; layer < kLayers; ++layer) {
        for (int index = 0; index < kTubesPerLayer; ++index) {
            mdt::TubeEntry& entry = tables->tube[size_t(tube_number(layer, index))];
            entry.y = lu(wire_y_mm(layer, index));
            entry.z = lu(layer_z_mm(layer));
            entry.t0 = kT0;
        }
    }
    for (int k = 0; k < mdt::kRtEntries; ++k)
        tables->rt[size_t(k)] = uint16_t(std::min(k, kMaxRadius));
    return tables;
}

struct TrackHit {
    mdt::MatchedHit hit;
    int sign = 0;           // side of the wire the track passes, as alpha
    int radius = 0;         // LU
};

// Hits of the line y = intercept + slope z, one per layer, in the tube of the
// nearest wire. Layers where the track misses the gas give no hit.
inline std::vector<TrackHit> track_hits(double intercept_mm, double slope) {
    std::vector<TrackHit> hits;
    for (int layer = 0; layer < kLayers; ++layer) {
        double z = layer_z_mm(layer);
        double y = intercept_mm + slope * z;
        int index = int(std::lround((y - (layer % 2) * kPitchMm / 2) / kPitchMm)) + kTubesPerLayer / 2;
        if (index < 0 || index >= kTubesPerLayer)
            continue;
        double offset = y - wire_y_mm(layer, index);
        int radius = lu(std::fabs(offset) / std::sqrt(1 + slope * slope));
        if (radius > kMaxRadius)
            continue;

        TrackHit hit;
        hit.hit.tube = uint16_t(tube_number(layer, index));
        hit.hit.d = uint32_t(kT0 + radius);
        hit.sign = offset >= 0 ? 1 : -1;
        hit.radius = radius;
        hits.push_back(hit);
    }
    return hits;
}

inline std::vector<mdt::MatchedHit> plain(const std::vector<TrackHit>& hits) {
    std::vector<mdt::MatchedHit> out;
    for (const TrackHit& hit : hits)
        out.push_back(hit.hit);
    return out;
}

inline mdt::EngineInput engine_input(const mdt::ChamberTables& tables, double slope,
                                     const std::vector<mdt::MatchedHit>& hits) {
    mdt::EngineInput input;
    input.pretrigger.bcid = 1234;
    input.pretrigger.region = 17;
    input.pretrigger.slope = int16_t(std::lround(slope * 16384));
    input.region.tube_lo = 0;
    input.region.tube_hi = mdt::kTubes - 1;
    input.region.yref = 0;
    input.tables = &tables;
    input.road = 8191;
    input.hits = hits;
    return input;
}

}  // namespace test
