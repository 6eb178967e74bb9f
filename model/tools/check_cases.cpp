// Reads testbench cases back from their files and recomputes the expected frames
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "fixed.h"

using namespace mdt;

namespace {

constexpr int kChamberLanes = kChambers * kLanes;
constexpr int kAllLanes = kChamberLanes + 2;
constexpr int kLatencyUi = 768;
constexpr int kFrameUi = 100;

struct Lane {
    bool present = false;
    bool dead = false;
    long start = 0;
    long step_at = -1;
    std::vector<uint16_t> characters;
};

struct Expected {
    int lane;
    long start;
    std::array<uint8_t, 9> bytes;
};

struct Problem {
    std::string where;
    int errors = 0;
    void operator()(const std::string& text) {
        std::printf("%s: %s\n", where.c_str(), text.c_str());
        ++errors;
    }
};

bool content_line(std::string& line) {
    size_t hash = line.find('#');
    if (hash != std::string::npos)
        line.erase(hash);
    return line.find_first_not_of(" \t\r") != std::string::npos;
}

int32_t signed_field(uint32_t value, int width) {
    uint32_t sign = 1u << (width - 1);
    value &= (1u << width) - 1;
    return int32_t(value ^ sign) - int32_t(sign);
}

void read_registers(const std::string& path, Config& config, ChamberTables tables[],
                    RegionEntry regions[][256], Problem& problem) {
    std::ifstream file(path);
    if (!file) {
        problem("cannot open " + path);
        return;
    }
    std::map<uint32_t, uint32_t> space;
    bool swapped = false;
    std::string line;
    while (std::getline(file, line)) {
        if (!content_line(line))
            continue;
        std::istringstream fields(line);
        std::string word;
        fields >> word;
        uint32_t address = uint32_t(std::stoul(word, nullptr, 16));
        int count = 0;
        while (fields >> word) {
            space[address] = uint32_t(std::stoul(word, nullptr, 16));
            swapped = address == 0x00104;
            ++address;
            ++count;
        }
        if (count == 0)
            problem("register line without data: " + line);
    }
    if (!swapped)
        problem("the last register write is not TABLE_SWAP");

    config.pt_latency = int(space[0x00100]);
    config.deadline = int(space[0x00101]);
    config.lookback = int(space[0x00102]);
    config.window = int(space[0x00103]);
    for (int chamber = 0; chamber < kChambers; ++chamber) {
        for (int region = 0; region < 256; ++region) {
            uint32_t word0 = space[0x04000 + 512 * chamber + 2 * region];
            regions[chamber][region].tube_lo = uint16_t(word0 & 0x1FF);
            regions[chamber][region].tube_hi = uint16_t((word0 >> 16) & 0x1FF);
            regions[chamber][region].yref = signed_field(space[0x04000 + 512 * chamber + 2 * region + 1], 18);
        }
        for (int tube = 0; tube < kTubes; ++tube) {
            uint32_t word1 = space[0x08000 + 2048 * chamber + 2 * tube + 1];
            tables[chamber].tube[tube].y = signed_field(space[0x08000 + 2048 * chamber + 2 * tube], 18);
            tables[chamber].tube[tube].z = signed_field(word1, 15);
            tables[chamber].tube[tube].t0 = uint16_t((word1 >> 16) & 0x7FF);
        }
        for (int index = 0; index < kRtEntries; ++index)
            tables[chamber].rt[index] = uint16_t(space[0x10000 + 1024 * chamber + index] & 0x3FF);
    }
}

void read_lanes(const std::string& path, std::vector<Lane>& lanes, Problem& problem) {
    std::ifstream file(path);
    if (!file) {
        problem("cannot open " + path);
        return;
    }
    Lane* current = nullptr;
    std::string line;
    while (std::getline(file, line)) {
        if (!content_line(line))
            continue;
        std::istringstream fields(line);
        std::string token;
        fields >> token;
        if (token == "lane") {
            int index = -1;
            std::string kind;
            fields >> index >> kind;
            if (index < 0 || index >= kAllLanes || lanes[size_t(index)].present) {
                problem("bad lane header: " + line);
                current = nullptr;
                continue;
            }
            current = &lanes[size_t(index)];
            current->present = true;
            current->dead = kind == "dead";
            if (!current->dead) {
                std::string skew_word;
                double skew = 0;
                fields >> current->start >> skew_word >> skew;
                if (kind != "start" || skew_word != "skew" || fields.fail())
                    problem("bad lane header: " + line);
                std::string step_word;
                int step_ui = 0;
                if (fields >> step_word && (step_word != "step" || !(fields >> current->step_at >> step_ui)))
                    problem("bad lane header: " + line);
            }
            continue;
        }
        if (!current || current->dead) {
            problem("characters outside a live lane: " + line);
            continue;
        }
        do {
            size_t star = token.find('*');
            unsigned long value = std::stoul(token.substr(0, star), nullptr, 16);
            unsigned long repeat = star == std::string::npos ? 1 : std::stoul(token.substr(star + 1));
            if (value > 0x1FF || repeat == 0)
                problem("bad character " + token);
            current->characters.insert(current->characters.end(), repeat, uint16_t(value));
        } while (fields >> token);
    }
    for (int lane = 0; lane < kAllLanes; ++lane)
        if (!lanes[size_t(lane)].present)
            problem("lane " + std::to_string(lane) + " missing");
}

std::vector<Expected> read_expected(const std::string& path, Problem& problem) {
    std::vector<Expected> frames;
    std::ifstream file(path);
    if (!file) {
        problem("cannot open " + path);
        return frames;
    }
    std::string line;
    while (std::getline(file, line)) {
        size_t bar = line.find('|');
        if (bar != std::string::npos)
            line.erase(bar);
        if (!content_line(line))
            continue;
        std::istringstream fields(line);
        std::string keyword;
        Expected frame;
        fields >> keyword >> frame.lane >> frame.start;
        for (uint8_t& byte : frame.bytes) {
            unsigned value = 0;
            fields >> std::hex >> value >> std::dec;
            byte = uint8_t(value);
        }
        if (keyword != "frame" || fields.fail())
            problem("bad expected line: " + line);
        frames.push_back(frame);
    }
    return frames;
}

long read_bunch0(const std::string& path, Problem& problem) {
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line)) {
        if (!content_line(line))
            continue;
        std::istringstream fields(line);
        std::string key;
        long value = 0;
        if (fields >> key >> value && key == "bunch0_ui")
            return value;
    }
    problem("no bunch0_ui in " + path);
    return 0;
}

int check_case(const std::string& folder) {
    Problem problem{folder};
    long bunch0_ui = read_bunch0(folder + "/case.txt", problem);
    Config config;
    static ChamberTables tables[kChambers];
    static RegionEntry regions[kChambers][256];
    std::vector<Lane> lanes(kAllLanes);
    read_registers(folder + "/registers.txt", config, tables, regions, problem);
    read_lanes(folder + "/lanes.txt", lanes, problem);
    std::vector<Expected> expected = read_expected(folder + "/expected.txt", problem);
    if (problem.errors)
        return problem.errors;

    // Hit words and stamps, counted from each lane's own orbit marker. The
    // testbench sends the markers of the earlier orbits before the case, so
    // words ahead of the first listed marker count from the one before it.
    // A lane step takes the chamber out of sync until the next marker.
    std::vector<StampedWord> words[kChambers];
    long marker_ui[kChambers];
    long slip_ui[kChambers];
    long rejoin_ui[kChambers];
    bool lane_dead[kChambers] = {false, false, false};
    for (int chamber = 0; chamber < kChambers; ++chamber) {
        marker_ui[chamber] = -1;
        slip_ui[chamber] = -1;
        for (int lane = 0; lane < kLanes; ++lane) {
            const Lane& source = lanes[size_t(kLanes * chamber + lane)];
            if (source.dead) {
                lane_dead[chamber] = true;
                continue;
            }
            auto marker = std::find(source.characters.begin(), source.characters.end(), 0x13C);
            if (marker == source.characters.end()) {
                problem("no orbit marker on lane " + std::to_string(kLanes * chamber + lane));
                continue;
            }
            long marker_index = long(marker - source.characters.begin());
            long this_marker_ui = source.start + 10 * marker_index;
            if (marker_ui[chamber] >= 0 && this_marker_ui != marker_ui[chamber])
                problem("orbit markers of chamber " + std::to_string(chamber) + " not aligned");
            marker_ui[chamber] = this_marker_ui;
            long previous_index = -((source.start - bunch0_ui + long(kOrbit) * 12) / 10);
            long rejoin_index = long(source.characters.size());
            if (source.step_at >= 0) {
                slip_ui[chamber] = source.start + 10 * source.step_at;
                auto rejoin = std::find(source.characters.begin() + std::min(source.step_at, rejoin_index),
                                        source.characters.end(), 0x13C);
                rejoin_index = long(rejoin - source.characters.begin());
                rejoin_ui[chamber] = source.start + 10 * rejoin_index;
            }

            uint32_t word = 0;
            int bytes = 0;
            for (size_t i = 0; i < source.characters.size(); ++i) {
                uint16_t character = source.characters[i];
                if (character == 0x13C)
                    continue;
                if (character & 0x100) {
                    if (character != 0x1BC || bytes != 0)
                        problem("control character inside a hit word on lane " + std::to_string(lane));
                    bytes = 0;
                    continue;
                }
                word = (word << 8) | character;
                if (++bytes < 4)
                    continue;
                bytes = 0;
                if (source.step_at >= 0 && long(i) >= source.step_at && long(i) < rejoin_index)
                    continue;
                long index = long(i) - marker_index;
                if (index < 0)
                    index = long(i) - previous_index;
                words[chamber].push_back({word, lane, uint16_t((5 * index / 6) % kOrbit)});
            }
        }
    }

    // Pretrigger frames
    struct Frame {
        Pretrigger pretrigger;
        int lane;
        long start;
    };
    std::vector<Frame> frames;
    for (int lane = 0; lane < 2; ++lane) {
        const Lane& source = lanes[size_t(kChamberLanes + lane)];
        for (size_t i = 0; i < source.characters.size(); ++i) {
            if (source.characters[i] != 0x1FB)
                continue;
            if (i + 9 >= source.characters.size()) {
                problem("truncated pretrigger frame");
                break;
            }
            uint8_t bytes[9];
            for (size_t b = 0; b < 9; ++b)
                bytes[b] = uint8_t(source.characters[i + 1 + b]);
            long start = source.start + 10 * long(i);
            i += 9;
            if (crc8(bytes, 8) != bytes[8])
                continue;
            Frame frame;
            frame.pretrigger.bcid = uint16_t((bytes[0] << 4) | (bytes[1] >> 4));
            frame.pretrigger.region = uint8_t((bytes[1] << 4) | (bytes[2] >> 4));
            frame.pretrigger.slope = int16_t(((bytes[2] & 0xF) << 12) | (bytes[3] << 4) | (bytes[4] >> 4));
            frame.lane = lane;
            frame.start = start;
            frames.push_back(frame);
        }
    }
    std::sort(frames.begin(), frames.end(), [](const Frame& a, const Frame& b) {
        return a.start != b.start ? a.start < b.start : a.lane < b.lane;
    });

    // Slots and segments
    std::vector<long> busy_until(kSlots, -1);
    std::vector<Expected> computed;
    for (const Frame& frame : frames) {
        bool slot = false;
        for (long& until : busy_until)
            if (until <= frame.start + kFrameUi) {
                until = frame.start + kLatencyUi;
                slot = true;
                break;
            }
        for (int chamber = 0; chamber < kChambers; ++chamber) {
            Segment segment;
            segment.bcid = frame.pretrigger.bcid;
            segment.region = frame.pretrigger.region;
            segment.quality = kNoSlot;
            if (slot) {
                EngineInput input;
                input.pretrigger = frame.pretrigger;
                input.region = regions[chamber][frame.pretrigger.region];
                input.tables = &tables[chamber];
                MatchResult match = match_region(words[chamber], frame.pretrigger, input.region, config);
                input.hits = match.hits;
                input.late = match.late;
                input.lane_error = lane_dead[chamber];
                input.unsynced = marker_ui[chamber] < 0 ||
                                 (slip_ui[chamber] >= 0 &&
                                  slip_ui[chamber] < frame.start + 12 * (config.deadline + 2) &&
                                  rejoin_ui[chamber] > frame.start - 12 * (config.lookback + 1));
                segment = engine_fixed(input).segment;
            }
            computed.push_back({3 * frame.lane + chamber, frame.start + kLatencyUi, pack_segment(segment)});
        }
    }
    std::sort(computed.begin(), computed.end(), [](const Expected& a, const Expected& b) {
        return a.start != b.start ? a.start < b.start : a.lane < b.lane;
    });

    // Compare
    if (computed.size() != expected.size())
        problem("expected " + std::to_string(expected.size()) + " frames, recomputed " +
                std::to_string(computed.size()));
    for (size_t i = 0; i < std::min(computed.size(), expected.size()); ++i) {
        const Expected& a = computed[i];
        const Expected& b = expected[i];
        if (a.lane != b.lane || a.start != b.start || a.bytes != b.bytes)
            problem("frame " + std::to_string(i) + " differs on lane " + std::to_string(b.lane) +
                    " at " + std::to_string(b.start));
    }
    std::printf("%-40s %3zu frames %s\n", folder.c_str(), expected.size(), problem.errors ? "FAILED" : "ok");
    return problem.errors;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: check_cases CASE_FOLDER...\n");
        return 2;
    }
    int errors = 0;
    for (int i = 1; i < argc; ++i) {
        try {
            errors += check_case(argv[i]);
        } catch (const std::exception& error) {
            std::printf("%s: %s\n", argv[i], error.what());
            ++errors;
        }
    }
    return errors ? 1 : 0;
}
