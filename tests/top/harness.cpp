// Top-level testbench of the segment-trigger board, lanes at the bit level
#include "Vmdt_top_tb.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "case_files.h"
#include "line_code.h"
#include "register_client.h"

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
#include <map>
#include <memory>
#include <set>
#include <stdexcept>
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

// Monitor counter read over the bus after the case
struct CounterCheck {
    uint32_t address;
    uint32_t value;
    const char *name;
};

struct Test {
    std::string name;
    std::string case_name;
    double drift_ui = 0.0;
    Domain reset = NO_DOMAIN;
    bool relock = false;
    double start_us = 800.0;
    bool ethernet = false;
    std::vector<CounterCheck> counters;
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
    {"eth_single_region", "single_region", 0.0, NO_DOMAIN, false, 2800.0, true},
    {"rejoin_after_window", "rejoin_after_window", 0.0, NO_DOMAIN, false, 800.0, false,
     {{0x010a4, 0, "SYNC_LOSS of chamber 0"}, {0x010a5, 0, "SYNC_LOSS of chamber 1"},
      {0x010a6, 1, "SYNC_LOSS of chamber 2"}}},
    {"rejoin_in_window", "rejoin_in_window", 0.0, NO_DOMAIN, false, 800.0, false,
     {{0x010a4, 0, "SYNC_LOSS of chamber 0"}, {0x010a5, 0, "SYNC_LOSS of chamber 1"},
      {0x010a6, 1, "SYNC_LOSS of chamber 2"}}},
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
    int64_t step_at = -1;
    int step_ui = 0;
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
                const double step = step_at >= 0 && character >= step_at ? step_ui : 0;
                const double ui = base_ui + 10.0 * character + bit + step;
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

// Frames known to leave with quality 6 where the model has a result, as
// "test lane S" lines. Such a frame passes only in exactly that form: its
// bcid and region, every other field zero, quality 6 and a good CRC.
std::set<std::string> late_listed;

void read_late_list(const std::string &path) {
    FILE *file = fopen(path.c_str(), "r");
    if (!file)
        throw std::runtime_error("cannot read " + path);
    char line[256];
    while (fgets(line, sizeof line, file)) {
        char name[128];
        int lane;
        long long start;
        if (line[0] == '#' || line[0] == '\n')
            continue;
        if (sscanf(line, "%127s %d %lld", name, &lane, &start) != 3) {
            fclose(file);
            throw std::runtime_error(path + ": unparsed line: " + line);
        }
        late_listed.insert(std::string(name) + " " + std::to_string(lane) + " " + std::to_string(start));
    }
    fclose(file);
}

void late_form(const uint8_t *want, uint8_t *late) {
    std::memset(late, 0, 9);
    late[0] = want[0];
    late[1] = want[1];
    late[2] = want[2] & 0xf0;
    late[7] = 6;
    late[8] = crc8(late, 8);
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

    size_t counters_read_ = 0;
    bool tables_ready_ = false;
    double tables_ready_ps_ = -1.0;
    double first_frame_ps_ = 0.0;
    uint64_t bus_ops_at_loss_ = 0;

    // Host over RGMII
    ethernet::Client client_;
    double rx_data_next_ = 1e30;
    bool rx_data_rising_ = true;
    uint8_t last_txc_ = 0;
    uint32_t next_sequence_ = 1;
    uint64_t ethernet_start_ps_ = 20000000;
    bool ethernet_started_ = false;
    bool after_case_queued_ = false;
    bool proc_release_ = false;
    uint64_t request_mac_ = ethernet::BOARD_MAC;

    struct PretriggerFrame {
        int lane;
        int64_t start_ui;
        double arrival_ui;
        uint8_t bytes[9];
    };

    struct Operation {
        uint8_t opcode;
        uint32_t address;
        uint32_t data;
        uint16_t count;
    };
    struct Record {
        int status;
        uint32_t completed;
        std::vector<uint32_t> data;
    };
    using Records = std::vector<Record>;

    ethernet::Exchange register_exchange(const std::string &label, const std::vector<Operation> &operations,
                                         std::function<void(const Records &)> check);
    ethernet::Exchange raw_register_exchange(const std::string &label, const ethernet::Bytes &payload,
                                             uint32_t sequence, int result);
    ethernet::Exchange spy_exchange(const std::string &label, uint32_t address, uint32_t count,
                                    std::function<void(const std::vector<uint32_t> &)> check);
    void start_ethernet();
    void pump_bus_queue(uint64_t now);
    void queue_after_case();
    void check_record(uint32_t number, const std::vector<uint32_t> &words);
    void step_ethernet(uint64_t now);
    std::vector<PretriggerFrame> pretrigger_frames() const;
    uint32_t case_register(uint32_t address, uint32_t reset_value) const;
    void queue_poll(const std::string &label, uint32_t address, std::function<bool(int, uint32_t)> accept, int tries);

    void queue_case_writes(bool configuration_only);
    void queue_swap();
    void setup_lanes();
    void queue_status_read();
    void queue_lock_watch();
    void queue_counter_reads();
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

void Bench::queue_counter_reads() {
    for (const CounterCheck &counter : test_.counters) {
        BusOperation read;
        read.address = counter.address;
        read.label = counter.name;
        read.done = [this, counter](int status, uint32_t data) {
            log_->note("  %s status %d data %u at %.3f us", counter.name, status, data, context_->time() * 1e-6);
            if (status != 0 || data != counter.value)
                log_->miss("%s: status %d data %u, expected status 0 and %u", counter.name, status, data,
                           counter.value);
            counters_read_++;
            return true;
        };
        bus_.queue.push_back(read);
    }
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
        lane.step_at = stream.step_at;
        lane.step_ui = stream.step_ui;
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
        rx_data_next_ = now + rx_half_ / 2.0;
        rx_data_rising_ = !top_->eth_rxc;
    }
    if (now == static_cast<uint64_t>(std::llround(rx_data_next_))) {
        uint8_t rxd = 0, ctl = 0;
        client_.phy.next_half(rx_data_rising_, rxd, ctl);
        top_->eth_rxd = rxd;
        top_->eth_rx_ctl = ctl;
        rx_data_next_ = 1e30;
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
    if (sys && !last_sys_ && !test_.ethernet)
        bus_.clock_edge(*top_, now, 10.0e6);
    last_sys_ = sys;

    // RGMII transmit pins at each TXC edge, and the end of a held rst_proc
    if (top_->eth_txc != last_txc_) {
        last_txc_ = top_->eth_txc;
        client_.phy.transmit_edge(last_txc_, top_->eth_txd, top_->eth_tx_ctl, now);
    }
    if (proc_release_ && top_->clk_proc && !last_domain_clock_[PROC]) {
        proc_release_ = false;
        top_->tb_reset_force = 0;
        top_->eval();
        log_->note("  rst_proc released at %.3f us", now * 1e-6);
    }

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
    int good = 0, equal = 0, late = 0;
    std::set<std::string> late_seen;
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
            const std::string key = test_.name + " " + std::to_string(lane) + " " + std::to_string(want.start_ui);
            if (late_listed.count(key)) {
                late_seen.insert(key);
                uint8_t late_bytes[9];
                late_form(want.bytes, late_bytes);
                if (on_time && std::memcmp(seen.bytes, late_bytes, 9) == 0) {
                    log_->note("  lane %d S=%-6lld offset %+6.2f UI (%+6.2f from S)  %s late|%s", lane,
                               static_cast<long long>(want.start_ui), offset_ui, seen_ui - want.start_ui, bytes,
                               want.fields.c_str());
                    late++;
                    continue;
                }
                if (same && on_time)
                    log_->miss("lane %d S=%lld is listed as late but leaves good: take it off the list", lane,
                               static_cast<long long>(want.start_ui));
            }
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
    for (const std::string &key : late_listed)
        if (key.compare(0, test_.name.size() + 1, test_.name + " ") == 0 && !late_seen.count(key))
            log_->miss("listed late frame %s not seen", key.c_str());
    if (lowest <= highest)
        log_->note("  %d of %zu frames good, %d listed late, %d with equal bytes, latency offset %+.2f to %+.2f UI",
                   good, expected_.size(), late, equal, lowest, highest);
}

// Register requests over UDP. Every reply is checked against its request
// before the caller sees its records.
ethernet::Exchange Bench::register_exchange(const std::string &label, const std::vector<Operation> &operations,
                                            std::function<void(const Records &)> check) {
    using namespace ethernet;
    const uint32_t sequence = next_sequence_++;
    Bytes payload;
    put32(payload, sequence);
    for (const Operation &operation : operations) {
        put32(payload, static_cast<uint32_t>(operation.opcode) << 24 | operation.count);
        put32(payload, operation.address);
        if (operation.opcode == 2)
            put32(payload, operation.data);
    }
    Exchange exchange;
    exchange.label = label + " (sequence " + std::to_string(sequence) + ")";
    exchange.frame = udp_frame(request_mac_, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, REGISTER_PORT, payload);
    exchange.before = [this]() {
        client_.good_frames++;
        client_.register_requests++;
    };
    const std::string name = exchange.label;
    exchange.check = [this, sequence, operations, check, name](const Bytes &reply) {
        if (reply.size() < 8 || get32(reply, 0) != sequence || reply[4] != 0
                || (get32(reply, 4) & 0xffffff) != operations.size()) {
            log_->miss("%s: reply of %zu bytes starts %08x %08x, expected sequence %u, result 0, %zu records",
                       name.c_str(), reply.size(), reply.size() >= 4 ? get32(reply, 0) : 0,
                       reply.size() >= 8 ? get32(reply, 4) : 0, sequence, operations.size());
            return;
        }
        Records records;
        size_t at = 8;
        for (const Operation &operation : operations) {
            const uint32_t words = operation.opcode == 2 ? 0 : operation.count;
            if (at + 4 + 4 * words > reply.size()) {
                log_->miss("%s: reply ends inside the record of 0x%05x", name.c_str(), operation.address);
                return;
            }
            const uint32_t status = get32(reply, at);
            Record record;
            record.status = static_cast<int>(status >> 16 & 3);
            record.completed = status & 0xffff;
            const uint32_t full = operation.opcode == 3 ? operation.count : 1;
            if (status >> 24 != operation.opcode || (status >> 18 & 0x3f) != 0
                    || (record.status == 0 ? record.completed != full : record.completed >= full))
                log_->miss("%s: status word 0x%08x for opcode %u, count %u at 0x%05x", name.c_str(), status,
                           operation.opcode, operation.count, operation.address);
            for (uint32_t k = 0; k < words; k++) {
                const uint32_t data = get32(reply, at + 4 + 4 * k);
                if (k >= record.completed && data != 0)
                    log_->miss("%s: data word %u of 0x%05x is 0x%08x after the burst stopped", name.c_str(), k,
                               operation.address, data);
                record.data.push_back(data);
            }
            records.push_back(record);
            at += 4 + 4 * words;
        }
        if (at != reply.size())
            log_->miss("%s: %zu bytes after the last record", name.c_str(), reply.size() - at);
        if (check)
            check(records);
    };
    return exchange;
}

// A request that the board must refuse whole, with its result code and no records
ethernet::Exchange Bench::raw_register_exchange(const std::string &label, const ethernet::Bytes &payload,
                                                uint32_t sequence, int result) {
    using namespace ethernet;
    Exchange exchange;
    exchange.label = label;
    exchange.frame = udp_frame(request_mac_, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, REGISTER_PORT, payload);
    exchange.before = [this]() {
        client_.good_frames++;
        client_.register_requests++;
        client_.malformed++;
    };
    exchange.check = [this, label, sequence, result](const Bytes &reply) {
        if (reply.size() != 8 || get32(reply, 0) != sequence || get32(reply, 4) != static_cast<uint32_t>(result) << 24)
            log_->miss("%s: reply of %zu bytes starts %08x %08x, expected %08x %08x", label.c_str(), reply.size(),
                       reply.size() >= 4 ? get32(reply, 0) : 0, reply.size() >= 8 ? get32(reply, 4) : 0, sequence,
                       static_cast<uint32_t>(result) << 24);
    };
    return exchange;
}

ethernet::Exchange Bench::spy_exchange(const std::string &label, uint32_t address, uint32_t count,
                                       std::function<void(const std::vector<uint32_t> &)> check) {
    using namespace ethernet;
    const uint32_t sequence = next_sequence_++;
    Bytes payload;
    put32(payload, sequence);
    put32(payload, address);
    put32(payload, count);
    Exchange exchange;
    exchange.label = label;
    exchange.port = SPY_PORT;
    exchange.frame = udp_frame(request_mac_, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, SPY_PORT, payload);
    exchange.before = [this]() {
        client_.good_frames++;
        client_.spy_requests++;
    };
    exchange.check = [this, label, sequence, address, count, check](const Bytes &reply) {
        if (reply.size() != 12 + 4 * count || get32(reply, 0) != sequence || get32(reply, 4) != count
                || get32(reply, 8) != address) {
            log_->miss("%s: reply of %zu bytes starts %08x %08x %08x, expected %08x %08x %08x", label.c_str(),
                       reply.size(), reply.size() >= 4 ? get32(reply, 0) : 0, reply.size() >= 8 ? get32(reply, 4) : 0,
                       reply.size() >= 12 ? get32(reply, 8) : 0, sequence, count, address);
            return;
        }
        std::vector<uint32_t> words;
        for (uint32_t k = 0; k < count; k++)
            words.push_back(get32(reply, 12 + 4 * k));
        check(words);
    };
    return exchange;
}

// ARP and one ICMP echo, ahead of the register traffic
void Bench::start_ethernet() {
    using namespace ethernet;
    Exchange arp;
    arp.label = "ARP request";
    arp.reply = Kind::arp;
    arp.frame = arp_request(HOST_MAC, HOST_IP, BOARD_IP);
    arp.before = [this]() {
        client_.good_frames++;
        client_.arp_replies++;
    };
    arp.check = [this](const Bytes &) { log_->note("  ARP reply at %.3f us", context_->time() * 1e-6); };
    client_.queue.push_back(arp);

    Exchange echo;
    echo.label = "ICMP echo request";
    echo.reply = Kind::echo;
    echo.echo_identifier = 0x3a7c;
    echo.echo_sequence = 5;
    for (int k = 0; k < 37; k++)
        echo.echo_data.push_back(static_cast<uint8_t>(0xa5 ^ (k * 29)));
    echo.frame = echo_request(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, echo.echo_identifier, echo.echo_sequence,
                              echo.echo_data);
    echo.before = [this]() {
        client_.good_frames++;
        client_.echo_replies++;
    };
    echo.check = [this](const Bytes &) { log_->note("  ICMP echo reply at %.3f us", context_->time() * 1e-6); };
    client_.queue.push_back(echo);
}

// Takes the bus operations of the case into register requests. A read closes
// its request, because a read that must be repeated may gate what follows.
void Bench::pump_bus_queue(uint64_t now) {
    if (!client_.idle() || bus_.queue.empty() || now < bus_.not_before)
        return;
    std::vector<BusOperation> batch;
    std::vector<Operation> operations;
    size_t request_bytes = 4, reply_words = 2;
    while (!bus_.queue.empty()) {
        const BusOperation &next = bus_.queue.front();
        const size_t bytes = next.write ? 12 : 8;
        const size_t words = next.write ? 1 : 2;
        if (request_bytes + bytes > 1472 || reply_words + words > 368)
            break;
        request_bytes += bytes;
        reply_words += words;
        batch.push_back(next);
        operations.push_back({static_cast<uint8_t>(next.write ? 2 : 1), next.address, next.data, 1});
        bus_.queue.pop_front();
        if (next.write)
            bus_.writes++;
        else
            break;
    }
    const std::string label = batch.size() == 1 ? batch[0].label : std::to_string(batch.size()) + " bus operations";
    client_.queue.push_back(register_exchange(label, operations, [this, batch](const Records &records) {
        for (size_t k = 0; k < batch.size(); k++) {
            const BusOperation &operation = batch[k];
            const bool finished = operation.done
                ? operation.done(records[k].status, records[k].data.empty() ? 0 : records[k].data[0]) : true;
            if (!finished) {
                bus_.queue.push_front(operation);
                bus_.not_before = context_->time() + 10000000;
            }
        }
    }));
}

void Bench::step_ethernet(uint64_t now) {
    if (!ethernet_started_ && !top_->rst_sys && now >= ethernet_start_ps_) {
        ethernet_started_ = true;
        start_ethernet();
    }
    client_.step(now);
    if (ethernet_started_)
        pump_bus_queue(now);
}

// Pretrigger frames of the case in the order the board opens their regions
std::vector<Bench::PretriggerFrame> Bench::pretrigger_frames() const {
    std::vector<PretriggerFrame> frames;
    for (int lane = 0; lane < 2; lane++) {
        const LaneStream &stream = case_.lanes[24 + lane];
        for (size_t k = 0; k + 9 < stream.characters.size(); k++) {
            if (stream.characters[k] != line_code::K27_7)
                continue;
            PretriggerFrame frame{};
            frame.lane = lane;
            frame.start_ui = stream.start_ui + 10 * static_cast<int64_t>(k);
            frame.arrival_ui = frame.start_ui + stream.skew_ui;
            for (int b = 0; b < 9; b++)
                frame.bytes[b] = static_cast<uint8_t>(stream.characters[k + 1 + b]);
            const uint32_t bcid = static_cast<uint32_t>(frame.bytes[0]) << 4 | frame.bytes[1] >> 4;
            if (crc8(frame.bytes, 8) == frame.bytes[8] && bcid <= 3563)
                frames.push_back(frame);
        }
    }
    std::stable_sort(frames.begin(), frames.end(), [](const PretriggerFrame &a, const PretriggerFrame &b) {
        return a.arrival_ui < b.arrival_ui || (a.arrival_ui == b.arrival_ui && a.lane < b.lane);
    });
    return frames;
}

uint32_t Bench::case_register(uint32_t address, uint32_t reset_value) const {
    uint32_t value = reset_value;
    for (const RegisterWrite &write : case_.writes)
        if (address >= write.address && address < write.address + write.data.size())
            value = write.data[address - write.address];
    return value;
}

// Record n of the spy against the pretrigger frame, the hits the case sent,
// the model's segments and the segment frames that left the board
void Bench::check_record(uint32_t number, const std::vector<uint32_t> &words) {
    const std::vector<PretriggerFrame> frames = pretrigger_frames();
    if (number >= frames.size()) {
        log_->miss("spy record %u: the case has only %zu pretrigger frames", number, frames.size());
        return;
    }
    const PretriggerFrame &frame = frames[number];
    uint64_t field = 0;
    for (int b = 0; b < 8; b++)
        field = field << 8 | frame.bytes[b];
    const uint32_t bcid = static_cast<uint32_t>(field >> 52 & 0xfff);
    const uint32_t region = static_cast<uint32_t>(field >> 44 & 0xff);
    const uint32_t slope = static_cast<uint32_t>(field >> 28 & 0xffff);
    const uint32_t slot = words[0] >> 16 & 3;
    int errors = 0;
    auto compare = [&](const char *what, uint32_t word, uint32_t seen, uint32_t wanted) {
        if (seen != wanted) {
            errors++;
            log_->miss("spy record %u word %u (%s): 0x%08x, expected 0x%08x", number, word, what, seen, wanted);
        }
    };
    compare("marker, slot and bcid", 0, words[0], 0x5c000000u | slot << 16 | bcid);
    compare("slope", 1, words[1], slope);
    compare("record number", 2, words[2], number);
    compare("complete flag", 3, words[3] & 0xff000000u, 0x80000000u);

    const uint32_t window = case_register(0x00103, 1088);
    for (int chamber = 0; chamber < 3; chamber++) {
        const int lane = 3 * frame.lane + chamber;

        // Segment words against the model and against the frame on the lane
        int index = -1, counted = 0;
        const ExpectedFrame *model = nullptr;
        for (const ExpectedFrame &expected : expected_) {
            if (expected.lane != lane)
                continue;
            if (expected.start_ui == frame.start_ui + 768) {
                model = &expected;
                index = counted;
            }
            counted++;
        }
        auto segment_words = [](const uint8_t *bytes, uint32_t &first, uint32_t &second) {
            uint64_t value = 0;
            for (int b = 0; b < 8; b++)
                value = value << 8 | bytes[b];
            first = static_cast<uint32_t>((value >> 28 & 0xffff) << 16 | (value >> 16 & 0xfff) << 4);
            second = static_cast<uint32_t>(value & 0xffff);
        };
        uint32_t first = 0, second = 0;
        if (model == nullptr) {
            log_->miss("spy record %u chamber %d: no model segment for this frame", number, chamber);
        } else {
            segment_words(model->bytes, first, second);
            compare("segment against the model", 4 + 2 * chamber, words[4 + 2 * chamber], first);
            compare("segment against the model", 5 + 2 * chamber, words[5 + 2 * chamber], second);
        }
        // A late engine sends quality 6 on the lane, while its result still reaches the record
        const bool late = index >= 0 && index < static_cast<int>(monitors_[lane].frames.size())
            && (monitors_[lane].frames[index].bytes[7] & 7) == 6 && model != nullptr && (model->bytes[7] & 7) != 6;
        if (late) {
            log_->note("  spy record %u chamber %d: the lane sent quality 6, the record holds the engine's result",
                       number, chamber);
        } else if (index >= 0 && index < static_cast<int>(monitors_[lane].frames.size())) {
            segment_words(monitors_[lane].frames[index].bytes, first, second);
            compare("segment against the lane", 4 + 2 * chamber, words[4 + 2 * chamber], first);
            compare("segment against the lane", 5 + 2 * chamber, words[5 + 2 * chamber], second);
        } else {
            log_->miss("spy record %u chamber %d: no segment frame on lane %d to compare", number, chamber, lane);
        }

        // Hit words of the chamber that fall into the region's tubes and window
        const uint32_t entry = case_register(0x04000 + 512 * chamber + 2 * region, 0);
        const uint32_t lowest = entry & 0x1ff, highest = entry >> 16 & 0x1ff;
        struct Hit {
            double arrival_ui;
            uint32_t tube, d;
            bool used;
        };
        std::vector<Hit> candidates;
        for (int number_in_chamber = 0; number_in_chamber < 8; number_in_chamber++) {
            const LaneStream &stream = case_.lanes[8 * chamber + number_in_chamber];
            if (stream.dead)
                continue;
            uint32_t word = 0;
            int bytes = 0;
            for (size_t k = 0; k < stream.characters.size(); k++) {
                if (stream.characters[k] & 0x100)
                    continue;
                word = word << 8 | stream.characters[k];
                if (++bytes < 4)
                    continue;
                bytes = 0;
                const uint32_t tube = word >> 23, hit_bcid = word >> 5 & 0xfff, time = word & 0x1ffff;
                const uint32_t d = (time + 114048 - 32 * bcid) % 114048;
                if (tube >= lowest && tube <= highest && tube < 432 && hit_bcid <= 3563 && d < window)
                    candidates.push_back({stream.start_ui + stream.skew_ui + 10.0 * k, tube, d, false});
            }
        }
        const uint32_t count = words[3] >> (8 * chamber) & 0xff;
        const uint32_t recorded = std::min<uint32_t>(count, 32);
        for (uint32_t k = 0; k < recorded; k++) {
            const uint32_t word = words[16 + 32 * chamber + k];
            const uint32_t tube = word >> 20 & 0x1ff, d = word & 0x1ffff;
            if ((word & 0xe00e0000u) != 0)
                compare("hit, unused bits", 16 + 32 * chamber + k, word & 0xe00e0000u, 0);
            Hit *found = nullptr;
            for (Hit &hit : candidates)
                if (!hit.used && hit.tube == tube && hit.d == d) {
                    found = &hit;
                    break;
                }
            if (found == nullptr) {
                errors++;
                log_->miss("spy record %u chamber %d hit %u: tube %u d %u was not sent in the region's window",
                           number, chamber, k, tube, d);
                continue;
            }
            found->used = true;
        }
        if (model != nullptr && (model->bytes[7] & 7) <= 2 && count < static_cast<uint32_t>(model->bytes[7] >> 3)) {
            errors++;
            log_->miss("spy record %u chamber %d: %u hits recorded, the model fitted %u", number, chamber, count,
                       model->bytes[7] >> 3);
        }
        log_->note("  spy record %u chamber %d: %u hits recorded, %zu sent in its tubes and window", number, chamber,
                   count, candidates.size());
    }
    log_->note("  spy record %u: slot %u bcid %u region %u, %d word errors", number, slot, bcid, region, errors);
}

// A read repeated until it is accepted, at most tries times
void Bench::queue_poll(const std::string &label, uint32_t address, std::function<bool(int, uint32_t)> accept,
                       int tries) {
    client_.queue.push_front(register_exchange(label, {{1, address, 0, 1}}, [=](const Records &records) {
        if (accept(records[0].status, records[0].data[0]))
            return;
        if (tries > 1)
            queue_poll(label, address, accept, tries - 1);
        else
            log_->miss("%s: status %d data 0x%08x after the last try", label.c_str(), records[0].status,
                       records[0].data[0]);
    }));
}

// Everything after the segment frames: counters, the spy, refused requests,
// a swap with a write against it and an access to a domain in reset
void Bench::queue_after_case() {
    using namespace ethernet;
    const std::vector<PretriggerFrame> frames = pretrigger_frames();
    std::deque<Exchange> steps;

    // Spy status and records, once every record has been completed
    const uint32_t records_wanted = static_cast<uint32_t>(frames.size());
    steps.push_back(register_exchange("spy FILL", {{1, 0x02005, 0, 1}}, [this, records_wanted](const Records &records) {
        if (records[0].data[0] != records_wanted)
            queue_poll("spy FILL", 0x02005, [records_wanted](int status, uint32_t data) {
                return status == 0 && data == records_wanted;
            }, 50);
    }));
    steps.push_back(register_exchange("spy status", {{3, 0x02004, 0, 3}}, [this, frames](const Records &records) {
        const std::vector<uint32_t> &data = records[0].data;
        log_->note("  spy STATUS 0x%x FILL %u STARTED %u", data[0], data[1], data[2]);
        if ((data[0] & 0xd) != 0x9 || data[1] != frames.size() || data[2] != frames.size())
            log_->miss("spy STATUS 0x%x FILL %u STARTED %u, expected running, no overflow, SDRAM ready and %zu records",
                       data[0], data[1], data[2], frames.size());
    }));
    for (uint32_t number = 0; number < frames.size(); number++)
        steps.push_back(spy_exchange("spy record " + std::to_string(number), 128 * number, 128,
                                     [this, number](const std::vector<uint32_t> &words) { check_record(number, words); }));

    // The next row of the same bank, while the first is still open. Only the
    // reply is checked, because the words of record 8 are older data here.
    steps.push_back(spy_exchange("spy read of another row", 0x400, 4, [](const std::vector<uint32_t> &) {}));

    // Trigger path configuration in one burst
    steps.push_back(register_exchange("configuration burst", {{3, 0x00100, 0, 7}}, [this](const Records &records) {
        const uint32_t wanted[7] = {case_register(0x00100, 60), case_register(0x00101, 26), case_register(0x00102, 24),
                                    case_register(0x00103, 1088), 0, 0xf, case_register(0x00106, 4000)};
        for (int k = 0; k < 7; k++)
            if (records[0].data[k] != wanted[k])
                log_->miss("configuration 0x%05x reads 0x%x, expected 0x%x", 0x100 + k, records[0].data[k], wanted[k]);
    }));

    // Identification block, a burst that stops at the first unmapped address
    steps.push_back(register_exchange("identification burst", {{3, 0x00000, 0, 12}}, [this](const Records &records) {
        const Record &record = records[0];
        if (record.status != 1 || record.completed != 9)
            log_->miss("identification burst: status %d after %u words, expected 1 after 9", record.status,
                       record.completed);
        const uint32_t wanted[8] = {0x4d445442, 0x00010000, 0, 0, 0, 0x0200, 0x4d445401, 0xc0a8010a};
        for (int k : {0, 1, 5, 6, 7})
            if (record.data[k] != wanted[k])
                log_->miss("register 0x%05x reads 0x%08x, expected 0x%08x", k, record.data[k], wanted[k]);
    }));

    // Refused accesses: an unmapped address, a read-only register, a tube index above 511
    steps.push_back(register_exchange("refused accesses", {{1, 0x00050, 0, 1}, {2, 0x00000, 5, 1}, {1, 0x08400, 0, 1}},
                                      [this](const Records &records) {
        for (int k = 0; k < 3; k++)
            if (records[k].status != 1)
                log_->miss("refused access %d: status %d, expected 1", k, records[k].status);
    }));

    // Malformed requests, each refused whole with its code
    auto payload = [](std::initializer_list<uint32_t> words) {
        Bytes bytes;
        for (uint32_t word : words)
            put32(bytes, word);
        return bytes;
    };
    {
        Bytes odd = payload({0x7000, 0x01000001});
        odd.resize(6);
        steps.push_back(raw_register_exchange("malformed: length", odd, 0x7000, 1));
        steps.push_back(raw_register_exchange("malformed: short", Bytes{0x12, 0x34}, 0, 1));
        steps.push_back(raw_register_exchange("malformed: inside an operation", payload({0x7001, 0x02000001, 2}), 0x7001, 1));
        steps.push_back(raw_register_exchange("malformed: opcode", payload({0x7002, 0x04000001, 2}), 0x7002, 2));
        steps.push_back(raw_register_exchange("malformed: reserved byte", payload({0x7003, 0x01010001, 2}), 0x7003, 2));
        steps.push_back(raw_register_exchange("malformed: count", payload({0x7004, 0x01000002, 2}), 0x7004, 3));
        steps.push_back(raw_register_exchange("malformed: burst count", payload({0x7005, 0x03000101, 2}), 0x7005, 3));
        steps.push_back(raw_register_exchange("malformed: address", payload({0x7006, 0x01000001, 0x40000}), 0x7006, 4));
        steps.push_back(raw_register_exchange("malformed: burst end", payload({0x7007, 0x03000002, 0x3ffff}), 0x7007, 4));
        steps.push_back(raw_register_exchange("malformed: reply size",
                                              payload({0x7008, 0x03000100, 0x04000, 0x03000100, 0x04000}), 0x7008, 5));
    }
    {
        Exchange spy_short;
        spy_short.label = "malformed spy request";
        spy_short.port = SPY_PORT;
        spy_short.frame = udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, SPY_PORT, payload({0x7100, 0}));
        spy_short.before = [this]() {
            client_.good_frames++;
            client_.spy_requests++;
            client_.malformed++;
        };
        spy_short.check = [this](const Bytes &reply) {
            if (reply.size() != 8 || get32(reply, 0) != 0x7100 || reply[4] == 0 || (get32(reply, 4) & 0xffffff) != 0)
                log_->miss("malformed spy request: reply of %zu bytes, result %d", reply.size(),
                           reply.size() > 4 ? reply[4] : -1);
        };
        steps.push_back(spy_short);
    }

    // A repeated sequence number gets the kept reply and changes nothing
    {
        const uint32_t sequence = next_sequence_;
        steps.push_back(register_exchange("SCRATCH write", {{2, 0x00002, 0x5a5a0001, 1}}, nullptr));
        Exchange repeat;
        repeat.label = "repeated sequence number";
        repeat.frame = udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, REGISTER_PORT,
                                 payload({sequence, 0x02000001, 0x00002, 0x0bad0002, 0x01000001, 0x00002}));
        repeat.before = [this]() {
            client_.good_frames++;
            client_.register_requests++;
        };
        repeat.check = [this, sequence](const Bytes &reply) {
            if (reply.size() != 12 || get32(reply, 0) != sequence || get32(reply, 4) != 1 || get32(reply, 8) != 0x02000001)
                log_->miss("repeated sequence number: reply of %zu bytes is not the kept reply", reply.size());
        };
        steps.push_back(repeat);
        steps.push_back(register_exchange("SCRATCH after the repeat", {{1, 0x00002, 0, 1}}, [this](const Records &records) {
            if (records[0].data[0] != 0x5a5a0001)
                log_->miss("SCRATCH reads 0x%08x after a repeated request, expected 0x5a5a0001", records[0].data[0]);
        }));
    }

    // A new station address holds for the reply of the write that sets it
    {
        Exchange change = register_exchange("MAC_LOW change", {{2, 0x00006, 0x4d445477, 1}}, nullptr);
        auto before = change.before;
        change.before = [this, before]() {
            before();
            client_.board_mac = 0x02004d445477ull;
        };
        steps.push_back(change);
        request_mac_ = 0x02004d445477ull;
        Exchange restore = register_exchange("MAC_LOW restore", {{2, 0x00006, 0x4d445401, 1}}, nullptr);
        request_mac_ = BOARD_MAC;
        auto restore_before = restore.before;
        restore.before = [this, restore_before]() {
            restore_before();
            client_.board_mac = BOARD_MAC;
        };
        steps.push_back(restore);
    }

    // Swap of chamber 0 with a tube write against it in the same request
    steps.push_back(register_exchange("swap with a write against it",
                                      {{2, 0x00104, 1, 1}, {2, 0x08000, 0x155, 1}, {1, 0x00104, 0, 1}},
                                      [this](const Records &records) {
        log_->note("  swap request: statuses %d %d, TABLE_SWAP 0x%x", records[0].status, records[1].status,
                   records[2].data[0]);
        if (records[0].status != 0 || records[1].status != 2)
            log_->miss("swap with a write against it: statuses %d and %d, expected 0 and 2", records[0].status,
                       records[1].status);
    }));

    // Accesses while the processing domain is held in reset
    {
        Exchange held = register_exchange("processing domain in reset",
                                          {{1, 0x00008, 0, 1}, {2, 0x00104, 2, 1}, {2, 0x10400, 5, 1}, {1, 0x00003, 0, 1}},
                                          [this](const Records &records) {
            log_->note("  with rst_proc held: statuses %d %d %d %d, STATUS 0x%x", records[0].status, records[1].status,
                       records[2].status, records[3].status, records[3].data[0]);
            if (records[0].status != 3 || records[1].status != 3 || records[2].status != 0 || records[3].status != 0
                    || (records[3].data[0] & 4))
                log_->miss("with rst_proc held: statuses %d %d %d %d and STATUS 0x%x, expected 3 3 0 0 and bit 2 clear",
                           records[0].status, records[1].status, records[2].status, records[3].status,
                           records[3].data[0]);
            proc_release_ = true;
            queue_poll("PROC_STATUS after rst_proc", 0x00008, [this](int status, uint32_t data) {
                if (status != 0)
                    return false;
                if ((data & 0xf0) != 0)
                    log_->miss("PROC_STATUS 0x%x after rst_proc: a swap request was recorded", data);
                return true;
            }, 200);
        });
        auto before = held.before;
        held.before = [this, before]() {
            before();
            top_->tb_reset_force = 1u << PROC;
            log_->note("  rst_proc forced at %.3f us", context_->time() * 1e-6);
        };
        steps.push_back(held);
    }

    // Frames the board must not answer
    {
        Exchange bad = register_exchange("request with a bad FCS", {{1, 0x00000, 0, 1}}, nullptr);
        bad.frame[bad.frame.size() - 1] ^= 0x40;
        bad.reply = Kind::none;
        bad.wait_ps = 30.0e6;
        bad.before = [this]() { client_.bad_frames++; };
        steps.push_back(bad);
        Exchange other = register_exchange("request to another address", {{1, 0x00000, 0, 1}}, nullptr);
        other.frame = udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP + 1, HOST_PORT, REGISTER_PORT,
                                payload({0x7200, 0x01000001, 0}));
        other.reply = Kind::none;
        other.wait_ps = 30.0e6;
        other.before = [this]() { client_.good_frames++; };
        steps.push_back(other);
        Exchange error = register_exchange("request with a receive error", {{1, 0x00000, 0, 1}}, nullptr);
        error.receive_error_at = 20;
        error.reply = Kind::none;
        error.wait_ps = 30.0e6;
        error.before = [this]() { client_.bad_frames++; };
        steps.push_back(error);
        Exchange runt = register_exchange("runt request", {{1, 0x00000, 0, 1}}, nullptr);
        runt.frame.resize(52);
        const uint32_t fcs = crc32(runt.frame.data(), runt.frame.size());
        for (int k = 0; k < 4; k++)
            runt.frame.push_back(static_cast<uint8_t>(fcs >> (8 * k)));
        runt.reply = Kind::none;
        runt.wait_ps = 30.0e6;
        runt.before = [this]() { client_.bad_frames++; };
        steps.push_back(runt);
    }

    // Shadow tables of chamber 0 after its swap hold the case's tables again
    steps.push_back(register_exchange("shadow tables of chamber 0", {{3, 0x08000, 0, 16}, {3, 0x10000, 0, 16}},
                                      [this](const Records &records) {
        for (int set = 0; set < 2; set++)
            for (uint32_t k = 0; k < 16; k++) {
                const uint32_t address = (set ? 0x10000 : 0x08000) + k;
                if (records[set].data[k] != case_register(address, 0))
                    log_->miss("shadow table 0x%05x reads 0x%x, the case wrote 0x%x", address, records[set].data[k],
                               case_register(address, 0));
            }
    }));

    // Every monitor block once, for the log
    steps.push_back(register_exchange("monitor blocks", {{3, 0x01020, 0, 24}, {3, 0x01040, 0, 24}, {3, 0x01060, 0, 24},
                                                         {3, 0x01080, 0, 24}, {3, 0x010a0, 0, 11}, {3, 0x01100, 0, 48},
                                                         {3, 0x01204, 0, 7}, {3, 0x01400, 0, 64}},
                                      [this](const Records &records) {
        std::string line;
        for (const Record &record : records)
            line += " " + std::to_string(record.status) + "/" + std::to_string(record.completed);
        log_->note("  monitor blocks, status and words:%s", line.c_str());
    }));

    // Raw capture of lane 0 after the case, where it carries only commas and markers
    steps.push_back(register_exchange("raw capture arm", {{2, 0x02000, 0, 1}, {2, 0x02001, 0, 1}, {2, 0x02002, 48, 1},
                                                          {2, 0x02000, 3, 1}}, nullptr));
    steps.push_back(register_exchange("raw capture trigger", {{2, 0x02003, 1, 1}}, [this](const Records &) {
        queue_poll("raw capture done", 0x02004, [](int status, uint32_t data) { return status == 0 && (data & 2); }, 50);
    }));
    steps.push_back(register_exchange("raw capture status", {{3, 0x02004, 0, 2}}, [this](const Records &records) {
        if ((records[0].data[0] & 7) != 2 || records[0].data[1] != 48)
            log_->miss("raw capture: STATUS 0x%x FILL %u, expected done and 48 words", records[0].data[0],
                       records[0].data[1]);
    }));
    steps.push_back(spy_exchange("raw words", 0x200000, 48, [this](const std::vector<uint32_t> &words) {
        int bad = 0;
        for (uint32_t word : words)
            for (int k = 0; k < 3; k++) {
                const uint32_t character = word >> (9 * k) & 0x1ff;
                if ((word >> 27) != 0 || (character != line_code::K28_5 && character != line_code::K28_1))
                    bad++;
            }
        if (bad)
            log_->miss("raw capture: %d characters other than K28.5 and K28.1, first word 0x%08x", bad, words[0]);
    }));

    // Counters last, against what this test sent
    steps.push_back(register_exchange("monitor counters",
                                      {{3, 0x01000, 0, 24}, {3, 0x01200, 0, 4}, {3, 0x01300, 0, 11}},
                                      [this, frames](const Records &records) {
        for (int lane = 0; lane < 24; lane++) {
            const LaneStream &stream = case_.lanes[lane];
            uint32_t data = 0;
            for (uint16_t character : stream.characters)
                if (!(character & 0x100))
                    data++;
            if (!stream.dead && records[0].data[lane] != data / 4)
                log_->miss("WORDS of lane %d: %u, the case sent %u", lane, records[0].data[lane], data / 4);
        }
        uint32_t accepted[2] = {0, 0};
        for (const PretriggerFrame &frame : frames)
            accepted[frame.lane]++;
        for (int lane = 0; lane < 2; lane++)
            if (records[1].data[lane] != accepted[lane])
                log_->miss("PT_FRAMES of lane %d: %u, the case sent %u good frames", lane, records[1].data[lane],
                           accepted[lane]);
        const uint64_t wanted[11] = {client_.good_frames, client_.bad_frames, client_.register_requests,
                                     client_.malformed, 0, client_.arp_replies, client_.echo_replies,
                                     client_.spy_requests, 0, 0, 0};
        std::string line;
        for (int k = 0; k < 11; k++) {
            line += " " + std::to_string(records[2].data[k]);
            if (records[2].data[k] != wanted[k])
                log_->miss("ETH_EVENT counter 0x%03x: %u, this test caused %llu", 0x300 + k, records[2].data[k],
                           static_cast<unsigned long long>(wanted[k]));
        }
        log_->note("  Ethernet counters:%s", line.c_str());
    }));

    for (auto step = steps.rbegin(); step != steps.rend(); ++step)
        client_.queue.push_front(*step);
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
    top_->tb_bus_forced = !test_.ethernet;
    top_->eth_rx_ctl = 0;
    top_->eth_rxd = 0xd;
    top_->tb_reset_force = 0;
    top_->eval();
    client_.miss = [this](const std::string &text) { log_->miss("%s", text.c_str()); };

    queue_case_writes(false);
    if (test_.ethernet) {
        // Record capture armed once the tables are loaded
        BusOperation arm;
        arm.write = true;
        arm.address = 0x02000;
        arm.data = 1;
        arm.label = "spy arm";
        arm.done = [this](int status, uint32_t) {
            if (status != 0)
                log_->miss("spy arm: status %d", status);
            return true;
        };
        bus_.queue.push_back(arm);
    }
    bool board_released = false;
    bool sys_released = false;
    bool swap_checked = false;
    bool loss_checked = false;

    // An Ethernet test goes on after the case until its host has finished,
    // and a test with counters until they are read
    const uint64_t last_ps = test_.ethernet ? end_ps + 600000000ull
        : test_.counters.empty() ? end_ps : end_ps + 100000000ull;
    bool counters_queued = false;
    uint64_t now = 0;
    while (now < last_ps && !context_->gotFinish()) {
        if (now >= end_ps && !test_.counters.empty() && !counters_queued) {
            counters_queued = true;
            queue_counter_reads();
        }
        if (now >= end_ps && (!test_.ethernet || (after_case_queued_ && client_.idle() && bus_.queue.empty()))
                && counters_read_ == test_.counters.size())
            break;
        uint64_t next = bunch_next_;
        next = std::min<uint64_t>(next, std::llround(osc_next_));
        next = std::min<uint64_t>(next, std::llround(rx_next_));
        if (rx_data_next_ < 1e29)
            next = std::min<uint64_t>(next, std::llround(rx_data_next_));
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
        if (test_.ethernet) {
            step_ethernet(now);
            if (!after_case_queued_ && now >= end_ps) {
                after_case_queued_ = true;
                log.note("  case ended at %.3f us", now * 1e-6);
                queue_after_case();
            }
        }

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
    if (test_.ethernet) {
        if (!after_case_queued_ || !client_.idle() || !bus_.queue.empty())
            log.miss("Ethernet exchanges not finished at %.3f us", now * 1e-6);
        if (top_->sdram_errors != 0)
            log.miss("SDRAM model: %u timing or protocol errors", top_->sdram_errors);
        log.note("  %llu frames to the board, %llu replies, last at %.3f us",
                 static_cast<unsigned long long>(client_.phy.frames_sent_to_board),
                 static_cast<unsigned long long>(client_.replies), now * 1e-6);
    }

    if (counters_read_ != test_.counters.size())
        log.miss("%zu of %zu counters read by %.3f us", counters_read_, test_.counters.size(), now * 1e-6);

    // A check of the RTL's own ends the simulation with $finish
    if (context_->gotFinish())
        log.miss("simulation stopped by $finish at %.3f us", now * 1e-6);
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
    fprintf(stderr, "usage: Vmdt_top_tb [--cases DIR] [--jobs N] [--coverage DIR] [--late FILE] [--list] [TEST...]\n");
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
        } else if (argument == "--late" && k + 1 < argc) {
            try {
                read_late_list(argv[++k]);
            } catch (const std::exception &error) {
                fprintf(stderr, "%s\n", error.what());
                printf("0 passed, 1 failed\n");
                return 2;
            }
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
                fflush(stdout);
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
