// Chamber layout, calibration and region table of the event generator
#pragma once

#include "mdt.h"

namespace mdt {

constexpr int kColumns = 72;
constexpr int kLayers = 6;
constexpr double kTubePitchMm = 30.0;
constexpr double kLayerPitchMm = 26.0;
constexpr double kMultilayerSpacingMm = 170.0;   // middle layer to middle layer
constexpr double kMaxRadiusMm = 14.6;
constexpr double kMaxDriftNs = 750.0;
constexpr double kTimeOfFlightNs = 20.0;

struct Wire {
    double y = 0;   // mm, chamber frame
    double z = 0;
};

// Tubes are numbered along y, six layers per column, so a tube range is a y band
inline int tube_number(int column, int layer) { return kLayers * column + layer; }
inline int tube_column(int tube) { return tube / kLayers; }
inline int tube_layer(int tube) { return tube % kLayers; }

Wire wire_position(int tube);
int tube_t0_bins(int chamber, int tube);

double drift_radius(double time_ns);
double drift_time(double radius_mm);

ChamberTables make_tables(int chamber);

// Regions
constexpr int kRegionColumns = 64;
constexpr int kSlopeClasses = 4;
int region_number(double y_mm, double slope);
RegionEntry region_entry(int region);

}  // namespace mdt
