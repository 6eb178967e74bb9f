// Reader of the testbench case folders
#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct RegisterWrite {
    uint32_t address;
    std::vector<uint32_t> data;
};

struct LaneStream {
    bool present = false;
    bool dead = false;
    int start_ui = 0;
    double skew_ui = 0.0;
    // From character step_at on, the stream arrives step_ui later
    int64_t step_at = -1;
    int step_ui = 0;
    std::vector<uint16_t> characters;
};

struct ExpectedFrame {
    int lane;
    int64_t start_ui;
    uint8_t bytes[9];
    std::string fields;
};

struct Case {
    std::string name;
    int64_t bunch0_ui = -1;
    int64_t end_ui = -1;
    int frames = -1;
    std::vector<RegisterWrite> writes;
    LaneStream lanes[26];
    std::vector<ExpectedFrame> expected;
};

// Throws std::runtime_error with file and line on anything it cannot parse.
Case read_case(const std::string &folder);
