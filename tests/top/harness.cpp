// Top-level testbench of the segment-trigger board, lanes at the bit level
#include "Vmdt_top_tb.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "case_files.h"
#include "line_code.h"

#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <limits>
#include <memory>
#include <string>
#include <vector>

namespace {

constexpr double UI_PS = 25000.0 / 12.0;
constexpr uint64_t NEVER = std::numeric_limits<uint64_t>::max();
constexpr double PI = 3.14159265358979323846;
constexpr int64_t ORBIT_UI = 3564 * 12;

// Register addresses
constexpr uint32_t REG_STATUS = 0x00003;
constexpr uint32_t REG_LANE_DEAD = 0x00004;
constexpr uint32_t REG_PROC_STATUS = 0x00008;
constexpr uint32_t REG_DEADLINE = 0x00101;
constexpr uint32_t REG_TABLE_SWAP = 0x00104;
constexpr uint32_t TABLE_WINDOWS = 0x04000;

enum Domain { SYS = 0, PROC = 1, LANE_LEFT = 2, LANE_RIGHT = 3, NO_DOMAIN = -1 };
const char *const domain_names[] = {"rst_sys", "rst_proc", "rst_lane_left", "rst_lane_right"};

struct Test {
    std::string name;
    std::string case_name;
    double drift_ui = 0.0;
    Domain reset = NO_DOMAIN;
    bool relock = false;
    double start_us = 800.0;
};

const std::vector<Test> all_tests = {
    {"single_region", "single_region"},
    {"four_in_one_crossing", "four_in_one_crossing"},
    {"back_to_back", "back_to_back"},
    {"fifth_region", "fifth_region"},
    {"bad_crc", "bad_crc"},
    {"late_hits", "late_hits"},
    {"dead_lane", "dead_lane"},
    {"max_deadline", "max_deadline"},
    {"arrival_orders", "arrival_orders"},
    {"phase_drift", "back_to_back", 0.4},
    {"reset_sys", "single_region", 0.0, SYS},
    {"reset_proc", "single_region", 0.0, PROC},
    {"reset_lane_left", "single_region", 0.0, LANE_LEFT},
    {"reset_lane_right", "single_region", 0.0, LANE_RIGHT},
    {"relock", "max_deadline", 0.0, NO_DOMAIN, true, 1400.0},
};

// Log of one test, printed by the parent in one piece
struct Log {
    std::string text;
    int misses = 0;

    void note(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        char buffer[512];
        va_list args;
        va_start(args, format);
        vsnprintf(buffer, sizeof buffer, format, args);
        va_end(args);
        text += buffer;
        text += '\n';
    }

    void miss(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        char buffer[512];
        va_list args;
        va_start(args, format);
        vsnprintf(buffer, sizeof buffer, format, args);
        va_end(args);
        misses++;
        if (misses <= 40) {
            text += "  MISS ";
            text += buffer;
            text += '\n';
        }
    }
};

// Lane transmitter
// Character j of a lane starts at base_ui + 10 j. Characters outside the
// listed ones are K28.5, so the stream runs from the start of the simulation
// on the same grid and with one running disparity.
struct LaneDriver {
    bool dead = false;
    double base_ui = 0.0;
    const std::vector<uint16_t> *characters = nullptr;
    const std::function<double(double)> *drift = nullptr;
    std::vector<int64_t> markers;

    int64_t character = 0;
    int bit = 0;
    uint16_t group = 0;
    bool disparity = false;
    int level = 0;
    uint64_t next_edge = NEVER;

    double pin_time(double ui) const {
        return ui * UI_PS + (*drift)(ui);
    }

    uint16_t character_at(int64_t index) const {
        if (index >= 0 && index < static_cast<int64_t>(characters->size()))
            return (*characters)[index];
        if (index < 0 && std::find(markers.begin(), markers.end(), index) != markers.end())
            return line_code::K28_1;
        return line_code::K28_5;
    }

    void load_character() {
        group = line_code::encode(character_at(character), disparity);
        bit = 0;
    }

    void start() {
        if (dead)
            return;
        character = static_cast<int64_t>(std::ceil(-base_ui / 10.0));
        load_character();
        level = 0;
        find_next_edge();
    }

    // Steps to the next bit whose value differs from the pin level
    void find_next_edge() {
        for (;;) {
            const int value = group >> (9 - bit) & 1;
            if (value != level) {
                const double ui = base_ui + 10.0 * character + bit;
                next_edge = static_cast<uint64_t>(std::llround(pin_time(ui)));
                return;
            }
            if (++bit == 10) {
                character++;
                load_character();
            }
        }
    }

    void take_edge() {
        level ^= 1;
        if (++bit == 10) {
            character++;
            load_character();
        }
        find_next_edge();
    }
};

// Segment lane receiver
struct SegmentFrame {
    double start_ps;
    uint8_t bytes[9];
};

struct LaneMonitor {
    int lane = 0;
    uint64_t enable_ps = 0;
    int level = 0;
    uint64_t last_edge = 0;
    bool seen_edge = false;

    uint16_t window = 0;
    int bits_in_window = 0;
    double first_bit_ps[10] = {};
    bool aligned = false;
    bool disparity = false;
    int code_errors = 0;
    int disparity_errors = 0;
    int other_controls = 0;
    double first_error_ps = -1.0;

    bool in_frame = false;
    SegmentFrame frame{};
    int frame_bytes = 0;
    int broken_frames = 0;
    std::vector<SegmentFrame> frames;

    void error(double at) {
        if (first_error_ps < 0.0)
            first_error_ps = at;
        in_frame = false;
    }

    void take_bit(int value, double at) {
        window = static_cast<uint16_t>((window << 1 | value) & 0x3ff);
        for (int k = 0; k < 9; k++)
            first_bit_ps[k] = first_bit_ps[k + 1];
        first_bit_ps[9] = at;
        bits_in_window++;
        if (!aligned) {
            if (window == 0x0fa || window == 0x305) {
                aligned = true;
                disparity = window == 0x0fa;
                bits_in_window = 0;
            }
            return;
        }
        if (bits_in_window < 10)
            return;
        bits_in_window = 0;

        line_code::Status status;
        const uint16_t character = line_code::decode(window, disparity, status);
        if (status == line_code::Status::invalid) {
            code_errors++;
            error(at);
            aligned = false;
            return;
        }
        if (status == line_code::Status::disparity) {
            disparity_errors++;
            error(at);
        }
        if (character == line_code::K27_7) {
            if (in_frame)
                broken_frames++;
            in_frame = true;
            frame_bytes = 0;
            frame.start_ps = first_bit_ps[0];
        } else if (character & 0x100) {
            if (in_frame)
                broken_frames++;
            in_frame = false;
            if (character != line_code::K28_5) {
                other_controls++;
                error(at);
            }
        } else if (in_frame) {
            frame.bytes[frame_bytes++] = static_cast<uint8_t>(character);
            if (frame_bytes == 9) {
                frames.push_back(frame);
                in_frame = false;
            }
        }
    }

    // Bits between two edges are counted on the nominal UI and spread evenly
    void edge(uint64_t now, int new_level) {
        if (seen_edge && now >= enable_ps) {
            const double span = static_cast<double>(now - last_edge);
            const long count = std::lround(span / UI_PS);
            if (count > 0 && count < 2000) {
                for (long k = 0; k < count; k++)
                    take_bit(level, static_cast<double>(last_edge) + span * k / count);
            } else if (count >= 2000) {
                aligned = false;
            }
        }
        seen_edge = true;
        last_edge = now;
        level = new_level;
    }
};

// Register bus master
struct BusOperation {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    std::string label;
    // Called with status and read data, returns false to repeat the operation later
    std::function<bool(int, uint32_t)> done;
};

struct BusMaster {
    enum State { IDLE, REQUEST, WAIT };
    State state = IDLE;
    bool just_acked = false;
    int wait_cycles = 0;
    uint64_t not_before = 0;
    std::deque<BusOperation> queue;
    BusOperation current;
    uint64_t writes = 0;
    Log *log = nullptr;

    bool idle() const {
        return state == IDLE && queue.empty();
    }

    void drive(Vmdt_top_tb &top, const BusOperation &operation) {
        current = operation;
        top.tb_bus_req = 1;
        top.tb_bus_we = operation.write;
        top.tb_bus_addr = operation.address;
        top.tb_bus_wdata = operation.data;
        state = REQUEST;
        if (operation.write)
            writes++;
    }

    // Puts a request on the bus at once, between clock edges
    bool start_now(Vmdt_top_tb &top, const BusOperation &operation) {
        if (state != IDLE || just_acked)
            return false;
        drive(top, operation);
        return true;
    }

    void clock_edge(Vmdt_top_tb &top, uint64_t now, double retry_gap_ps) {
        just_acked = false;
        if (state == REQUEST) {
            top.tb_bus_req = 0;
            state = WAIT;
            wait_cycles = 0;
        }
        if (state == WAIT) {
            if (top.tb_bus_ack) {
                state = IDLE;
                just_acked = true;
                const bool finished = current.done ? current.done(top.tb_bus_status, top.tb_bus_rdata) : true;
                if (!finished) {
                    queue.push_front(current);
                    not_before = now + static_cast<uint64_t>(retry_gap_ps);
                }
            } else if (++wait_cycles > 100) {
                log->miss("bus: no acknowledge within 100 cycles for %s 0x%05x (%s)",
                          current.write ? "write" : "read", current.address, current.label.c_str());
                state = IDLE;
            }
            return;
        }
        if (state == IDLE && !just_acked && !queue.empty() && now >= not_before) {
            drive(top, queue.front());
            queue.pop_front();
        }
    }
};

uint8_t crc8(const uint8_t *bytes, int count) {
    uint8_t crc = 0;
    for (int k = 0; k < count; k++) {
        crc ^= bytes[k];
        for (int bit = 0; bit < 8; bit++)
            crc = static_cast<uint8_t>(crc & 0x80 ? (crc << 1) ^ 0x07 : crc << 1);
    }
    return crc;
}

// A reset of the left lane domain in front of the first region leaves the
// chambers without their orbit marker until the next orbit, so every segment
// carries quality 7 with zero fields. A reset of the right lane domain there
// loses the pretrigger lanes for longer than the case lasts, so nothing is sent.
std::vector<ExpectedFrame> derive_expected(const Test &test, const Case &stimulus) {
    std::vector<ExpectedFrame> frames = stimulus.expected;
    if (test.reset == LANE_RIGHT)
        return {};
    if (test.reset == LANE_LEFT) {
        for (ExpectedFrame &frame : frames) {
            frame.bytes[2] &= 0xf0;
            for (int b = 3; b < 7; b++)
                frame.bytes[b] = 0;
            frame.bytes[7] = 0x07;
            frame.bytes[8] = crc8(frame.bytes, 8);
            frame.fields = " quality 7, derived";
        }
    }
    return frames;
}

// One test
class Bench {
  public:
    Bench(const Test &test, const Case &stimulus) : test_(test), case_(stimulus) {}

    int run(Log &log);

    void write_coverage(const std::string &file) {
#if VM_COVERAGE
        context_->coveragep()->write(file.c_str());
#else
        (void)file;
#endif
    }

  private:
    const Test &test_;
    const Case &case_;
    Log *log_ = nullptr;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmdt_top_tb> top_;

    double start_ui_ = 0.0;
    std::function<double(double)> drift_;
    LaneDriver lanes_[26];
    LaneMonitor monitors_[6];
    std::vector<ExpectedFrame> expected_;
    BusMaster bus_;

    // Clocks, times in ps
    uint64_t bunch_next_ = 12500;
    uint64_t bunch_stop_ = NEVER;
    uint64_t bunch_resume_ = NEVER;
    uint64_t bunch_shift_ = 0;
    bool bunch_stopped_ = false;
    double osc_next_ = 0.0;
    double osc_half_ = 0.0;
    double rx_next_ = 0.0;
    double rx_half_ = 0.0;

    // Previous values of observed clocks and resets
    uint8_t last_sys_ = 0;
    uint8_t last_domain_clock_[4] = {};
    uint8_t last_seg_ = 0;

    // Reset of one domain
    uint64_t reset_assert_ps_ = NEVER;
    uint64_t reset_release_ps_ = NEVER;
    bool reset_forced_ = false;
    bool reset_releasing_ = false;
    bool post_reset_access_done_ = false;

    bool tables_ready_ = false;
    double tables_ready_ps_ = -1.0;
    double first_frame_ps_ = 0.0;
    uint64_t bus_ops_at_loss_ = 0;

    void queue_case_writes(bool configuration_only);
    void queue_swap();
    void setup_lanes();
    void queue_status_read();
    void queue_lock_watch();
    uint8_t domain_clock(int domain) const;
    uint8_t domain_reset(int domain) const;
    void step_clocks(uint64_t now);
    void observe(uint64_t now);
    void check_frames();
    double pretrigger_pin_time(int pretrigger_lane, int64_t case_ui) const;
};

void Bench::queue_case_writes(bool configuration_only) {
    for (const RegisterWrite &write : case_.writes) {
        if (configuration_only && write.address >= TABLE_WINDOWS)
            continue;
        for (size_t k = 0; k < write.data.size(); k++) {
            const uint32_t address = write.address + static_cast<uint32_t>(k);
            if (address == REG_TABLE_SWAP) {
                queue_swap();
                continue;
            }
            BusOperation operation;
            operation.write = true;
            operation.address = address;
            operation.data = write.data[k];
            operation.label = "case write";
            operation.done = [this, address](int status, uint32_t) {
                if (status != 0)
                    log_->miss("bus: write to 0x%05x returned status %d", address, status);
                return true;
            };
            bus_.queue.push_back(operation);
        }
    }
}

// TABLE_SWAP is written once the processing side is up, then polled to zero
void Bench::queue_swap() {
    BusOperation status;
    status.address = REG_STATUS;
    status.label = "STATUS before the swap";
    status.done = [](int result, uint32_t data) { return result == 0 && (data & 4); };
    bus_.queue.push_back(status);

    BusOperation swap;
    swap.write = true;
    swap.address = REG_TABLE_SWAP;
    swap.data = 0xf;
    swap.label = "TABLE_SWAP";
    swap.done = [this](int result, uint32_t) {
        if (result != 0)
            log_->miss("bus: TABLE_SWAP write returned status %d", result);
        return true;
    };
    bus_.queue.push_back(swap);

    BusOperation poll;
    poll.address = REG_TABLE_SWAP;
    poll.label = "TABLE_SWAP poll";
    poll.done = [this](int result, uint32_t data) {
        if (result != 0 || (data & 0xf) != 0)
            return false;
        tables_ready_ = true;
        tables_ready_ps_ = static_cast<double>(context_->time());
        queue_lock_watch();
        return true;
    };
    bus_.queue.push_back(poll);
}

// STATUS every 10 us until the receivers are locked and synchronized
void Bench::queue_lock_watch() {
    BusOperation watch;
    watch.address = REG_STATUS;
    watch.label = "lock watch";
    watch.done = [this](int status, uint32_t data) {
        if (status != 0 || (data & 0x370) != 0x370)
            return false;
        log_->note("  receivers locked and synchronized at %.3f us (STATUS 0x%03x)", context_->time() * 1e-6, data);
        return true;
    };
    bus_.queue.push_back(watch);
}

// STATUS and LANE_DEAD for the log
void Bench::queue_status_read() {
    for (const uint32_t address : {REG_STATUS, REG_LANE_DEAD}) {
        BusOperation read;
        read.address = address;
        read.label = "status for the log";
        read.done = [this, address](int status, uint32_t data) {
            log_->note("  %s status %d data 0x%08x at %.3f us", address == REG_STATUS ? "STATUS" : "LANE_DEAD",
                       status, data, context_->time() * 1e-6);
            return true;
        };
        bus_.queue.push_front(read);
    }
}

void Bench::setup_lanes() {
    const double amplitude_ps = test_.drift_ui * UI_PS;
    const double period_ps = 40.0e6;
    drift_ = [amplitude_ps, period_ps](double ui) {
        return amplitude_ps == 0.0 ? 0.0 : amplitude_ps * std::sin(2.0 * PI * ui * UI_PS / period_ps);
    };
    for (int number = 0; number < 26; number++) {
        const LaneStream &stream = case_.lanes[number];
        LaneDriver &lane = lanes_[number];
        lane.dead = stream.dead;
        lane.base_ui = start_ui_ + stream.start_ui + stream.skew_ui;
        lane.characters = &stream.characters;
        lane.drift = &drift_;

        // Orbit markers of the earlier orbits, at the first character boundary
        // at or after each bunch 0, as the case continues them backwards
        if (number < 24 && !stream.dead) {
            for (int64_t orbit_start = case_.bunch0_ui - ORBIT_UI; orbit_start + start_ui_ > 0; orbit_start -= ORBIT_UI) {
                const double offset = static_cast<double>(orbit_start - stream.start_ui) / 10.0;
                lane.markers.push_back(static_cast<int64_t>(std::ceil(offset)));
            }
        }
        lane.start();
    }
}

// Time at the pins of the first bit of a pretrigger character at case time case_ui
double Bench::pretrigger_pin_time(int pretrigger_lane, int64_t case_ui) const {
    const LaneDriver &lane = lanes_[24 + pretrigger_lane];
    return lane.pin_time(start_ui_ + case_ui + case_.lanes[24 + pretrigger_lane].skew_ui);
}

uint8_t Bench::domain_clock(int domain) const {
    switch (domain) {
    case SYS: return top_->clk_sys;
    case PROC: return top_->clk_proc;
    case LANE_LEFT: return top_->clk_lane_left;
    default: return top_->clk_lane_right;
    }
}

uint8_t Bench::domain_reset(int domain) const {
    switch (domain) {
    case SYS: return top_->rst_sys;
    case PROC: return top_->rst_proc;
    case LANE_LEFT: return top_->rst_lane_left;
    default: return top_->rst_lane_right;
    }
}

void Bench::step_clocks(uint64_t now) {
    if (now == bunch_next_) {
        top_->bunch_clk = !top_->bunch_clk;
        bunch_next_ += 12500;
        if (!top_->bunch_clk && bunch_next_ >= bunch_stop_ && !bunch_stopped_) {
            bunch_stopped_ = true;
            bunch_next_ = bunch_resume_ + bunch_shift_;
        }
    }
    if (now == static_cast<uint64_t>(std::llround(osc_next_))) {
        top_->osc_25m = !top_->osc_25m;
        osc_next_ += osc_half_;
    }
    if (now == static_cast<uint64_t>(std::llround(rx_next_))) {
        top_->eth_rxc = !top_->eth_rxc;
        rx_next_ += rx_half_;
    }
    for (int number = 0; number < 26; number++) {
        LaneDriver &lane = lanes_[number];
        if (lane.next_edge != now)
            continue;
        lane.take_edge();
        if (number < 24)
            top_->chamber_lane = (top_->chamber_lane & ~(1u << number)) | (lane.level << number);
        else
            top_->pt_lane = (top_->pt_lane & ~(1u << (number - 24))) | (lane.level << (number - 24));
    }
    if (now == reset_assert_ps_) {
        top_->tb_reset_force = 1u << test_.reset;
        reset_forced_ = true;
        if (test_.reset == SYS)
            bus_.queue.clear();
        log_->note("  %s forced at %.3f us", domain_names[test_.reset], now * 1e-6);
    }
}

void Bench::observe(uint64_t now) {
    // Segment lanes
    const uint8_t seg = top_->seg_lane;
    if (seg != last_seg_) {
        for (int lane = 0; lane < 6; lane++)
            if ((seg ^ last_seg_) >> lane & 1)
                monitors_[lane].edge(now, seg >> lane & 1);
        last_seg_ = seg;
    }

    // Bus, ahead of the reset release so that an access started at this
    // instant is not taken as sampled by this edge
    const uint8_t sys = top_->clk_sys;
    if (sys && !last_sys_)
        bus_.clock_edge(*top_, now, 10.0e6);
    last_sys_ = sys;

    // Release of a forced reset just after its own clock edge. The reset net
    // keeps its forced value until its synchronizer flop next writes it, so
    // the end of the reset is taken from the net itself.
    if (reset_forced_ && now >= reset_release_ps_) {
        const uint8_t clock = domain_clock(test_.reset);
        if (clock && !last_domain_clock_[test_.reset]) {
            top_->tb_reset_force = 0;
            reset_forced_ = false;
            reset_releasing_ = true;
            top_->eval();
        }
    }
    if (reset_releasing_ && !domain_reset(test_.reset)) {
        reset_releasing_ = false;
        log_->note("  %s low again at %.3f us", domain_names[test_.reset], now * 1e-6);

        BusOperation access;
        access.label = "access after reset";
        if (test_.reset == SYS) {
            access.address = REG_DEADLINE;
            access.done = [this](int status, uint32_t data) {
                log_->note("  first access after reset: DEADLINE status %d data %u", status, data);
                if (status != 0 || data != 26)
                    log_->miss("DEADLINE after rst_sys: status %d data %u, expected 0 and 26", status, data);
                post_reset_access_done_ = true;
                return true;
            };
        } else if (test_.reset == PROC) {
            access.address = REG_PROC_STATUS;
            access.done = [this](int status, uint32_t data) {
                log_->note("  first access after reset: PROC_STATUS status %d data 0x%x", status, data);
                if (status != 0 && status != 3)
                    log_->miss("PROC_STATUS after rst_proc: status %d", status);
                post_reset_access_done_ = true;
                return true;
            };
        } else {
            access.address = REG_STATUS;
            access.done = [this](int status, uint32_t data) {
                log_->note("  first access after reset: STATUS status %d data 0x%x", status, data);
                if (status != 0)
                    log_->miss("STATUS after %s: status %d", domain_names[test_.reset], status);
                post_reset_access_done_ = true;
                return true;
            };
        }
        if (!bus_.start_now(*top_, access))
            log_->miss("bus busy when %s was released, access not in its first cycle",
                       domain_names[test_.reset]);
        if (test_.reset == SYS) {
            // The reset cut the table load short, so it starts again
            queue_case_writes(false);
        }
    }
    for (int domain = 0; domain < 4; domain++)
        last_domain_clock_[domain] = domain_clock(domain);

}

void Bench::check_frames() {
    std::vector<const ExpectedFrame *> expected[6];
    for (const ExpectedFrame &frame : expected_)
        expected[frame.lane].push_back(&frame);

    const double tolerance_ui = test_.relock ? 2.0 : 1.0;
    double lowest = 1e9, highest = -1e9;
    int good = 0, equal = 0;
    for (int lane = 0; lane < 6; lane++) {
        const LaneMonitor &monitor = monitors_[lane];
        if (!monitor.aligned && monitor.frames.empty())
            log_->miss("segment lane %d: no comma seen after the case start", lane);
        if (monitor.code_errors || monitor.disparity_errors || monitor.other_controls || monitor.broken_frames)
            log_->miss("segment lane %d: %d code errors, %d disparity errors, %d other control characters, "
                       "%d broken frames, first at %.3f us",
                       lane, monitor.code_errors, monitor.disparity_errors, monitor.other_controls,
                       monitor.broken_frames, monitor.first_error_ps * 1e-6);

        const size_t count = std::max(expected[lane].size(), monitor.frames.size());
        for (size_t k = 0; k < count; k++) {
            if (k >= monitor.frames.size()) {
                log_->miss("lane %d frame S=%lld missing |%s", lane,
                           static_cast<long long>(expected[lane][k]->start_ui), expected[lane][k]->fields.c_str());
                continue;
            }
            const SegmentFrame &seen = monitor.frames[k];
            char bytes[40];
            for (int b = 0; b < 9; b++)
                snprintf(bytes + 3 * b, 4, "%02x ", seen.bytes[b]);
            const double seen_ui = (seen.start_ps / UI_PS) - start_ui_;
            if (k >= expected[lane].size()) {
                log_->miss("lane %d extra frame at case time %.2f UI: %s", lane, seen_ui, bytes);
                continue;
            }
            const ExpectedFrame &want = *expected[lane][k];
            const int64_t pretrigger_ui = want.start_ui - 768;
            const double pins_ps = pretrigger_pin_time(lane / 3, pretrigger_ui);
            const double offset_ui = (seen.start_ps - pins_ps) / UI_PS - 768.0;
            lowest = std::min(lowest, offset_ui);
            highest = std::max(highest, offset_ui);

            const LaneStream &pretrigger = case_.lanes[24 + lane / 3];
            const int64_t index = (pretrigger_ui - pretrigger.start_ui) / 10;
            const bool has_frame = (pretrigger_ui - pretrigger.start_ui) % 10 == 0 && index >= 0
                && index < static_cast<int64_t>(pretrigger.characters.size())
                && pretrigger.characters[index] == line_code::K27_7;
            if (!has_frame)
                log_->miss("lane %d frame S=%lld: no pretrigger frame starts 768 UI earlier", lane,
                           static_cast<long long>(want.start_ui));

            const bool same = std::memcmp(seen.bytes, want.bytes, 9) == 0;
            const bool on_time = std::fabs(offset_ui) < tolerance_ui;
            log_->note("  lane %d S=%-6lld offset %+6.2f UI (%+6.2f from S)  %s %s|%s", lane,
                       static_cast<long long>(want.start_ui), offset_ui, seen_ui - want.start_ui, bytes,
                       same && on_time ? "ok  " : "MISS", want.fields.c_str());
            if (!same) {
                char wanted[40];
                for (int b = 0; b < 9; b++)
                    snprintf(wanted + 3 * b, 4, "%02x ", want.bytes[b]);
                log_->miss("lane %d S=%lld bytes %sexpected %s", lane, static_cast<long long>(want.start_ui),
                           bytes, wanted);
            }
            if (!on_time)
                log_->miss("lane %d S=%lld leaves %+.2f UI from 768 UI after its pretrigger frame", lane,
                           static_cast<long long>(want.start_ui), offset_ui);
            if (same && on_time)
                good++;
            if (same)
                equal++;
        }
    }
    if (lowest <= highest)
        log_->note("  %d of %zu frames good, %d with equal bytes, latency offset %+.2f to %+.2f UI", good,
                   expected_.size(), equal, lowest, highest);
}

int Bench::run(Log &log) {
    log_ = &log;
    bus_.log = &log;
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vmdt_top_tb>(context_.get(), "top");

    start_ui_ = std::round(test_.start_us * 1e6 / 25000.0) * 12.0;
    setup_lanes();
    const double start_ps = start_ui_ * UI_PS;
    expected_ = derive_expected(test_, case_);
    const uint64_t end_ps = static_cast<uint64_t>((start_ui_ + case_.end_ui + 240.0) * UI_PS);
    for (LaneMonitor &monitor : monitors_)
        monitor.enable_ps = static_cast<uint64_t>(start_ps);
    for (int lane = 0; lane < 6; lane++)
        monitors_[lane].lane = lane;

    // Earliest pretrigger frame, by which the tables must be active
    first_frame_ps_ = end_ps;
    for (int number = 24; number < 26; number++) {
        const LaneStream &stream = case_.lanes[number];
        for (size_t k = 0; k < stream.characters.size(); k++)
            if (stream.characters[k] == line_code::K27_7) {
                first_frame_ps_ = std::min(first_frame_ps_, lanes_[number].pin_time(lanes_[number].base_ui + 10.0 * k));
                break;
            }
    }

    // The oscillator and the PHY clock run off their nominal rates, so the
    // local domains drift against the bunch clock.
    osc_half_ = 20000.0 * (1.0 + 37e-6);
    osc_next_ = 7100.0;
    rx_half_ = 4000.0 * (1.0 - 23e-6);
    rx_next_ = 1300.0;

    if (test_.reset == SYS) {
        reset_assert_ps_ = 40000000;
        reset_release_ps_ = reset_assert_ps_ + 400000;
    } else if (test_.reset != NO_DOMAIN) {
        reset_assert_ps_ = static_cast<uint64_t>(start_ps + 600.0 * UI_PS);
        reset_release_ps_ = reset_assert_ps_ + 400000;
    }
    if (test_.relock) {
        bunch_stop_ = static_cast<uint64_t>(start_ps) - 800000000;
        bunch_resume_ = bunch_stop_ + 10000000;
        bunch_shift_ = 7000;
    }

    top_->board_rst_n = 0;
    top_->bunch_clk = 0;
    top_->osc_25m = 0;
    top_->eth_rxc = 0;
    top_->chamber_lane = 0;
    top_->pt_lane = 0;
    top_->tb_bus_req = 0;
    top_->tb_reset_force = 0;
    top_->eval();

    queue_case_writes(false);
    bool board_released = false;
    bool sys_released = false;
    bool swap_checked = false;
    bool loss_checked = false;

    uint64_t now = 0;
    while (now < end_ps && !context_->gotFinish()) {
        uint64_t next = bunch_next_;
        next = std::min<uint64_t>(next, std::llround(osc_next_));
        next = std::min<uint64_t>(next, std::llround(rx_next_));
        for (const LaneDriver &lane : lanes_)
            next = std::min(next, lane.next_edge);
        if (reset_assert_ps_ > now)
            next = std::min(next, reset_assert_ps_);
        if (!board_released)
            next = std::min<uint64_t>(next, 100000);
        if (top_->eventsPending())
            next = std::min(next, top_->nextTimeSlot());
        if (next <= now && now != 0)
            next = now + 1;
        now = next;
        context_->time(now);

        if (!board_released && now >= 100000) {
            top_->board_rst_n = 1;
            board_released = true;
        }
        step_clocks(now);
        top_->eval();
        observe(now);

        // The bus starts once the system domain is out of reset
        if (!sys_released && !top_->rst_sys) {
            sys_released = true;
            log.note("  rst_sys released at %.3f us", now * 1e-6);
        }
        if (!sys_released || top_->rst_sys) {
            // An operation cut by the reset goes back to the front of the queue
            if (bus_.state != BusMaster::IDLE)
                bus_.queue.push_front(bus_.current);
            top_->tb_bus_req = 0;
            bus_.state = BusMaster::IDLE;
            bus_.just_acked = false;
        }
        if (!loss_checked && now >= bunch_stop_) {
            loss_checked = true;
            bus_ops_at_loss_ = bus_.writes;
            if (!bus_.idle() || !tables_ready_)
                log.miss("relock: tables not loaded when the bunch clock stopped");
            log.note("  bunch clock stopped at %.3f us, resumes at %.3f us shifted by %.1f ns", bunch_stop_ * 1e-6,
                     bunch_resume_ * 1e-6, bunch_shift_ * 1e-3);
        }
        if (!swap_checked && now >= first_frame_ps_) {
            swap_checked = true;
            if (!tables_ready_)
                log.miss("TABLE_SWAP not yet zero when the first pretrigger frame started");
            else
                log.note("  tables active at %.3f us, first pretrigger frame at %.3f us", tables_ready_ps_ * 1e-6,
                         first_frame_ps_ * 1e-6);
            queue_status_read();
        }
    }
    for (int lane = 0; lane < 6; lane++)
        monitors_[lane].edge(now, monitors_[lane].level);

    if (test_.relock && bus_.writes != bus_ops_at_loss_)
        log.miss("relock: %llu register writes after the loss",
                 static_cast<unsigned long long>(bus_.writes - bus_ops_at_loss_));
    if (test_.reset != NO_DOMAIN && !post_reset_access_done_)
        log.miss("no register access completed after %s", domain_names[test_.reset]);
    check_frames();
    top_->final();
    return log.misses;
}

int run_test(const Test &test, const std::string &cases_folder, const std::string &coverage_folder, Log &log) {
    try {
        const Case stimulus = read_case(cases_folder + "/" + test.case_name);
        Bench bench(test, stimulus);
        const int misses = bench.run(log);
        bench.write_coverage(coverage_folder + "/" + test.name + ".dat");
        return misses;
    } catch (const std::exception &error) {
        log.miss("%s", error.what());
        return log.misses;
    }
}

// Known code groups, every character both ways, and the CRC check string
int self_test() {
    struct Known {
        uint16_t character;
        bool disparity;
        uint16_t group;
    };
    const Known known[] = {
        {line_code::K28_5, false, 0x0fa}, {line_code::K28_5, true, 0x305},
        {line_code::K28_1, false, 0x0f9}, {line_code::K27_7, false, 0x368},
        {line_code::K27_7, true, 0x097},  {0x000, false, 0x274},
        {0x0b5, false, 0x2aa},            {0x0f1, false, 0x237},
        {0x0eb, true, 0x348},
    };
    int errors = 0;
    for (const Known &entry : known) {
        bool disparity = entry.disparity;
        const uint16_t group = line_code::encode(entry.character, disparity);
        if (group != entry.group) {
            printf("self-test: character 0x%03x at RD%c gives 0x%03x, expected 0x%03x\n", entry.character,
                   entry.disparity ? '+' : '-', group, entry.group);
            errors++;
        }
    }
    for (uint16_t character = 0; character < 512; character++) {
        const bool control = character & 0x100;
        const unsigned low = character & 0x1f;
        const unsigned high = (character >> 5) & 7;
        if (control && low != 28 && !(high == 7 && (low == 23 || low == 27 || low == 29 || low == 30)))
            continue;
        for (int start = 0; start < 2; start++) {
            bool sent = start, seen = start;
            const uint16_t group = line_code::encode(character, sent);
            const int ones = __builtin_popcount(group);
            line_code::Status status;
            const uint16_t back = line_code::decode(group, seen, status);
            if (back != character || status != line_code::Status::ok || sent != seen
                    || (ones != 4 && ones != 5 && ones != 6)) {
                printf("self-test: round trip of 0x%03x at RD%c fails\n", character, start ? '+' : '-');
                errors++;
            }
        }
    }
    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    if (crc8(check, 9) != 0xf4) {
        printf("self-test: CRC-8 of the check string is 0x%02x, expected 0xF4\n", crc8(check, 9));
        errors++;
    }
    printf("%s self-test, %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors;
}

void usage() {
    fprintf(stderr, "usage: Vmdt_top_tb [--cases DIR] [--jobs N] [--coverage DIR] [--list] [TEST...]\n");
}

}  // namespace

int main(int argc, char **argv) {

    std::string cases_folder = "tests/cases";
    std::string coverage_folder = ".";
    int jobs = 1;
    bool list = false;
    std::vector<const Test *> selected;
    for (int k = 1; k < argc; k++) {
        const std::string argument = argv[k];
        if (argument == "--cases" && k + 1 < argc) {
            cases_folder = argv[++k];
        } else if (argument == "--jobs" && k + 1 < argc) {
            jobs = std::max(1, atoi(argv[++k]));
        } else if (argument == "--coverage" && k + 1 < argc) {
            coverage_folder = argv[++k];
        } else if (argument == "--list") {
            list = true;
        } else if (!argument.empty() && argument[0] == '+') {
            continue;
        } else {
            const auto found = std::find_if(all_tests.begin(), all_tests.end(),
                                            [&](const Test &test) { return test.name == argument; });
            if (found == all_tests.end()) {
                usage();
                fprintf(stderr, "unknown test '%s'\n", argument.c_str());
                return 2;
            }
            selected.push_back(&*found);
        }
    }
    if (selected.empty())
        for (const Test &test : all_tests)
            selected.push_back(&test);
    if (list) {
        for (const Test *test : selected)
            printf("%s\n", test->name.c_str());
        return 0;
    }
    if (self_test() != 0) {
        printf("0 passed, 1 failed\n");
        return 1;
    }

    // One child process per test, at most jobs at a time. A child that dies
    // without reporting counts as failed.
    struct Running {
        pid_t pid;
        int pipe;
        size_t index;
    };
    std::vector<std::string> output(selected.size());
    std::vector<int> result(selected.size(), -1);
    std::vector<Running> running;
    size_t next = 0;
    while (next < selected.size() || !running.empty()) {
        while (next < selected.size() && static_cast<int>(running.size()) < jobs) {
            int pipes[2];
            if (pipe(pipes) != 0) {
                perror("pipe");
                return 2;
            }
            fflush(stdout);
            const pid_t pid = fork();
            if (pid == 0) {
                close(pipes[0]);
                Log log;
                const int misses = run_test(*selected[next], cases_folder, coverage_folder, log);
                const std::string text = log.text + (misses ? "FAIL " : "PASS ") + selected[next]->name
                    + (misses ? ", " + std::to_string(misses) + " misses" : "") + "\n";
                size_t written = 0;
                while (written < text.size()) {
                    const ssize_t count = write(pipes[1], text.data() + written, text.size() - written);
                    if (count <= 0)
                        break;
                    written += static_cast<size_t>(count);
                }
                _exit(misses ? 1 : 0);
            }
            close(pipes[1]);
            running.push_back({pid, pipes[0], next});
            next++;
        }

        // Collect the oldest child, reading its log as it comes
        const Running child = running.front();
        running.erase(running.begin());
        char buffer[4096];
        ssize_t count;
        while ((count = read(child.pipe, buffer, sizeof buffer)) > 0)
            output[child.index].append(buffer, static_cast<size_t>(count));
        close(child.pipe);
        int status = 0;
        waitpid(child.pid, &status, 0);
        const bool passed = WIFEXITED(status) && WEXITSTATUS(status) == 0;
        const bool reported = output[child.index].find(passed ? "PASS " : "FAIL ") != std::string::npos;
        result[child.index] = passed && reported ? 0 : 1;
        printf("== %s\n%s", selected[child.index]->name.c_str(), output[child.index].c_str());
        if (!reported)
            printf("FAIL %s, ended without a report (status 0x%x)\n", selected[child.index]->name.c_str(), status);
        fflush(stdout);
    }

    int passed = 0, failed = 0;
    for (int value : result)
        (value == 0 ? passed : failed)++;
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
