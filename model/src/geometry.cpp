// Chamber layout, calibration and region table of the event generator
#include "geometry.h"

#include <algorithm>
#include <cmath>

namespace mdt {

Wire wire_position(int tube) {
    int column = tube_column(tube);
    int layer = tube_layer(tube);
    int multilayer = layer / 3;
    int position = layer % 3;

    Wire wire;
    wire.y = (column - 35.5) * kTubePitchMm + (position == 1 ? 7.5 : -7.5);
    wire.z = (multilayer == 0 ? -0.5 : 0.5) * kMultilayerSpacingMm + (position - 1) * kLayerPitchMm;
    return wire;
}

// Time of flight plus a cable delay that steps with the readout group of eight columns
int tube_t0_bins(int chamber, int tube) {
    int column = tube_column(tube);
    int layer = tube_layer(tube);
    double cable_ns = 4.0 * (column / 8) + 1.5 * layer + 3.0 * chamber;
    return int(std::lround((kTimeOfFlightNs + cable_ns) / kBinNs));
}

// r(t) = R (1.6 x - 0.6 x^2) with x = t / 750 ns, so the drift velocity falls from
// 31 um/ns at the wire to 7.8 um/ns at the wall
double drift_radius(double time_ns) {
    double x = std::clamp(time_ns / kMaxDriftNs, 0.0, 1.0);
    return kMaxRadiusMm * (1.6 * x - 0.6 * x * x);
}

double drift_time(double radius_mm) {
    double u = std::clamp(radius_mm / kMaxRadiusMm, 0.0, 1.0);
    double x = (1.6 - std::sqrt(std::max(0.0, 2.56 - 2.4 * u))) / 1.2;
    return x * kMaxDriftNs;
}

ChamberTables make_tables(int chamber) {
    ChamberTables tables;
    for (int tube = 0; tube < kTubes; ++tube) {
        Wire wire = wire_position(tube);
        TubeEntry& entry = tables.tube[tube];
        entry.y = int32_t(std::lround(wire.y / kLengthUnitMm));
        entry.z = int32_t(std::lround(wire.z / kLengthUnitMm));
        entry.t0 = uint16_t(tube_t0_bins(chamber, tube));
    }

    for (int index = 0; index < kRtEntries; ++index) {
        double radius = drift_radius(index * kBinNs);
        tables.rt[index] = uint16_t(std::min(1023L, std::lround(radius / kLengthUnitMm)));
    }
    return tables;
}

// Region numbers: four slope classes of 64 positions. Steeper tracks cross more
// columns, so their regions are wider. Positions follow the even-layer column
// grid, and the outer columns fall into the first and last region.
namespace {

const double kClassLimit[kSlopeClasses - 1] = {0.3, 0.5, 0.65};
const int kClassWidth[kSlopeClasses] = {5, 7, 7, 9};
constexpr int kFirstCentre = 4;

}  // namespace

int region_number(double y_mm, double slope) {
    int slope_class = 0;
    while (slope_class < kSlopeClasses - 1 && std::fabs(slope) >= kClassLimit[slope_class])
        ++slope_class;

    int centre = int(std::lround(y_mm / kTubePitchMm + 35.5));
    int position = std::clamp(centre - kFirstCentre, 0, kRegionColumns - 1);
    return slope_class * kRegionColumns + position;
}

RegionEntry region_entry(int region) {
    int slope_class = region / kRegionColumns;
    int centre = region % kRegionColumns + kFirstCentre;
    int width = kClassWidth[slope_class];
    int first = std::clamp(centre - width / 2, 0, kColumns - width);

    RegionEntry entry;
    entry.tube_lo = uint16_t(tube_number(first, 0));
    entry.tube_hi = uint16_t(tube_number(first + width - 1, kLayers - 1));
    entry.yref = int32_t(std::lround((centre - 35.5) * kTubePitchMm / kLengthUnitMm));
    return entry;
}

}  // namespace mdt
