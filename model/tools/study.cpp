// Physics study: fixed-point engine against the double-precision run, deadline misses
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "fixed.h"
#include "generator.h"
#include "lanes.h"
#include "seeded_double.h"

using namespace mdt;

namespace {

constexpr double kInterceptLimitUm = 30.0;
constexpr double kAgreementTarget = 0.98;
constexpr int kTrackSpacing = 100;         // crossings between pretriggers
constexpr int kTracksPerBlock = 100;
constexpr int kLeadCrossings = 200;
constexpr int kDeadlines[] = {26, 30};
constexpr int kWaitBins = 10000;

struct Word {
    StampedWord stamped;
    int64_t crossing;      // stamp on the timeline
    int track;
};

struct Tally {
    long regions = 0;
    long overflow = 0;
    long six_hit = 0;
    long six_hit_overflow = 0;
    long compared = 0;
    long same_hits = 0;
    long agree = 0;
    long double_no_fit = 0;
    long fixed_no_fit = 0;
    long track_hits = 0;
    long early = 0;
    long late[2] = {0, 0};
    long tracks = 0;
    long tracks_late[2] = {0, 0};
    std::vector<long> wait_histogram = std::vector<long>(kWaitBins, 0);   // 1 ns bins
    long class_regions[kSlopeClasses] = {};
    long class_overflow[kSlopeClasses] = {};
    long class_contained[kSlopeClasses] = {};
    std::vector<double> intercept_um;
    std::vector<double> slope_mrad;
};

double quantile(std::vector<double> values, double fraction) {
    if (values.empty())
        return NAN;
    std::sort(values.begin(), values.end());
    size_t index = size_t(std::ceil(fraction * double(values.size()))) - 1;
    return values[std::min(index, values.size() - 1)];
}

// Upper edge of the bin that reaches the fraction, in ns
double histogram_quantile(const std::vector<long>& histogram, double fraction) {
    long total = 0;
    for (long count : histogram)
        total += count;
    if (total == 0 || histogram.back() > 0)
        return NAN;
    long seen = 0;
    for (size_t bin = 0; bin < histogram.size(); ++bin) {
        seen += histogram[bin];
        if (double(seen) >= fraction * double(total))
            return double(bin + 1);
    }
    return NAN;
}

bool same_hit_set(std::vector<int> a, std::vector<int> b) {
    std::sort(a.begin(), a.end());
    std::sort(b.begin(), b.end());
    return a == b;
}

// One continuous run of the chamber at one background rate
Tally run(uint64_t seed, double tube_rate_hz, long tracks, bool compare) {
    Random random(seed);
    GeneratorSettings settings;
    settings.tube_rate_hz = tube_rate_hz;
    Config config;
    ChamberTables tables = make_tables(0);
    ChamberMux mux(3);
    Tally tally;

    std::vector<Word> previous, current;
    int64_t block_crossings = kLeadCrossings + int64_t(kTracksPerBlock) * kTrackSpacing;
    long done = 0;
    for (int64_t block = 0; done < tracks; ++block) {
        int64_t first = block * block_crossings;
        std::vector<GenHit> hits;
        add_background(random, tube_rate_hz, double(first) * kCrossingNs,
                       double(first + block_crossings) * kCrossingNs, hits);

        std::vector<Track> block_tracks;
        for (int i = 0; i < kTracksPerBlock && done + i < tracks; ++i) {
            int64_t crossing = first + kLeadCrossings / 2 + int64_t(i) * kTrackSpacing;
            block_tracks.push_back(make_track(random, settings, 0, crossing, i, hits));
        }

        std::stable_sort(hits.begin(), hits.end(),
                         [](const GenHit& a, const GenHit& b) { return a.ready_ns < b.ready_ns; });
        previous.swap(current);
        current.clear();
        std::vector<std::vector<MatchedHit>> track_hits(block_tracks.size());
        for (const GenHit& hit : hits) {
            SentWord sent = mux.send(hit.ready_ns, hit.word());
            double wait = double(sent.first * kUiPerCharacter + mux.phase()) * kUiNs - hit.ready_ns;
            ++tally.wait_histogram[size_t(std::clamp(wait, 0.0, double(kWaitBins - 1)))];
            Word word;
            word.stamped.word = sent.word;
            word.stamped.lane = sent.lane;
            word.stamped.stamp = mux.stamp(sent.last);
            word.crossing = mux.stamp_crossing(sent.last);
            word.track = hit.track;
            current.push_back(word);
            if (hit.track >= 0) {
                int64_t crossing = block_tracks[size_t(hit.track)].crossing;
                track_hits[size_t(hit.track)].push_back(
                    {hit.tube, uint32_t((hit.edge_bin - kBinsPerCrossing * crossing) % kOrbitBins)});
            }
        }
        std::stable_sort(current.begin(), current.end(),
                         [](const Word& a, const Word& b) { return a.crossing < b.crossing; });
        std::vector<Word> recent(previous);
        recent.insert(recent.end(), current.begin(), current.end());

        // Words near each region, from this block and the one before
        for (size_t i = 0; i < block_tracks.size(); ++i) {
            const Track& track = block_tracks[i];
            const Pretrigger& pretrigger = track.pretrigger;
            RegionEntry region = region_entry(pretrigger.region);
            int64_t nominal = track.crossing + config.pt_latency;

            auto by_crossing = [](const Word& word, int64_t crossing) { return word.crossing < crossing; };
            auto begin = std::lower_bound(recent.begin(), recent.end(), nominal - 80, by_crossing);
            auto end = std::lower_bound(recent.begin(), recent.end(), nominal + 81, by_crossing);
            std::vector<StampedWord> near;
            bool missed[2] = {false, false};
            for (auto word = begin; word != end; ++word) {
                near.push_back(word->stamped);

                // Deadline study over the track hits in the region's tubes
                if (word->track != int(i) || word->crossing < track.crossing)
                    continue;
                int tube = int(word->stamped.word >> 23);
                if (tube < region.tube_lo || tube > region.tube_hi)
                    continue;
                int64_t q = word->crossing - nominal;
                ++tally.track_hits;
                tally.early += q < -config.lookback;
                for (int j = 0; j < 2; ++j) {
                    tally.late[j] += q >= kDeadlines[j];
                    missed[j] = missed[j] || q >= kDeadlines[j];
                }
            }
            ++tally.tracks;
            for (int j = 0; j < 2; ++j)
                tally.tracks_late[j] += missed[j];
            ++tally.regions;
            if (!compare)
                continue;

            MatchResult match = match_region(near, pretrigger, region, config);
            int matched_track_hits = 0;
            for (const MatchedHit& matched : match.hits)
                for (const MatchedHit& hit : track_hits[i])
                    if (hit.tube == matched.tube && hit.d == matched.d) {
                        ++matched_track_hits;
                        break;
                    }
            EngineInput input;
            input.pretrigger = pretrigger;
            input.region = region;
            input.tables = &tables;
            input.hits = match.hits;
            input.late = match.late;
            input.road = config.road;
            EngineOutput fixed = engine_fixed(input);
            DoubleResult reference = seeded_double(input);

            // Overflow is judged after the road, as the engine does
            bool overflow = fixed.segment.quality == kOverflow;
            tally.overflow += overflow;
            int slope_class = pretrigger.region / kRegionColumns;
            tally.class_regions[slope_class] += 1;
            tally.class_overflow[slope_class] += overflow;
            tally.class_contained[slope_class] +=
                std::all_of(track_hits[i].begin(), track_hits[i].end(), [&](const MatchedHit& hit) {
                    return hit.tube >= region.tube_lo && hit.tube <= region.tube_hi;
                });
            if (matched_track_hits < 6)
                continue;
            ++tally.six_hit;
            tally.six_hit_overflow += overflow;

            ++tally.compared;
            bool fixed_fit = fixed.segment.quality <= kFitLaneError;
            bool double_fit = reference.quality == kFit;
            tally.fixed_no_fit += !fixed_fit;
            tally.double_no_fit += !double_fit;
            if (!fixed_fit || !double_fit || !same_hit_set(fixed.selected, reference.selected))
                continue;
            ++tally.same_hits;

            double fixed_mm = (fixed.segment.intercept + region.yref) * kLengthUnitMm;
            double difference_um = (fixed_mm - reference.intercept_mm) * 1000.0;
            double slope_mrad = (fixed.segment.slope_corr / 32768.0 - reference.slope_corr) * 1000.0;
            tally.intercept_um.push_back(difference_um);
            tally.slope_mrad.push_back(slope_mrad);
            tally.agree += std::fabs(difference_um) <= kInterceptLimitUm;
        }
        done += long(block_tracks.size());
    }
    return tally;
}

double ratio(long part, long whole) { return whole > 0 ? double(part) / double(whole) : NAN; }

void usage() {
    std::fprintf(stderr, "usage: study [--tracks N] [--seed S] [--no-engine]\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    long tracks = 4000;
    uint64_t seed = 1;
    bool compare = true;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (option == "--tracks" && i + 1 < argc)
            tracks = std::atol(argv[++i]);
        else if (option == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (option == "--no-engine")
            compare = false;
        else
            usage();
    }
    if (tracks <= 0)
        usage();

    // 2.8 Gb/s of 32-bit words spread over 432 tubes
    const double nominal_rate = 200e3;
    const double worst_rate = 2.8e9 / 32.0 / kTubes;

    Tally nominal = run(seed, nominal_rate, tracks, compare);
    Tally worst = run(seed + 1, worst_rate, tracks, false);

    bool failed = false;
    auto check = [&](const char* name, double value) {
        if (!std::isfinite(value)) {
            std::printf("ERROR  %s could not be computed\n", name);
            failed = true;
        }
        return value;
    };

    std::printf("study  seed %llu  tracks %ld  slopes %.2f to %.2f\n", (unsigned long long)seed,
                tracks, GeneratorSettings().slope_min, GeneratorSettings().slope_max);
    std::printf("\nQueue wait at the multiplexer, ns, quantiles 0.50 0.90 0.99 0.999 0.9999\n");
    for (const auto& [name, tally] : {std::pair<const char*, const Tally&>{"200 kHz per tube", nominal},
                                      {"2.8 Gb/s", worst}}) {
        std::printf("%-22s", name);
        for (double fraction : {0.50, 0.90, 0.99, 0.999, 0.9999})
            std::printf(" %10.0f", check("queue wait", histogram_quantile(tally.wait_histogram, fraction)));
        std::printf("\n");
    }

    std::printf("\nDeadline, track hits in the region's tubes, P 60, L 24\n");
    std::printf("%-22s %10s %10s %10s %10s %12s %12s\n", "rate", "hits", "early", "late D26", "late D30",
                "tracks D26", "tracks D30");
    for (const auto& [name, tally] : {std::pair<const char*, const Tally&>{"200 kHz per tube", nominal},
                                      {"2.8 Gb/s", worst}}) {
        std::printf("%-22s %10ld %10.5f %10.5f %10.5f %12.5f %12.5f\n", name, tally.track_hits,
                    check("early fraction", ratio(tally.early, tally.track_hits)),
                    check("late fraction D26", ratio(tally.late[0], tally.track_hits)),
                    check("late fraction D30", ratio(tally.late[1], tally.track_hits)),
                    check("late tracks D26", ratio(tally.tracks_late[0], tally.tracks)),
                    check("late tracks D30", ratio(tally.tracks_late[1], tally.tracks)));
    }

    if (!compare) {
        std::printf("\nengine comparison not run\n");
        return failed ? 1 : 0;
    }

    std::printf("\nRegions at 200 kHz per tube, D 26\n");
    std::printf("%-44s %10ld\n", "regions", nominal.regions);
    std::printf("%-44s %10.5f\n", "above 16 matched hits in the road",
                check("overflow fraction", ratio(nominal.overflow, nominal.regions)));
    std::printf("%-22s %10s %10s %10s\n", "slope class", "regions", "contained", "above 16");
    for (int k = 0; k < kSlopeClasses; ++k)
        std::printf("%-22d %10ld %10.5f %10.5f\n", k, nominal.class_regions[k],
                    check("containment by class", ratio(nominal.class_contained[k], nominal.class_regions[k])),
                    check("overflow by class", ratio(nominal.class_overflow[k], nominal.class_regions[k])));
    std::printf("%-44s %10ld\n", "tracks with six or more matched hits", nominal.six_hit);
    std::printf("%-44s %10ld\n", "  of which above 16 in the road (failed)", nominal.six_hit_overflow);
    std::printf("%-44s %10ld\n", "  compared", nominal.compared);
    std::printf("%-44s %10ld\n", "  no fit, fixed point", nominal.fixed_no_fit);
    std::printf("%-44s %10ld\n", "  no fit, double precision", nominal.double_no_fit);
    std::printf("%-44s %10.5f\n", "same hits", check("same hits", ratio(nominal.same_hits, nominal.compared)));
    double agreement = check("agreement", ratio(nominal.agree, nominal.compared));
    std::printf("%-44s %10.5f  target %.2f\n", "same hits and intercept within 30 um", agreement,
                kAgreementTarget);

    std::printf("\nDifferences on tracks with the same hits, fixed minus double\n");
    std::printf("%-22s %10s %10s %10s %10s %10s\n", "quantile", "0.01", "0.10", "0.50", "0.90", "0.99");
    for (const auto& [name, values] :
         {std::pair<const char*, const std::vector<double>&>{"intercept, um", nominal.intercept_um},
          {"slope, mrad", nominal.slope_mrad}}) {
        std::printf("%-22s", name);
        for (double fraction : {0.01, 0.10, 0.50, 0.90, 0.99})
            std::printf(" %10.3f", check(name, quantile(values, fraction)));
        std::printf("\n");
    }

    if (std::isfinite(agreement) && agreement < kAgreementTarget) {
        std::printf("FAIL   agreement %.5f below target %.2f\n", agreement, kAgreementTarget);
        failed = true;
    }
    std::printf("%s\n", failed ? "study FAILED" : "study passed");
    return failed ? 1 : 0;
}
