// Muon tracks and tube background on a continuous timeline
#include "generator.h"

#include <algorithm>
#include <cmath>

namespace mdt {

// xoshiro256** seeded through splitmix64
Random::Random(uint64_t seed) {
    for (auto& word : state_) {
        seed += 0x9E3779B97F4A7C15ull;
        uint64_t z = seed;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        word = z ^ (z >> 31);
    }
}

uint64_t Random::next() {
    auto rotate = [](uint64_t x, int k) { return (x << k) | (x >> (64 - k)); };
    uint64_t result = rotate(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotate(state_[3], 45);
    return result;
}

double Random::uniform() { return double(next() >> 11) * 0x1.0p-53; }

double Random::normal() {
    if (has_spare_) {
        has_spare_ = false;
        return spare_;
    }
    double u, v, s;
    do {
        u = 2 * uniform() - 1;
        v = 2 * uniform() - 1;
        s = u * u + v * v;
    } while (s >= 1 || s == 0);
    double factor = std::sqrt(-2 * std::log(s) / s);
    spare_ = v * factor;
    has_spare_ = true;
    return u * factor;
}

double Random::exponential(double mean) { return -mean * std::log(1 - uniform()); }

uint32_t GenHit::word() const {
    HitWord hit;
    hit.tube = tube;
    hit.t = uint32_t(((edge_bin % kOrbitBins) + kOrbitBins) % kOrbitBins);
    return pack_hit(hit);
}

int16_t slope_code(double slope) {
    long code = std::lround(slope * 16384.0);
    return int16_t(std::clamp(code, -32768L, 32767L));
}

void add_track_hits(Random& random, const GeneratorSettings& settings, int chamber,
                    int track_index, const Track& track, std::vector<GenHit>& hits) {
    double norm = std::sqrt(1 + track.slope * track.slope);
    double collision_ns = double(track.crossing) * kCrossingNs;

    for (int tube = 0; tube < kTubes; ++tube) {
        Wire wire = wire_position(tube);
        double distance = std::fabs(track.slope * wire.z + track.intercept_mm - wire.y) / norm;
        if (distance >= kMaxRadiusMm)
            continue;
        if (random.uniform() < settings.inefficiency)
            continue;

        double measured = distance + settings.resolution_mm * random.normal();
        double edge_ns = collision_ns + tube_t0_bins(chamber, tube) * kBinNs +
                         drift_time(std::max(0.0, measured));
        GenHit hit;
        hit.tube = uint16_t(tube);
        hit.edge_bin = int64_t(std::floor(edge_ns / kBinNs));
        hit.ready_ns = edge_ns + kChamberLatencyNs;
        hit.track = track_index;
        hits.push_back(hit);
    }
}

void draw_pretrigger(Random& random, const GeneratorSettings& settings, Track& track) {
    double slope_seen = track.slope + settings.slope_sigma * random.normal();
    double position_seen = track.intercept_mm + settings.position_sigma_mm * random.normal();
    track.pretrigger.bcid = uint16_t(((track.crossing % kOrbit) + kOrbit) % kOrbit);
    track.pretrigger.slope = slope_code(slope_seen);
    track.pretrigger.region = uint8_t(region_number(position_seen, slope_seen));
}

Track make_track(Random& random, const GeneratorSettings& settings, int chamber,
                 int64_t crossing, int track_index, std::vector<GenHit>& hits) {
    Track track;
    track.crossing = crossing;
    track.slope = settings.slope_min + (settings.slope_max - settings.slope_min) * random.uniform();
    track.intercept_mm = settings.y_limit_mm * (2 * random.uniform() - 1);

    draw_pretrigger(random, settings, track);
    add_track_hits(random, settings, chamber, track_index, track, hits);
    return track;
}

// Poisson background, uniform over the tubes and in time
void add_background(Random& random, double tube_rate_hz, double begin_ns, double end_ns,
                    std::vector<GenHit>& hits) {
    double mean_gap_ns = 1e9 / (tube_rate_hz * kTubes);
    for (double time = begin_ns + random.exponential(mean_gap_ns); time < end_ns;
         time += random.exponential(mean_gap_ns)) {
        GenHit hit;
        hit.tube = uint16_t(random.next() % kTubes);
        hit.edge_bin = int64_t(std::floor(time / kBinNs));
        hit.ready_ns = time + kChamberLatencyNs;
        hits.push_back(hit);
    }
}

}  // namespace mdt
