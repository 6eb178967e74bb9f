// Segment engine against the fixed-point model
#include <verilated.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "Vmdt_engine.h"
#include "Vmdt_engine___024root.h"
#include "fixed.h"
#include "fixed_fit.h"
#include "generator.h"
#include "geometry.h"

using namespace mdt;

namespace {

constexpr int kResultTimeout = 1000;
constexpr int kRoadOff = 1 << 20;

// An unsynchronized region gets its result in the second cycle after its
// first rgn_final. Its fit may run on for about 210 cycles after the last
// hit, so the region is watched that much longer for a second pulse.
constexpr int kUnsyncWait = 2;
constexpr int kUnsyncWatch = 400;

// Table sets, by number in the replay file
enum TableSet { kChamber0 = 0, kChamber1 = 1, kChamber2 = 2, kColumnSet = 10, kAlternateSet = 11, kMadeUpSet = 12 };

int lu(double mm) {
    return int(std::lround(mm / kLengthUnitMm));
}

// Every layer of a column on one y, so a line at that y passes all six
// wires. In odd columns layers 4 and 5 sit 300 LU higher, which leaves four
// hits open and two fixed for a line through the other four wires.
ChamberTables column_tables(bool alternate, int road, int yref_column) {
    ChamberTables tables;
    for (int tube = 0; tube < kTubeSlots; ++tube) {
        int column = tube_column(tube);
        int layer = tube_layer(tube);
        TubeEntry& entry = tables.tube[size_t(tube)];
        entry.y = lu((column - 35.5) * kTubePitchMm);
        if (alternate && column % 2 == 1 && layer >= 4)
            entry.y += 300;
        entry.z = lu(wire_position(tube % kTubes).z);
        entry.t0 = 100;
    }

    // spare tube slots 500 to 503 mark the road edges around the reference column
    int yref = lu((yref_column - 35.5) * kTubePitchMm);
    int edge[4] = {yref - road, yref + road, yref - road - 1, yref + road + 1};
    for (int i = 0; i < 4; ++i) {
        TubeEntry& entry = tables.tube[size_t(500 + i)];
        entry.y = std::clamp(edge[i], -131072, 131071);
        entry.z = 0;
        entry.t0 = 100;
    }

    for (int k = 0; k < kRtEntries; ++k)
        tables.rt[size_t(k)] = uint16_t(std::min(k, 973));
    return tables;
}

struct Region {
    std::string name;
    int bank = 0;
    int table_set = kChamber0;
    int16_t slope = 0;
    int32_t yref = 0;
    std::vector<MatchedHit> hits;    // arrival order
    std::vector<int> gaps;           // idle cycles before each hit
    bool late = false;
    bool lane_error = false;
    bool unsynced = false;
    int ending = 0;                  // 0 hit_done then rgn_final, 1 both at once, 2 rgn_final only, 3 rgn_final late
    std::vector<MatchedHit> ignored; // sent with rgn_open and after hit_done, never counted
    std::vector<std::pair<int, TubeEntry>> tubes;  // tube entries written over the table set
};

struct Outcome {
    bool valid = false;
    int pulses = 0;
    Segment segment;
    long last_hit_cycle = -1;
    long final_cycle = -1;
    long result_cycle = -1;
    int final_state = -1;            // engine state in the cycle of rgn_final
};

// Drives cfg_road where the engine has that port
template <typename Top>
auto drive_road(Top& top, int road, int) -> decltype(top.cfg_road = 0, bool()) {
    top.cfg_road = uint16_t(road);
    return true;
}
template <typename Top>
bool drive_road(Top&, int, long) {
    return false;
}

int sign_extend(uint32_t value, int bits) {
    int shift = 32 - bits;
    return int32_t(value << shift) >> shift;
}

// Score terms of every combination the engine scores, read from its internal
// registers. The names are those of the RTL, so a renamed register breaks the build.
struct Reach {
    long combinations = 0;
    long b17 = 0;             // |B| >= 2^17
    long b18 = 0;             // |B| >= 2^18
    long a16 = 0;             // A^2 >= 2^16
    long c_saturated = 0;     // C-hat at -2^17 or 2^17 - 1
    long c_high = 0;          // |C-hat| >= 2^16
    long flat = 0;            // Caa = 0 with open signs
    long max_b = 0;
    long max_a2 = 0;

    void sample(const Vmdt_engine___024root& root) {
        if (!root.mdt_engine__DOT__e0_live)
            return;
        long b = std::labs(long(sign_extend(root.mdt_engine__DOT__e0_b, 21)));
        long a = sign_extend(root.mdt_engine__DOT__e0_a, 11);
        long c = sign_extend(root.mdt_engine__DOT__cax_hat, 18);
        ++combinations;
        b17 += b >= (1 << 17);
        b18 += b >= (1 << 18);
        a16 += a * a >= (1 << 16);
        c_saturated += c == -(1 << 17) || c == (1 << 17) - 1;
        c_high += std::labs(c) >= (1 << 16);
        flat += root.mdt_engine__DOT__caa_h == 0 && root.mdt_engine__DOT__opens != 0;
        max_b = std::max(max_b, b);
        max_a2 = std::max(max_a2, a * a);
    }

    void print(const char* what) const {
        std::printf("%s: %ld combinations scored, |B| >= 2^17 in %ld, |B| >= 2^18 in %ld, A^2 >= 2^16 in %ld, "
                    "C-hat saturated in %ld, |C-hat| >= 2^16 in %ld, Caa = 0 in %ld, largest |B| %ld, largest A^2 %ld\n",
                    what, combinations, b17, b18, a16, c_saturated, c_high, flat, max_b, max_a2);
    }
};

// Read-after-write check of the fit program. A step that reads a register
// file word, an open-hit table word, a sum register or the score shift while
// an earlier step still has its write of that location in the lane pipeline
// would read the old value. A division must also find the divider free and
// its divisor written. Positions of the step fields and the source codes are
// those of the RTL.
struct Hazard {
    long reads = 0;
    long conflicts = 0;
    std::string first;
    long programs[8] = {};      // steps issued, by number of open signs

    long divisions = 0;

    void sample(const Vmdt_engine___024root& root, long cycle) {
        struct Pending { bool live; int put, address, j; bool set_h; };
        const Pending pending[3] = {
            {bool(root.mdt_engine__DOT__c1_live), root.mdt_engine__DOT__c1_put, root.mdt_engine__DOT__c1_address,
             root.mdt_engine__DOT__c1_j, bool(root.mdt_engine__DOT__c1_set_h)},
            {bool(root.mdt_engine__DOT__c2_live), root.mdt_engine__DOT__c2_put, root.mdt_engine__DOT__c2_address,
             root.mdt_engine__DOT__c2_j, bool(root.mdt_engine__DOT__c2_set_h)},
            {bool(root.mdt_engine__DOT__c3_live), root.mdt_engine__DOT__c3_put, root.mdt_engine__DOT__c3_address,
             root.mdt_engine__DOT__c3_j, bool(root.mdt_engine__DOT__c3_set_h)}};
        auto note = [&](const std::string& what) {
            if (conflicts++ == 0)
                first = "cycle " + std::to_string(cycle) + ", pc " + std::to_string(root.mdt_engine__DOT__pc) +
                        ", " + what;
        };

        // A division reads its divisor register (Caa, register file word 0,
        // or n Caa, word 4) when it starts, and the divider must be idle or
        // in its last cycle (phase 0 or 3).
        if (root.mdt_engine__DOT__div_start) {
            ++divisions;
            int divisor = root.mdt_engine__DOT__c3_kind == 0 ? 0 : 4;
            int phase = root.mdt_engine__DOT__divider__DOT__phase;
            if (phase != 0 && phase != 3)
                note("division started while the divider is busy");
            for (const Pending& write : pending)
                if (write.live && write.put == 1 && write.address == divisor)
                    note("divisor " + std::to_string(divisor) + " read before its write");
        }

        if (!root.mdt_engine__DOT__mac_issue)
            return;
        ++programs[root.mdt_engine__DOT__opens & 7];
        uint64_t step = root.mdt_engine__DOT__step;
        int a = int(step & 15), b = int((step >> 4) & 15);
        int ra = int((step >> 8) & 15), rb = int((step >> 12) & 15);
        int j = root.mdt_engine__DOT__j;
        // 0..15 register file, 16..31 table X/Y, 32..34 the sum registers Sx,
        // Sax and Sxx, 64 the shift
        std::vector<int> wanted;
        if (a >= 12 && a <= 14)
            wanted.push_back(ra);
        if ((b >= 10 && b <= 12) || b == 14)
            wanted.push_back(rb);
        if (a == 15 || b == 4 || (a == 8 && b == 6))
            wanted.push_back(32);
        if (a == 9 || a == 10)
            wanted.push_back(33);
        if (a == 11)
            wanted.push_back(34);
        if (b == 7 || b == 8)
            wanted.push_back(16 + (b == 8 ? 8 : 0) + j);
        if (a == 5 || a == 6)
            wanted.push_back(64);
        for (int location : wanted) {
            ++reads;
            for (const Pending& write : pending) {
                if (!write.live)
                    continue;
                bool hit = (location < 16 && write.put == 1 && write.address == location)
                        || (location >= 16 && location < 32 && (write.put == 2 || write.put == 3 || write.put == 5)
                            && 16 + (write.put == 3 ? 8 : 0) + write.j == location)
                        || (location >= 32 && location < 35 && write.put == 6 && 32 + write.address == location)
                        || (location == 64 && write.set_h);
                if (hit)
                    note("location " + std::to_string(location));
            }
        }
    }
};

struct TableOp {
    bool write = false;
    int sel = 0;
    int bank = 0;
    int addr = 0;
    uint32_t data = 0;
};

class Bench {
public:
    Bench(VerilatedContext* context, int road) : top(context), road(road) {
        road_port = drive_road(top, road, 0);
        top.clk_proc = 0;
        top.clk_sys = 0;
        top.rst_proc = 1;
        top.eval();
        for (int i = 0; i < 4; ++i)
            proc_cycle();
        top.rst_proc = 0;
    }

    Vmdt_engine top;
    int road;
    bool road_port = false;
    long cycle = 0;
    Reach reach;
    Hazard hazard;
    std::vector<std::pair<long, int>> states;  // cycle and new engine state, while traced
    bool trace_states = false;
    long readback_errors = 0;
    long readbacks = 0;
    std::string first_readback_error;

    std::deque<TableOp> ops;

    // The result fields keep their values from res_valid until the next
    // rgn_open or rst_proc, so the trigger unit can read them later
    long selection_run = 0;
    long selection_regions = 0;
    long selection_waits = 0;
    long selection_longest = 0;

    bool holding = false;
    uint64_t held = 0;
    long hold_cycles = 0;
    long hold_errors = 0;
    std::string first_hold_error;

    uint64_t result_fields() const {
        return uint64_t(top.res_intercept) | uint64_t(top.res_slope) << 16 | uint64_t(top.res_chi2) << 28 |
               uint64_t(top.res_hits) << 36 | uint64_t(top.res_quality) << 41;
    }

    // One clk_proc period. clk_sys edges in between serve the table queue.
    void proc_cycle() {
        if (top.rgn_open || top.rst_proc)
            holding = false;
        for (;;) {
            uint64_t next = std::min(proc_edge, sys_edge);
            if (sys_edge == next) {
                top.clk_sys = !top.clk_sys;
                sys_edge += 5000;
                top.eval();
                if (top.clk_sys)
                    sys_rise();
            }
            if (proc_edge == next) {
                top.clk_proc = !top.clk_proc;
                proc_edge += 6250;
                top.eval();
                if (top.clk_proc) {
                    ++cycle;
                    if (holding) {
                        ++hold_cycles;
                        if (result_fields() != held && hold_errors++ == 0) {
                            std::ostringstream text;
                            text << "cycle " << cycle << ": fields 0x" << std::hex << result_fields()
                                 << " after 0x" << held;
                            first_hold_error = text.str();
                        }
                    }
                    if (top.res_valid) {
                        holding = true;
                        held = result_fields();
                    }
                    reach.sample(*top.rootp);
                    hazard.sample(*top.rootp, cycle);
                    int state = top.rootp->mdt_engine__DOT__state;
                    // cycles in the first selection state, which waits for the window flags
                    if (state == 3) {
                        if (selection_run++ == 0)
                            ++selection_regions;
                    } else if (selection_run > 0) {
                        selection_longest = std::max(selection_longest, selection_run);
                        selection_waits += selection_run > 1;
                        selection_run = 0;
                    }
                    if (trace_states && (states.empty() || states.back().second != state))
                        states.push_back({cycle, state});
                    return;
                }
            }
        }
    }

    void write_tubes(int bank, const std::vector<std::pair<int, TubeEntry>>& tubes) {
        for (const auto& tube : tubes) {
            const TubeEntry& entry = tube.second;
            ops.push_back({true, 0, bank, tube.first, uint32_t(entry.y) & 0x3FFFFu});
            ops.push_back({true, 1, bank, tube.first,
                           (uint32_t(entry.t0 & 0x7FF) << 16) | (uint32_t(entry.z) & 0x7FFFu)});
        }
    }

    void drain_ops() {
        while (!ops.empty() || !reads.empty())
            proc_cycle();
    }

    void load(int bank, const ChamberTables& tables, bool check) {
        for (int tube = 0; tube < kTubeSlots; ++tube) {
            const TubeEntry& entry = tables.tube[size_t(tube)];
            ops.push_back({true, 0, bank, tube, uint32_t(entry.y) & 0x3FFFFu});
            ops.push_back({true, 1, bank, tube,
                           (uint32_t(entry.t0 & 0x7FF) << 16) | (uint32_t(entry.z) & 0x7FFFu)});
        }
        for (int k = 0; k < kRtEntries; ++k)
            ops.push_back({true, 2, bank, k, tables.rt[size_t(k)]});
        if (!check)
            return;

        // readback in interface positions, zero elsewhere
        for (int tube = 0; tube < kTubeSlots; tube += 7) {
            const TubeEntry& entry = tables.tube[size_t(tube)];
            ops.push_back({false, 0, bank, tube, uint32_t(entry.y) & 0x3FFFFu});
            ops.push_back({false, 1, bank, tube,
                           (uint32_t(entry.t0 & 0x7FF) << 16) | (uint32_t(entry.z) & 0x7FFFu)});
        }
        for (int k = 0; k < kRtEntries; k += 13)
            ops.push_back({false, 2, bank, k, tables.rt[size_t(k)]});
        ops.push_back({false, 3, bank, 5, 0});
    }

private:
    struct Pending {
        int edges = 0;
        TableOp op;
    };
    std::deque<Pending> reads;
    uint64_t proc_edge = 6250;
    uint64_t sys_edge = 5000;

    void sys_rise() {
        // tbl_rdata is due two clk_sys edges after the edge that took the address
        for (Pending& pending : reads)
            ++pending.edges;
        if (!reads.empty() && reads.front().edges == 2) {
            const TableOp& op = reads.front().op;
            ++readbacks;
            if (top.tbl_rdata != op.data) {
                ++readback_errors;
                if (first_readback_error.empty()) {
                    std::ostringstream text;
                    text << "sel " << op.sel << " bank " << op.bank << " address " << op.addr << ": read 0x"
                         << std::hex << top.tbl_rdata << ", expected 0x" << op.data;
                    first_readback_error = text.str();
                }
            }
            reads.pop_front();
        }

        top.tbl_we = 0;
        if (ops.empty())
            return;
        TableOp op = ops.front();
        ops.pop_front();
        top.tbl_we = op.write;
        top.tbl_sel = uint8_t(op.sel);
        top.tbl_bank = uint8_t(op.bank);
        top.tbl_addr = uint16_t(op.addr);
        top.tbl_wdata = op.data;
        if (!op.write)
            reads.push_back({0, op});
        top.eval();
    }
};

class Tables {
public:
    explicit Tables(int road) {
        for (int chamber = 0; chamber < kChambers; ++chamber)
            chambers[chamber] = make_tables(chamber);
        columns = column_tables(false, road, 36);
        alternate = column_tables(true, road, 36);

        // made-up tubes start empty, and r(t) is r = k so that d - t0 picks r directly
        for (int k = 0; k < kRtEntries; ++k)
            made_up.rt[size_t(k)] = uint16_t(k);
    }

    const ChamberTables& get(int set) const {
        switch (set) {
            case kChamber0: return chambers[0];
            case kChamber1: return chambers[1];
            case kChamber2: return chambers[2];
            case kColumnSet: return columns;
            case kMadeUpSet: return made_up;
            default: return alternate;
        }
    }

private:
    ChamberTables chambers[kChambers];
    ChamberTables columns;
    ChamberTables alternate;
    ChamberTables made_up;
};

EngineOutput expected(const Region& region, const Tables& tables, int road) {
    ChamberTables own = tables.get(region.table_set);
    for (const auto& tube : region.tubes)
        own.tube[size_t(tube.first)] = tube.second;

    EngineInput input;
    input.pretrigger.slope = region.slope;
    input.region.yref = region.yref;
    input.tables = &own;
    input.hits = region.hits;
    input.late = region.late;
    input.lane_error = region.lane_error;
    input.unsynced = region.unsynced;
    input.road = road;
    return engine_fixed(input);
}

Outcome run(Bench& bench, const Region& region) {
    Vmdt_engine& top = bench.top;
    Outcome out;
    auto watch = [&]() {
        if (top.res_valid) {
            ++out.pulses;
            if (!out.valid) {
                out.valid = true;
                out.result_cycle = bench.cycle;
                out.segment.intercept = int16_t(sign_extend(top.res_intercept, 16));
                out.segment.slope_corr = int16_t(sign_extend(top.res_slope, 12));
                out.segment.chi2 = top.res_chi2;
                out.segment.hits = top.res_hits;
                out.segment.quality = top.res_quality;
            }
        }
    };

    RegionSetup setup = region_setup(region.slope);
    top.rgn_open = 1;
    top.rgn_bank = uint8_t(region.bank);
    top.rgn_slope = uint16_t(region.slope);
    top.rgn_s = setup.S;
    top.rgn_u = uint16_t(setup.U);
    top.rgn_yref = uint32_t(region.yref) & 0x3FFFFu;
    if (!region.ignored.empty()) {
        top.hit_valid = 1;
        top.hit_tube = region.ignored[0].tube;
        top.hit_d = region.ignored[0].d;
    }
    bench.proc_cycle();
    watch();
    top.rgn_open = 0;
    top.hit_valid = 0;

    for (size_t i = 0; i < region.hits.size(); ++i) {
        int gap = i < region.gaps.size() ? region.gaps[i] : 0;
        for (int idle = 0; idle < gap; ++idle) {
            bench.proc_cycle();
            watch();
        }
        top.hit_valid = 1;
        top.hit_tube = region.hits[i].tube;
        top.hit_d = region.hits[i].d;
        bench.proc_cycle();
        watch();
        out.last_hit_cycle = bench.cycle;
        top.hit_valid = 0;
    }

    auto final_pulse = [&]() {
        top.rgn_final = 1;
        top.rgn_late = region.late;
        top.rgn_lane_err = region.lane_error;
        top.rgn_unsync = region.unsynced;
        out.final_state = top.rootp->mdt_engine__DOT__state;
        bench.proc_cycle();
        watch();
        out.final_cycle = bench.cycle;
        top.rgn_final = 0;
        top.rgn_late = 0;
        top.rgn_lane_err = 0;
        top.rgn_unsync = 0;
    };

    if (region.ending == 0 || region.ending == 3) {
        top.hit_done = 1;
        bench.proc_cycle();
        watch();
        top.hit_done = 0;
        for (const MatchedHit& hit : region.ignored) {
            top.hit_valid = 1;
            top.hit_tube = hit.tube;
            top.hit_d = hit.d;
            bench.proc_cycle();
            watch();
        }
        top.hit_valid = 0;
        int wait = region.ending == 3 ? 300 : 3;
        for (int idle = 0; idle < wait; ++idle) {
            bench.proc_cycle();
            watch();
        }
        final_pulse();
    } else if (region.ending == 1) {
        top.hit_done = 1;
        final_pulse();
        top.hit_done = 0;
    } else {
        final_pulse();
    }

    for (int wait = 0; wait < kResultTimeout && !out.valid; ++wait) {
        bench.proc_cycle();
        watch();
    }

    // a second pulse before the next rgn_open is an error
    for (int wait = 0; wait < (region.unsynced ? kUnsyncWatch : 8); ++wait) {
        bench.proc_cycle();
        watch();
    }
    return out;
}

bool same(const Segment& a, const Segment& b) {
    return a.intercept == b.intercept && a.slope_corr == b.slope_corr && a.chi2 == b.chi2 && a.hits == b.hits &&
           a.quality == b.quality;
}

std::string fields(const Segment& s) {
    std::ostringstream text;
    text << s.intercept << " " << s.slope_corr << " " << int(s.chi2) << " " << int(s.hits) << " " << int(s.quality);
    return text.str();
}

// Replay file: one region with its table set, and both results
void write_region(const std::string& path, const Region& region, int road, const Segment* want, const Outcome* got) {
    std::ofstream file(path);
    file << "# Engine region for --replay, written by tests/engine/engine_tb.cpp\n";
    file << "name " << region.name << "\n";
    file << "bank " << region.bank << "\n";
    file << "tables " << region.table_set << "\n";
    file << "slope " << region.slope << "\n";
    file << "yref " << region.yref << "\n";
    file << "road " << road << "\n";
    file << "flags " << region.late << " " << region.lane_error << " " << region.unsynced << "\n";
    file << "ending " << region.ending << "\n";
    for (size_t i = 0; i < region.hits.size(); ++i)
        file << "hit " << region.hits[i].tube << " " << region.hits[i].d << " "
             << (i < region.gaps.size() ? region.gaps[i] : 0) << "\n";
    for (const MatchedHit& hit : region.ignored)
        file << "ignored " << hit.tube << " " << hit.d << "\n";
    for (const auto& tube : region.tubes)
        file << "tube " << tube.first << " " << tube.second.y << " " << tube.second.z << " " << tube.second.t0 << "\n";
    if (want)
        file << "# expected intercept slope_corr chi2 hits quality: " << fields(*want) << "\n";
    if (got)
        file << "# rtl " << (got->valid ? fields(got->segment) : std::string("no result")) << ", pulses "
             << got->pulses << "\n";
}

bool read_region(const std::string& path, Region& region, int& road) {
    std::ifstream file(path);
    if (!file)
        return false;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream in(line);
        std::string key;
        in >> key;
        if (key == "name") {
            in >> region.name;
        } else if (key == "bank") {
            in >> region.bank;
        } else if (key == "tables") {
            in >> region.table_set;
        } else if (key == "slope") {
            int slope;
            in >> slope;
            region.slope = int16_t(slope);
        } else if (key == "yref") {
            in >> region.yref;
        } else if (key == "road") {
            in >> road;
        } else if (key == "flags") {
            in >> region.late >> region.lane_error >> region.unsynced;
        } else if (key == "ending") {
            in >> region.ending;
        } else if (key == "hit") {
            MatchedHit hit;
            int gap = 0;
            in >> hit.tube >> hit.d >> gap;
            region.hits.push_back(hit);
            region.gaps.push_back(gap);
        } else if (key == "ignored") {
            MatchedHit hit;
            in >> hit.tube >> hit.d;
            region.ignored.push_back(hit);
        } else if (key == "tube") {
            int tube = 0;
            TubeEntry entry;
            in >> tube >> entry.y >> entry.z >> entry.t0;
            if (tube < 0 || tube >= kTubeSlots) {
                std::fprintf(stderr, "replay: bad tube in '%s'\n", line.c_str());
                return false;
            }
            region.tubes.push_back({tube, entry});
        } else {
            std::fprintf(stderr, "replay: unknown line '%s'\n", line.c_str());
            return false;
        }
        if (in.fail()) {
            std::fprintf(stderr, "replay: bad line '%s'\n", line.c_str());
            return false;
        }
    }
    return true;
}

// From the cycle in which an input is high to the cycle in which a registered
// output is high. The edges are those that sample the input and set the output.
long cycles_between(long input_edge, long output_edge) {
    return output_edge + 1 - input_edge;
}

// Pass and fail counts, and the first mismatching region
class Score {
public:
    Score(std::string mismatch_path, int road) : mismatch_path_(std::move(mismatch_path)), road_(road) {}

    int passed = 0;
    int failed = 0;
    int regions = 0;
    int region_mismatches = 0;

    int unsync_regions = 0;
    int unsync_failed = 0;
    int unsync_late = 0;       // res_valid missing or not kUnsyncWait cycles after rgn_final
    int unsync_repeated = 0;   // more than one pulse
    int unsync_fields = 0;     // not quality 7 with every other field zero

    // Result of an unsynchronized region: one pulse in the second cycle
    // after rgn_final, quality 7 and every other field zero in that cycle
    void check_unsync(const Region& region, const Outcome& got) {
        ++unsync_regions;
        long wait = got.valid ? cycles_between(got.final_cycle, got.result_cycle) : -1;
        const Segment& s = got.segment;
        bool on_time = wait == kUnsyncWait;
        bool once = got.pulses == 1;
        bool zero = got.valid && s.quality == kUnsynced && s.intercept == 0 && s.slope_corr == 0 && s.chi2 == 0 &&
                    s.hits == 0;
        unsync_late += !on_time;
        unsync_repeated += !once;
        unsync_fields += !zero;
        unsync_failed += !(on_time && once && zero);
        check(on_time && once && zero,
              "unsynchronized region " + region.name + ": res_valid " + std::to_string(wait) +
                  " cycles after rgn_final, " + std::to_string(got.pulses) + " pulses, fields " +
                  (got.valid ? fields(s) : std::string("none")));
    }

    void check(bool ok, const std::string& what) {
        if (ok) {
            ++passed;
        } else {
            ++failed;
            std::printf("FAIL %s\n", what.c_str());
        }
    }

    // One result pulse, equal to the model in every field
    bool compare(const Region& region, const Outcome& got, const Segment& want) {
        if (region.unsynced)
            check_unsync(region, got);
        ++regions;
        bool ok = got.valid && got.pulses == 1 && same(got.segment, want);
        if (ok) {
            ++passed;
            return true;
        }
        ++failed;
        ++region_mismatches;
        std::printf("FAIL region %s: expected %s, rtl %s, pulses %d\n", region.name.c_str(), fields(want).c_str(),
                    got.valid ? fields(got.segment).c_str() : "no result", got.pulses);
        if (region_mismatches == 1) {
            write_region(mismatch_path_, region, road_, &want, &got);
            std::printf("first mismatching region written to %s\n", mismatch_path_.c_str());
        }
        return false;
    }

private:
    std::string mismatch_path_;
    int road_;
};

void shuffle(std::vector<MatchedHit>& hits, Random& random) {
    for (size_t i = hits.size(); i > 1; --i)
        std::swap(hits[i - 1], hits[size_t(random.next() % i)]);
}

// A generator region: one track and 200 kHz background, matched by tube range and window
Region generator_region(uint64_t seed, int bank) {
    Random random(seed);
    GeneratorSettings settings;
    int chamber = bank == 0 ? 0 : 2;
    int64_t crossing = 100 + int64_t(random.next() % 3000);
    std::vector<GenHit> hits;
    Track track = make_track(random, settings, chamber, crossing, 0, hits);
    double collision_ns = double(crossing) * kCrossingNs;
    add_background(random, settings.tube_rate_hz, collision_ns - 200.0, collision_ns + 1200.0, hits);
    std::stable_sort(hits.begin(), hits.end(), [](const GenHit& a, const GenHit& b) { return a.ready_ns < b.ready_ns; });

    Region region;
    region.name = "generator_" + std::to_string(seed);
    region.bank = bank;
    region.table_set = chamber == 0 ? kChamber0 : kChamber2;
    region.slope = track.pretrigger.slope;
    RegionEntry entry = region_entry(track.pretrigger.region);
    region.yref = entry.yref;
    for (const GenHit& hit : hits) {
        int64_t d = hit.edge_bin - int64_t(kBinsPerCrossing) * crossing;
        if (d < 0 || d >= Config().window || hit.tube < entry.tube_lo || hit.tube > entry.tube_hi)
            continue;
        region.hits.push_back({hit.tube, uint32_t(d)});
    }

    if (random.uniform() < 0.5)
        shuffle(region.hits, random);
    for (size_t i = 0; i < region.hits.size(); ++i)
        region.gaps.push_back(random.uniform() < 0.6 ? 0 : int(random.next() % 4));
    region.late = random.uniform() < 0.08;
    region.lane_error = random.uniform() < 0.05;
    region.unsynced = random.uniform() < 0.02;
    region.ending = int(random.next() % 4);
    return region;
}

// Hits of the line y = intercept + slope z on the generator's chamber, one per tube within reach
std::vector<MatchedHit> line_hits(int chamber, double intercept_mm, double slope, int first_layer, int last_layer) {
    std::vector<MatchedHit> hits;
    double norm = std::sqrt(1 + slope * slope);
    for (int tube = 0; tube < kTubes; ++tube) {
        int layer = tube_layer(tube);
        if (layer < first_layer || layer > last_layer)
            continue;
        Wire wire = wire_position(tube);
        double distance = std::fabs(slope * wire.z + intercept_mm - wire.y) / norm;
        if (distance >= kMaxRadiusMm)
            continue;
        int d = tube_t0_bins(chamber, tube) + int(std::floor(drift_time(distance) / kBinNs));
        hits.push_back({uint16_t(tube), uint32_t(d)});
    }
    return hits;
}

// A hit on the column tables at distance r LU from its wire
MatchedHit column_hit(int column, int layer, int radius) {
    return {uint16_t(tube_number(column, layer)), uint32_t(100 + radius)};
}

// Latency figures of the engine document: the worst case and rgn_final
// after the fit from the latency table, and the o = 0 case from the text
// below it. A figure that cannot be found is -1, which fails its check.
struct Documented {
    int worst = -1;
    int final_wait = -1;
    int no_open = -1;
    int longest = -1;
};

int last_number(const std::string& text) {
    size_t end = text.find_last_of("0123456789");
    if (end == std::string::npos)
        return -1;
    size_t begin = text.find_last_not_of("0123456789", end);
    return std::atoi(text.substr(begin + 1, end - begin).c_str());
}

Documented read_documented(const std::string& path) {
    Documented doc;
    std::ifstream file(path);
    std::string line, text;
    while (std::getline(file, line)) {
        if (line.rfind("last hit_valid to res_valid, rgn_final early", 0) == 0)
            doc.worst = last_number(line);
        if (line.rfind("rgn_final to res_valid, fit already done", 0) == 0)
            doc.final_wait = last_number(line);
        text += line + " ";
    }
    size_t at = text.find("o = 0");
    size_t gives = at == std::string::npos ? at : text.find(" gives ", at);
    if (gives != std::string::npos)
        doc.no_open = std::atoi(text.c_str() + gives + 7);

    // "The longest case is ... (174)."
    size_t longest = text.find("The longest case is");
    size_t open = longest == std::string::npos ? longest : text.find('(', longest);
    if (open != std::string::npos && text.find('.', longest) > open)
        doc.longest = std::atoi(text.c_str() + open + 1);
    return doc;
}

// Engine state codes of the RTL, in cycles from the last hit_valid
void print_states(const Bench& bench, const Outcome& got) {
    std::printf("engine states after the last hit_valid (state@cycle):");
    for (const auto& state : bench.states)
        if (state.first >= got.last_hit_cycle)
            std::printf(" %d@%ld", state.second, cycles_between(got.last_hit_cycle, state.first));
    std::printf("\n");
}

// Sixteen hits on made-up tubes, six of them open, all in bins 0 and 1 of
// the road (offsets 0 to 133 LU from yref), which puts C at yref + 66.
enum LeverKind { kLeverBoth = 0, kLeverOneEnd = 1, kWideCorrelated = 2, kFlat = 3, kLeverKinds = 4 };

Region lever_region(Random& random, int kind, int index) {
    static const char* const names[kLeverKinds] = {"lever_both_ends", "lever_one_end", "wide_correlated", "flat"};
    auto uniform_int = [&](int lo, int hi) { return lo + int(random.next() % uint64_t(hi - lo + 1)); };
    auto random_sign = [&]() { return random.next() % 2 ? 1 : -1; };

    Region region;
    region.name = std::string(names[kind]) + "_" + std::to_string(index);
    region.table_set = kMadeUpSet;
    region.slope = int16_t(kind == kFlat ? 0 : uniform_int(-8000, 8000));
    region.yref = uniform_int(-100000, 100000);
    region.ending = uniform_int(0, 2);
    RegionSetup setup = region_setup(region.slope);

    std::vector<MatchedHit> hits;
    int flat_z = uniform_int(-15000, 15000);
    int end = random_sign();
    for (int i = 0; i < kMaxHits; ++i) {
        bool open = i < kMaxOpen;

        int z = kind == kLeverBoth ? uniform_int(-300, 300) : uniform_int(-1500, 1500);
        if (kind == kFlat)
            z = flat_z;
        else if (kind == kWideCorrelated)
            z = random_sign() * uniform_int(14000, 16000);
        else if (open && kind == kLeverOneEnd)
            z = end * uniform_int(10500, 11500);
        else if (open)
            z = (i % 2 ? 1 : -1) * uniform_int(12800, 13300);
        int side = z >= 0 ? 1 : -1;

        // x correlated with z in the wide kind, spread at random otherwise
        int rs_target, offset;
        if (open) {
            rs_target = kind == kWideCorrelated ? uniform_int(2, 30) : uniform_int(kind == kLeverBoth ? 56 : 40, 62);
            int room = 62 - rs_target;
            offset = 66 + (kind == kWideCorrelated ? side * (room - uniform_int(0, 3)) : uniform_int(-room, room));
        } else {
            rs_target = uniform_int(150, 1000);
            offset = kind == kWideCorrelated ? 66 + side * uniform_int(50, 62) : uniform_int(4, 129);
        }
        int r = int((int64_t(rs_target) << 15) / setup.S);
        int rs = int((int64_t(r) * setup.S + (1 << 14)) >> 15);
        int sign = open ? 0 : random_sign();
        int base = region.yref + offset - sign * rs;
        int mz = int(shift_floor(int64_t(region.slope) * z + (1 << 13), 14));

        TubeEntry entry;
        entry.y = base + mz;
        entry.z = z;
        entry.t0 = uint16_t(uniform_int(0, 1000));
        hits.push_back({0, uint32_t(entry.t0 + r)});
        region.tubes.push_back({0, entry});
    }

    // distinct tubes, so tube order and z are unrelated
    std::vector<int> tubes(kTubes);
    for (int t = 0; t < kTubes; ++t)
        tubes[size_t(t)] = t;
    for (int i = 0; i < kMaxHits; ++i) {
        std::swap(tubes[size_t(i)], tubes[size_t(i + int(random.next() % uint64_t(kTubes - i)))]);
        hits[size_t(i)].tube = uint16_t(tubes[size_t(i)]);
        region.tubes[size_t(i)].first = tubes[size_t(i)];
    }
    for (int i = kMaxHits; i > 1; --i)
        std::swap(hits[size_t(i - 1)], hits[size_t(random.next() % uint64_t(i))]);
    region.hits = hits;
    for (int i = 0; i < kMaxHits; ++i)
        region.gaps.push_back(uniform_int(0, 1));
    return region;
}

// A lever region with a chosen number of kept hits and open signs, hits
// on every second cycle, for the latency table
Region latency_region(Random& random, int kept, int opens) {
    const int kind = kLeverBoth;
    auto uniform_int = [&](int lo, int hi) { return lo + int(random.next() % uint64_t(hi - lo + 1)); };
    auto random_sign = [&]() { return random.next() % 2 ? 1 : -1; };

    Region region;
    region.name = "latency_" + std::to_string(kept) + "_kept_" + std::to_string(opens) + "_open";
    region.table_set = kMadeUpSet;
    region.slope = int16_t(kind == kFlat ? 0 : uniform_int(-8000, 8000));
    region.yref = uniform_int(-100000, 100000);
    region.ending = uniform_int(0, 2);
    RegionSetup setup = region_setup(region.slope);

    std::vector<MatchedHit> hits;
    int flat_z = uniform_int(-15000, 15000);
    int end = random_sign();
    for (int i = 0; i < kept; ++i) {
        bool open = i < opens;

        int z = kind == kLeverBoth ? uniform_int(-300, 300) : uniform_int(-1500, 1500);
        if (kind == kFlat)
            z = flat_z;
        else if (kind == kWideCorrelated)
            z = random_sign() * uniform_int(14000, 16000);
        else if (open && kind == kLeverOneEnd)
            z = end * uniform_int(10500, 11500);
        else if (open)
            z = (i % 2 ? 1 : -1) * uniform_int(12800, 13300);
        int side = z >= 0 ? 1 : -1;

        // x correlated with z in the wide kind, spread at random otherwise
        int rs_target, offset;
        if (open) {
            rs_target = kind == kWideCorrelated ? uniform_int(2, 30) : uniform_int(kind == kLeverBoth ? 56 : 40, 62);
            int room = 62 - rs_target;
            offset = 66 + (kind == kWideCorrelated ? side * (room - uniform_int(0, 3)) : uniform_int(-room, room));
        } else {
            rs_target = uniform_int(150, 1000);
            offset = kind == kWideCorrelated ? 66 + side * uniform_int(50, 62) : uniform_int(4, 129);
        }
        int r = int((int64_t(rs_target) << 15) / setup.S);
        int rs = int((int64_t(r) * setup.S + (1 << 14)) >> 15);
        int sign = open ? 0 : random_sign();
        int base = region.yref + offset - sign * rs;
        int mz = int(shift_floor(int64_t(region.slope) * z + (1 << 13), 14));

        TubeEntry entry;
        entry.y = base + mz;
        entry.z = z;
        entry.t0 = uint16_t(uniform_int(0, 1000));
        hits.push_back({0, uint32_t(entry.t0 + r)});
        region.tubes.push_back({0, entry});
    }

    // distinct tubes, so tube order and z are unrelated
    std::vector<int> tubes(kTubes);
    for (int t = 0; t < kTubes; ++t)
        tubes[size_t(t)] = t;
    for (int i = 0; i < kept; ++i) {
        std::swap(tubes[size_t(i)], tubes[size_t(i + int(random.next() % uint64_t(kTubes - i)))]);
        hits[size_t(i)].tube = uint16_t(tubes[size_t(i)]);
        region.tubes[size_t(i)].first = tubes[size_t(i)];
    }
    for (int i = kept; i > 1; --i)
        std::swap(hits[size_t(i - 1)], hits[size_t(random.next() % uint64_t(i))]);
    region.hits = hits;
    for (int i = 0; i < kept; ++i)
        region.gaps.push_back(i == 0 ? 0 : 1);
    return region;
}

int column_yref(int column) {
    return lu((column - 35.5) * kTubePitchMm);
}

}  // namespace

int main(int argc, char** argv) {
    int road = 4000;
    int random_regions = 3000;
    int lever_regions = 400;
    uint64_t seed = 1;
    std::string replay;
    std::string out_dir = "build/tb_engine";
    std::string doc_path = "doc/spec/engine.rst";
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--road")
            road = std::atoi(value().c_str());
        else if (arg == "--regions")
            random_regions = std::atoi(value().c_str());
        else if (arg == "--lever-regions")
            lever_regions = std::atoi(value().c_str());
        else if (arg == "--seed")
            seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--replay")
            replay = value();
        else if (arg == "--out")
            out_dir = value();
        else if (arg == "--doc")
            doc_path = value();
        else if (arg[0] != '+') {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    std::string mismatch_path = out_dir + "/first_mismatch.txt";
    // a replay reads this file, so only a full run clears it
    if (replay.empty())
        std::remove(mismatch_path.c_str());
    Score score(mismatch_path, road);

    // The road is checked where the engine has its port, otherwise the model runs without it.
    auto bench = std::make_unique<Bench>(context.get(), road);
    int model_road = bench->road_port ? road : kRoadOff;
    score.check(bench->road_port, "engine port cfg_road (road " + std::to_string(road) + " LU)");

    Tables tables(road);

    // Replay of one region
    if (!replay.empty()) {
        Region region;
        int replay_road = road;
        if (!read_region(replay, region, replay_road)) {
            std::printf("cannot read %s\n", replay.c_str());
            std::printf("0 passed, 1 failed\n");
            return 1;
        }
        if (replay_road != road) {
            std::printf("replay needs --road %d\n", replay_road);
            std::printf("0 passed, 1 failed\n");
            return 1;
        }
        bench->load(region.bank, tables.get(region.table_set), false);
        bench->write_tubes(region.bank, region.tubes);
        bench->drain_ops();
        Outcome got = run(*bench, region);
        score.compare(region, got, expected(region, tables, model_road).segment);
        score.check(!context->gotFinish(), "no check of the RTL stopped the simulation with $finish");
        std::printf("%d passed, %d failed\n", score.passed, score.failed);
        return score.failed ? 1 : 0;
    }

    // Tables and readback
    bench->load(0, tables.get(kChamber0), true);
    bench->load(1, tables.get(kChamber2), true);
    bench->drain_ops();
    score.check(bench->readbacks > 0 && bench->readback_errors == 0,
                "table readback, " + std::to_string(bench->readback_errors) + " of " +
                    std::to_string(bench->readbacks) + " wrong" +
                    (bench->first_readback_error.empty() ? "" : ", first " + bench->first_readback_error));

    // Generator regions at 200 kHz per tube
    int overflow = 0, too_few = 0, fitted = 0, random_mismatch = 0;
    for (int i = 0; i < random_regions; ++i) {
        Region region = generator_region(seed * 1000003 + uint64_t(i), i % 2);
        Segment want = expected(region, tables, model_road).segment;
        if (!score.compare(region, run(*bench, region), want))
            ++random_mismatch;
        overflow += want.quality == kOverflow;
        too_few += want.quality == kTooFewHits;
        fitted += want.quality <= kFitLaneError;
    }
    std::printf("generator regions: %d compared, %d mismatched (model: %d fitted, %d too few, %d overflow)\n",
                random_regions, random_mismatch, fitted, too_few, overflow);
    bench->reach.print("generator regions");
    bench->reach = Reach();

    // Score terms at their limits, on made-up tubes
    bench->load(0, tables.get(kMadeUpSet), false);
    bench->drain_ops();
    Random lever_random(seed ^ 0x1E7E2ull);
    int lever_mismatch = 0, lever_off_target = 0;
    std::string first_off_target;
    for (int i = 0; i < lever_regions; ++i) {
        Region region = lever_region(lever_random, i % kLeverKinds, i);
        EngineOutput model = expected(region, tables, model_road);
        int open = int(std::count(model.open.begin(), model.open.end(), true));
        if (model.segment.hits != kMaxHits || open != kMaxOpen || model.segment.quality != kFit) {
            ++lever_off_target;
            if (first_off_target.empty())
                first_off_target = region.name + " (" + std::to_string(model.segment.hits) + " kept, " +
                                   std::to_string(open) + " open, quality " +
                                   std::to_string(int(model.segment.quality)) + ")";
        }
        bench->write_tubes(0, region.tubes);
        bench->drain_ops();
        if (!score.compare(region, run(*bench, region), model.segment))
            ++lever_mismatch;
    }
    std::printf("lever regions: %d compared, %d mismatched\n", lever_regions, lever_mismatch);

    // Latency by open signs and kept hits, hits every second cycle
    {
        Random random(seed * 7919);
        for (int kept : {6, 16}) {
            for (int opens : {0, 1, 3, 5, 6}) {
                Region region = latency_region(random, kept, opens);
                region.ending = 1;
                EngineOutput model = expected(region, tables, model_road);
                int open = int(std::count(model.open.begin(), model.open.end(), true));
                bench->write_tubes(0, region.tubes);
                bench->drain_ops();
                bench->states.clear();
                bench->trace_states = true;
                Outcome got = run(*bench, region);
                bench->trace_states = false;
                score.compare(region, got, model.segment);
                print_states(*bench, got);
                long latency = got.valid ? cycles_between(got.last_hit_cycle, got.result_cycle) : -1;
                std::printf("latency, %d kept, %d open: %ld cycles from last hit_valid to res_valid\n",
                            int(model.segment.hits), open, latency);
                score.check(open == opens && int(model.segment.hits) == kept && latency > 0,
                            region.name + ": model keeps " + std::to_string(model.segment.hits) + " hits with " +
                                std::to_string(open) + " open");
            }
        }
    }
    bench->reach.print("lever regions");
    score.check(lever_off_target == 0, "lever regions: every one keeps 16 hits with six open, " +
                                           std::to_string(lever_off_target) + " do not" +
                                           (first_off_target.empty() ? "" : ", first " + first_off_target));

    // The two high parts of the score that the generator misses. |B| cannot
    // reach 2^18: with q at most 70 and the sum of the six a-hat squared below
    // n 2^16, |B| is at most 70 sqrt(6 * 2^20), about 175,600.
    score.check(bench->reach.b17 > 0, "lever regions reach |B| >= 2^17");
    score.check(bench->reach.a16 > 0, "lever regions reach A^2 >= 2^16");
    score.check(bench->reach.c_saturated > 0, "lever regions saturate C-hat");
    score.check(bench->reach.flat > 0, "lever regions score open signs with Caa = 0");
    score.check(bench->reach.b18 == 0 && bench->reach.max_b < 175600, "|B| stays below its bound of 175,600");

    // Longest case: 16 kept hits and six open signs, hits every second cycle, rgn_final with hit_done
    {
        Documented documented = read_documented(doc_path);
        Region region = lever_region(lever_random, kLeverBoth, lever_regions);
        region.name = "longest_sixteen_kept";
        region.ending = 1;
        for (size_t i = 0; i < region.gaps.size(); ++i)
            region.gaps[i] = i == 0 ? 0 : 1;
        EngineOutput model = expected(region, tables, model_road);
        int open = int(std::count(model.open.begin(), model.open.end(), true));
        score.check(model.segment.hits == kMaxHits && open == kMaxOpen,
                    "longest_sixteen_kept: model keeps " + std::to_string(model.segment.hits) + " hits, " +
                        std::to_string(open) + " open");
        bench->write_tubes(0, region.tubes);
        bench->drain_ops();
        bench->states.clear();
        bench->trace_states = true;
        Outcome got = run(*bench, region);
        bench->trace_states = false;
        score.compare(region, got, model.segment);
        long latency = got.valid ? cycles_between(got.last_hit_cycle, got.result_cycle) : -1;
        long longest = latency;
        print_states(*bench, got);
        std::printf("latency, 16 kept, six open, hits every second cycle: %ld cycles from last hit_valid to "
                    "res_valid (documented %d)\n", latency, documented.longest);
        score.check(documented.longest > 0 && latency == documented.longest,
                    "longest-case latency equals the documented figure");

        // back to back, the peak search may fall up to 16 cycles behind
        region.name = "longest_back_to_back";
        for (int& gap : region.gaps)
            gap = 0;
        got = run(*bench, region);
        score.compare(region, got, model.segment);
        latency = got.valid ? cycles_between(got.last_hit_cycle, got.result_cycle) : -1;
        std::printf("latency, 16 kept, six open, hits every cycle: %ld cycles\n", latency);
        score.check(latency > 0 && latency <= longest + 16,
                    "back-to-back latency within 16 cycles of hits every second cycle");
    }

    // Unsynchronized regions, most of them ending while the selection or the fit
    // still runs: hits every cycle or every second cycle, rgn_final three cycles
    // after hit_done, with it, or alone right after the last hit
    {
        Random unsync_random(seed ^ 0x75E7ull);
        std::vector<Region> regions;
        for (int i = 0; i < 48; ++i) {
            Region region = lever_region(unsync_random, i % kLeverKinds, i);
            region.ending = i % 3;
            region.late = i % 5 == 0;
            region.lane_error = i % 7 == 0;
            regions.push_back(region);
        }
        for (int kept : {6, 16})
            for (int opens : {0, 3, 6}) {
                Region region = latency_region(unsync_random, kept, opens);
                region.ending = 1;
                regions.push_back(region);
            }

        // codes 3 and 4 without the flag, and a region without hits
        Region overflow = lever_region(unsync_random, kLeverBoth, 100);
        overflow.name = "overflow";
        overflow.hits.push_back(overflow.hits[0]);
        overflow.gaps.push_back(0);
        overflow.ending = 1;
        regions.push_back(overflow);
        Region few = lever_region(unsync_random, kLeverBoth, 101);
        few.name = "too_few";
        few.hits.resize(2);
        few.ending = 1;
        regions.push_back(few);
        Region empty = few;
        empty.name = "no_hits";
        empty.hits.clear();
        empty.ending = 2;
        regions.push_back(empty);

        // rgn_final 300 cycles after hit_done, when the fit has ended
        for (int i = 0; i < 4; ++i) {
            Region region = lever_region(unsync_random, i, 200 + i);
            region.ending = 3;
            regions.push_back(region);
        }

        int busy = 0, ended = 0, checked_before = score.unsync_regions, failed_before = score.unsync_failed;
        for (Region& region : regions) {
            region.name = "unsync_" + region.name;
            region.unsynced = true;
            bench->write_tubes(0, region.tubes);
            bench->drain_ops();
            Outcome got = run(*bench, region);
            score.compare(region, got, expected(region, tables, model_road).segment);
            bool running = got.final_state != 0 && got.final_state != 12;
            if (region.ending == 3)
                ended += !running;
            else
                busy += running;
        }
        std::printf("unsynchronized regions of their own case: %d, %d of them with rgn_final while the selection or "
                    "the fit ran, %d after the fit, %d failed\n", score.unsync_regions - checked_before, busy, ended,
                    score.unsync_failed - failed_before);
        score.check(busy == int(regions.size()) - 4 && ended == 4,
                    "unsynchronized regions: rgn_final while the engine was busy in " + std::to_string(busy) +
                        " and after the fit in " + std::to_string(ended));
    }

    // Arrival orders of one hit set
    Random random(seed ^ 0x5EEDull);
    auto order_case = [&](Region region) {
        Segment want = expected(region, tables, model_road).segment;
        std::vector<MatchedHit> hits = region.hits;
        bool all_same = true;
        Segment first;
        for (int order = 0; order < 8; ++order) {
            Region variant = region;
            if (order == 1)
                std::reverse(variant.hits.begin(), variant.hits.end());
            else if (order == 2)
                std::sort(variant.hits.begin(), variant.hits.end(),
                          [](const MatchedHit& a, const MatchedHit& b) { return a.tube != b.tube ? a.tube > b.tube : a.d > b.d; });
            else if (order > 2)
                shuffle(variant.hits, random);
            variant.name = region.name + "_order" + std::to_string(order);
            Outcome got = run(*bench, variant);
            score.compare(variant, got, want);
            if (order == 0)
                first = got.segment;
            else
                all_same = all_same && got.valid && same(got.segment, first);
        }
        score.check(all_same, region.name + ": same result in eight arrival orders");
        return want;
    };

    bench->load(0, tables.get(kColumnSet), false);
    bench->load(1, tables.get(kAlternateSet), false);
    bench->drain_ops();

    {
        // 17 hits in the road: six on a line at 300 LU from column 36, eleven beside it
        Region region;
        region.name = "seventeen_hits";
        region.table_set = kColumnSet;
        region.yref = column_yref(36);
        for (int layer = 0; layer < 6; ++layer)
            region.hits.push_back(column_hit(36, layer, 300));
        for (int i = 0; i < 11; ++i)
            region.hits.push_back(column_hit(35 + i % 3, i % 6, 50 + 80 * i));
        Segment want = order_case(region);
        score.check(want.quality == kOverflow && want.hits == 17, "seventeen_hits: model gives quality 4 with 17 hits");
    }
    {
        // Duplicate tubes: a second, later hit in two track tubes and one hit sent twice
        Region region;
        region.name = "duplicate_tubes";
        region.table_set = kColumnSet;
        region.yref = column_yref(36);
        for (int layer = 0; layer < 6; ++layer)
            region.hits.push_back(column_hit(36, layer, 300 + 5 * layer));
        region.hits.push_back(column_hit(36, 1, 330));
        region.hits.push_back(column_hit(36, 4, 290));
        region.hits.push_back(column_hit(36, 2, 310));
        region.hits.push_back(column_hit(37, 3, 700));
        order_case(region);
    }
    {
        // Tied peaks: one column at slope 0 puts the track and its mirror in windows of equal count
        Region region;
        region.name = "tied_peaks";
        region.table_set = kColumnSet;
        region.yref = column_yref(36);
        for (int layer = 0; layer < 5; ++layer)
            region.hits.push_back(column_hit(36, layer, 400));
        region.hits.push_back(column_hit(35, 2, 900));
        region.hits.push_back(column_hit(37, 5, 120));
        order_case(region);
    }

    // 3 + 3 tracks at slopes 0.3 and 0.8 on the generator's chamber
    bench->load(0, tables.get(kChamber0), false);
    bench->drain_ops();
    int three_three = 0, three_three_both = 0, three_three_six = 0;
    for (double slope : {0.3, -0.3, 0.8, -0.8}) {
        for (int step = 0; step < 8; ++step) {
            double intercept = -200.0 + 53.0 * step;
            std::vector<MatchedHit> hits = line_hits(0, intercept, slope, 0, 5);

            // one hit per layer, the nearest wire
            std::vector<MatchedHit> chosen;
            for (int layer = 0; layer < 6; ++layer) {
                const MatchedHit* best = nullptr;
                for (const MatchedHit& hit : hits)
                    if (tube_layer(hit.tube) == layer && (!best || hit.d < best->d))
                        best = &hit;
                if (best)
                    chosen.push_back(*best);
            }
            if (chosen.size() != 6)
                continue;

            Region region;
            region.name = "three_three_" + std::to_string(slope) + "_" + std::to_string(step);
            region.table_set = kChamber0;
            region.slope = slope_code(slope);
            region.yref = lu(intercept);
            region.hits = chosen;
            EngineOutput model = expected(region, tables, model_road);
            bool both = false, lower = false, upper = false;
            for (int index : model.selected) {
                int layer = tube_layer(region.hits[size_t(index)].tube);
                lower = lower || layer < 3;
                upper = upper || layer >= 3;
            }
            both = lower && upper && model.segment.hits >= 5;
            ++three_three;
            three_three_both += both;
            three_three_six += model.segment.hits == 6;
            score.compare(region, run(*bench, region), model.segment);
        }
    }
    // A mirror candidate one bin below the track can tie with the track's own
    // window, and the lower window then leaves out a track hit in its top bin.
    std::printf("3 + 3 tracks: the model selects all six hits in %d of %d\n", three_three_six, three_three);
    score.check(three_three == 32 && three_three_both == three_three,
                "3 + 3 tracks: " + std::to_string(three_three_both) + " of " + std::to_string(three_three) +
                    " select five or six hits from both multilayers");

    // Four and six open signs, and the worst-case latency
    bench->load(0, tables.get(kAlternateSet), false);
    bench->drain_ops();
    auto open_case = [&](const std::string& name, int column, int noise, int spacing, int expect_open) {
        Region region;
        region.name = name;
        region.table_set = kAlternateSet;
        region.yref = column_yref(column);
        for (int layer = 0; layer < 6; ++layer) {
            bool shifted = column % 2 == 1 && layer >= 4;
            region.hits.push_back(column_hit(column, layer, shifted ? 300 : 2 * layer + 1));
        }
        for (int i = 0; i < noise; ++i)
            region.hits.push_back(column_hit(column + (i % 2 ? 1 : -1) * (1 + i % 2), (i * 5) % 6, 120 + 83 * i));
        if (expect_open == 0) {
            // every track hit 400 LU from its wire, so no sign stays open
            for (size_t i = 0; i < 6; ++i)
                region.hits[i].d = 100 + 400;
        }
        for (size_t i = 0; i < region.hits.size(); ++i)
            region.gaps.push_back(i == 0 ? 0 : spacing - 1);
        region.ending = 1;
        EngineOutput model = expected(region, tables, model_road);
        int open = int(std::count(model.open.begin(), model.open.end(), true));
        score.check(open == expect_open, name + ": model leaves " + std::to_string(open) + " signs open");
        Outcome got = run(*bench, region);
        score.compare(region, got, model.segment);
        return got;
    };
    open_case("four_open", 37, 4, 1, 4);
    open_case("four_open_noise", 35, 10, 1, 4);
    open_case("six_open", 36, 4, 1, 6);

    Documented documented = read_documented(doc_path);
    score.check(documented.worst > 0 && documented.no_open > 0 && documented.final_wait > 0,
                "latency figures found in " + doc_path);

    bench->states.clear();
    bench->trace_states = true;
    Outcome worst = open_case("six_open_sixteen_hits", 36, 10, 2, 6);
    bench->trace_states = false;
    print_states(*bench, worst);
    long worst_latency = worst.valid ? cycles_between(worst.last_hit_cycle, worst.result_cycle) : -1;
    std::printf("latency, 16 hits, six open, hits every second cycle: %ld cycles from last hit_valid to res_valid "
                "(documented %d)\n", worst_latency, documented.worst);
    score.check(worst_latency == documented.worst, "worst-case latency equals the documented figure");

    Outcome none = open_case("no_open_sixteen_hits", 36, 10, 2, 0);
    long none_latency = none.valid ? cycles_between(none.last_hit_cycle, none.result_cycle) : -1;
    std::printf("latency, 16 hits, none open: %ld cycles (documented %d)\n", none_latency, documented.no_open);
    score.check(none_latency == documented.no_open, "no-open latency equals the documented figure");

    {
        // rgn_final long after the fit: the result follows rgn_final after two cycles
        Region region;
        region.name = "final_late";
        region.table_set = kAlternateSet;
        region.yref = column_yref(36);
        for (int layer = 0; layer < 6; ++layer)
            region.hits.push_back(column_hit(36, layer, 40 * layer + 3));
        region.ending = 3;
        Outcome got = run(*bench, region);
        score.compare(region, got, expected(region, tables, model_road).segment);
        long wait = got.valid ? cycles_between(got.final_cycle, got.result_cycle) : -1;
        score.check(wait == documented.final_wait,
                    "rgn_final to res_valid with the fit done: " + std::to_string(wait) + " cycles");
    }

    {
        // Hits with rgn_open and after hit_done are not taken
        Region region;
        region.name = "outside_interval";
        region.table_set = kAlternateSet;
        region.yref = column_yref(36);
        for (int layer = 0; layer < 6; ++layer)
            region.hits.push_back(column_hit(36, layer, 30 * layer + 250));
        for (int i = 0; i < 4; ++i)
            region.ignored.push_back(column_hit(36, i, 40 + 10 * i));
        for (int ending : {0, 3}) {
            region.ending = ending;
            region.name = "outside_interval_" + std::to_string(ending);
            score.compare(region, run(*bench, region), expected(region, tables, model_road).segment);
        }
        Region counted = region;
        counted.hits.insert(counted.hits.end(), region.ignored.begin(), region.ignored.end());
        score.check(!same(expected(region, tables, model_road).segment, expected(counted, tables, model_road).segment),
                    "outside_interval: the ignored hits would change the result");
    }

    // Road edges: base exactly R from y_ref is inside, R + 1 is outside
    if (bench->road_port) {
        bench->load(0, tables.get(kColumnSet), false);
        bench->drain_ops();
        Region region;
        region.name = "road_edges";
        region.table_set = kColumnSet;
        region.yref = column_yref(36);
        const int copies[4] = {6, 7, 3, 3};
        for (int layer = 0; layer < 4; ++layer)
            region.hits.push_back(column_hit(36, layer, 200));
        for (int tube = 500; tube < 504; ++tube)
            for (int copy = 0; copy < copies[tube - 500]; ++copy)
                region.hits.push_back({uint16_t(tube), uint32_t(100 + copy)});
        Segment want = expected(region, tables, model_road).segment;
        score.check(want.quality == kOverflow && want.hits == 17, "road_edges: model counts the hits at R, not R + 1");
        score.compare(region, run(*bench, region), want);
    }

    // Reset in mid-region, and a region opened in the first cycle after it
    bench->load(0, tables.get(kChamber0), false);
    bench->drain_ops();
    for (int where = 0; where < 3; ++where) {
        Region aborted = generator_region(seed * 7919 + uint64_t(where), 0);
        Region next = generator_region(seed * 7919 + 100 + uint64_t(where), 0);
        next.name += "_after_reset";
        Vmdt_engine& top = bench->top;

        RegionSetup setup = region_setup(aborted.slope);
        top.rgn_open = 1;
        top.rgn_bank = 0;
        top.rgn_slope = uint16_t(aborted.slope);
        top.rgn_s = setup.S;
        top.rgn_u = uint16_t(setup.U);
        top.rgn_yref = uint32_t(aborted.yref) & 0x3FFFFu;
        bench->proc_cycle();
        top.rgn_open = 0;
        size_t half = aborted.hits.size() / 2;
        size_t sent = where == 0 ? half : aborted.hits.size();
        for (size_t i = 0; i < sent; ++i) {
            top.hit_valid = 1;
            top.hit_tube = aborted.hits[i].tube;
            top.hit_d = aborted.hits[i].d;
            bench->proc_cycle();
        }
        top.hit_valid = 0;
        if (where > 0) {
            top.hit_done = 1;
            bench->proc_cycle();
            top.hit_done = 0;
            for (int i = 0; i < (where == 1 ? 2 : 40); ++i)
                bench->proc_cycle();
        }

        int pulses = 0;
        top.rst_proc = 1;
        for (int i = 0; i < 3; ++i) {
            bench->proc_cycle();
            pulses += top.res_valid;
        }
        top.rst_proc = 0;

        // rgn_final in the first cycle after the reset, without a region: no result may follow
        if (where > 0) {
            top.rgn_final = 1;
            bench->proc_cycle();
            top.rgn_final = 0;
            for (int i = 0; i < 300; ++i) {
                bench->proc_cycle();
                pulses += top.res_valid;
            }
            score.check(pulses == 0, "reset " + std::to_string(where) + ": no result from the aborted region");
        }

        // the first case opens its next region in the first cycle after the reset
        Outcome got = run(*bench, next);
        score.compare(next, got, expected(next, tables, model_road).segment);
    }

    // Region traffic while rst_proc is asserted. The region opened inside the
    // reset must never give a result, even when its rgn_open falls in the last
    // reset cycle and its hits, hit_done and rgn_final follow after the release.
    for (int where = 0; where < 3; ++where) {
        const int reset_cycles = 24;
        const int open_at[3] = {0, 11, reset_cycles - 1};
        Region held = generator_region(seed * 6007 + uint64_t(where), 0);
        Region next = generator_region(seed * 6007 + 100 + uint64_t(where), 0);
        next.name += "_after_held_reset";
        Vmdt_engine& top = bench->top;

        // the first case keeps the whole region inside the reset
        if (where == 0 && int(held.hits.size()) > reset_cycles - 4)
            held.hits.resize(size_t(reset_cycles - 4));

        // region stimulus, one entry per cycle from rgn_open on
        struct Step {
            bool open = false;
            bool hit = false;
            bool done = false;
            bool closes = false;
            MatchedHit value;
        };
        std::vector<Step> steps(1);
        steps[0].open = true;
        for (const MatchedHit& hit : held.hits) {
            Step step;
            step.hit = true;
            step.value = hit;
            steps.push_back(step);
        }
        steps.push_back(Step());
        steps.back().done = true;
        steps.push_back(Step());
        steps.back().closes = true;

        RegionSetup setup = region_setup(held.slope);
        top.rgn_bank = 0;
        top.rgn_slope = uint16_t(held.slope);
        top.rgn_s = setup.S;
        top.rgn_u = uint16_t(setup.U);
        top.rgn_yref = uint32_t(held.yref) & 0x3FFFFu;

        int pulses = 0;
        int length = std::max(reset_cycles, open_at[where] + int(steps.size())) + 300;
        for (int cycle = 0; cycle < length; ++cycle) {
            top.rst_proc = cycle < reset_cycles;
            int index = cycle - open_at[where];
            const Step* step = index >= 0 && index < int(steps.size()) ? &steps[size_t(index)] : nullptr;

            // a second rgn_open in the last reset cycle, right before the next region opens
            bool reopen = where == 0 && cycle == reset_cycles - 1;
            top.rgn_open = (step && step->open) || reopen;
            top.hit_valid = step && step->hit;
            top.hit_tube = step ? step->value.tube : 0;
            top.hit_d = step ? step->value.d : 0;
            top.hit_done = step && step->done;
            top.rgn_final = step && step->closes;
            top.rgn_late = 0;
            top.rgn_lane_err = 0;
            top.rgn_unsync = 0;
            bench->proc_cycle();
            pulses += top.res_valid;

            // the first case opens the next region in the first cycle after the reset
            if (where == 0 && cycle == reset_cycles - 1)
                break;
        }
        top.rst_proc = 0;
        top.rgn_open = 0;
        top.hit_valid = 0;
        top.hit_done = 0;
        top.rgn_final = 0;

        Outcome got = run(*bench, next);
        score.check(pulses == 0, "held reset " + std::to_string(where) + ": no result from the region opened in reset");
        score.compare(next, got, expected(next, tables, model_road).segment);
    }

    {
        // rgn_open in mid-region drops the old region
        Region first = generator_region(seed * 31 + 1, 0);
        Region second = generator_region(seed * 31 + 2, 0);
        second.name += "_reopened";
        Vmdt_engine& top = bench->top;
        RegionSetup setup = region_setup(first.slope);
        top.rgn_open = 1;
        top.rgn_bank = 0;
        top.rgn_slope = uint16_t(first.slope);
        top.rgn_s = setup.S;
        top.rgn_u = uint16_t(setup.U);
        top.rgn_yref = uint32_t(first.yref) & 0x3FFFFu;
        bench->proc_cycle();
        top.rgn_open = 0;
        for (const MatchedHit& hit : first.hits) {
            top.hit_valid = 1;
            top.hit_tube = hit.tube;
            top.hit_d = hit.d;
            bench->proc_cycle();
        }
        top.hit_valid = 0;
        top.rgn_final = 1;
        bench->proc_cycle();
        top.rgn_final = 0;
        score.compare(second, run(*bench, second), expected(second, tables, model_road).segment);
    }

    // Shadow bank writes are not seen until rgn_bank selects that bank
    {
        bench->load(0, tables.get(kChamber0), false);
        bench->load(1, tables.get(kChamber2), false);
        bench->drain_ops();
        Region region = generator_region(seed * 4099, 0);
        region.name = "bank0_before";
        region.ending = 3;
        score.compare(region, run(*bench, region), expected(region, tables, model_road).segment);

        // bank 1 rewritten with chamber 1 while bank 0 regions run
        bench->load(1, tables.get(kChamber1), false);
        int during = 0;
        while (!bench->ops.empty()) {
            Region busy = generator_region(seed * 4099 + 1 + uint64_t(during), 0);
            busy.name = "bank0_during_write_" + std::to_string(during);
            score.compare(busy, run(*bench, busy), expected(busy, tables, model_road).segment);
            ++during;
        }
        score.check(during >= 2, "shadow writes overlapped " + std::to_string(during) + " regions");

        region.name = "bank0_after";
        score.compare(region, run(*bench, region), expected(region, tables, model_road).segment);

        Region other = region;
        other.name = "bank1_after";
        other.bank = 1;
        other.table_set = kChamber1;
        score.compare(other, run(*bench, other), expected(other, tables, model_road).segment);
    }

    std::printf("fit program: %ld operand reads and %ld division starts checked, %ld conflicts%s\n",
                bench->hazard.reads, bench->hazard.divisions, bench->hazard.conflicts,
                bench->hazard.first.empty() ? "" : (", first at " + bench->hazard.first).c_str());
    score.check(bench->hazard.reads > 0 && bench->hazard.divisions > 0 && bench->hazard.conflicts == 0,
                "no step of the fit program reads a value before it is written");
    // The order of the steps depends only on the number of open signs, so
    // the check is complete once every number from 0 to 6 has run
    bool every_count = true;
    std::printf("fit program steps by open signs:");
    for (int opens = 0; opens <= 6; ++opens) {
        std::printf(" %d:%ld", opens, bench->hazard.programs[opens]);
        every_count = every_count && bench->hazard.programs[opens] > 0;
    }
    std::printf("\n");
    score.check(every_count, "the fit program ran with every number of open signs from 0 to 6");

    std::printf("window flags: %ld regions waited for them, %ld more than one cycle, longest %ld cycles\n",
                bench->selection_regions, bench->selection_waits, bench->selection_longest);

    std::printf("result hold: %ld cycles checked after res_valid, %ld changed%s\n", bench->hold_cycles,
                bench->hold_errors, bench->first_hold_error.empty() ? "" : (", first at " + bench->first_hold_error).c_str());
    score.check(bench->hold_cycles > 0 && bench->hold_errors == 0,
                "the result fields hold from res_valid until the next rgn_open or rst_proc");

    score.check(!context->gotFinish(), "no check of the RTL stopped the simulation with $finish");

    std::printf("unsynchronized regions: %d checked, %d failed (%d res_valid not %d cycles after rgn_final, %d not one "
                "pulse, %d fields wrong)\n", score.unsync_regions, score.unsync_failed, score.unsync_late, kUnsyncWait,
                score.unsync_repeated, score.unsync_fields);
    std::printf("regions compared: %d, mismatched: %d\n", score.regions, score.region_mismatches);
    std::printf("%d passed, %d failed\n", score.passed, score.failed);
    return score.failed ? 1 : 0;
}
