// 8b/10b encoder and decoder of the harness
#include "line_code.h"

#include <array>

namespace line_code {

namespace {

// 5b/6b and 3b/4b codes for RD-, abcdei and fghj with a and f as the MSB
const uint8_t six_bit[32] = {
    0x27, 0x1d, 0x2d, 0x31, 0x35, 0x29, 0x19, 0x38, 0x39, 0x25, 0x15, 0x34, 0x0d, 0x2c, 0x1c, 0x17,
    0x1b, 0x23, 0x13, 0x32, 0x0b, 0x2a, 0x1a, 0x3a, 0x33, 0x26, 0x16, 0x36, 0x0e, 0x2e, 0x1e, 0x2b,
};
const uint8_t four_bit_data[8] = {0xb, 0x9, 0x5, 0xc, 0xd, 0xa, 0x6, 0xe};
const uint8_t four_bit_control[8] = {0xb, 0x6, 0xa, 0xc, 0xd, 0x5, 0x9, 0x7};
const uint8_t four_bit_alternate = 0x7;

int ones(unsigned value) {
    return __builtin_popcount(value);
}

bool is_control(uint16_t character) {
    const unsigned low = character & 0x1f;
    const unsigned high = (character >> 5) & 7;
    if (low == 28)
        return true;
    return high == 7 && (low == 23 || low == 27 || low == 29 || low == 30);
}

// Decode table over all code groups, per entry disparity
struct Entry {
    bool valid[2] = {false, false};
    uint16_t character[2] = {0, 0};
};

std::array<Entry, 1024> build_table() {
    std::array<Entry, 1024> table{};
    for (unsigned character = 0; character < 512; character++) {
        if ((character & 0x100) && !is_control(character))
            continue;
        for (int start = 0; start < 2; start++) {
            bool disparity = start;
            const uint16_t group = encode(character, disparity);
            table[group].valid[start] = true;
            table[group].character[start] = character;
        }
    }
    return table;
}

}  // namespace

uint16_t encode(uint16_t character, bool &disparity) {
    const unsigned low = character & 0x1f;
    const unsigned high = (character >> 5) & 7;
    const bool control = character & 0x100;

    // 6b sub-block
    unsigned six = control && low == 28 ? 0x0f : six_bit[low];
    if (disparity && (ones(six) != 3 || six == 0x38))
        six ^= 0x3f;
    if (ones(six) != 3)
        disparity = !disparity;

    // 4b sub-block
    unsigned four;
    if (control) {
        four = four_bit_control[high];
        if (disparity)
            four ^= 0xf;
    } else {
        const bool alternate = high == 7
            && ((!disparity && (low == 17 || low == 18 || low == 20))
                || (disparity && (low == 11 || low == 13 || low == 14)));
        four = alternate ? four_bit_alternate : four_bit_data[high];
        if (disparity && (ones(four) != 2 || four == 0xc))
            four ^= 0xf;
    }
    if (ones(four) != 2)
        disparity = !disparity;

    return static_cast<uint16_t>(six << 4 | four);
}

uint16_t decode(uint16_t group, bool &disparity, Status &status) {
    static const std::array<Entry, 1024> table = build_table();
    const Entry &entry = table[group & 0x3ff];
    const int current = disparity ? 1 : 0;
    int used = current;
    if (entry.valid[current]) {
        status = Status::ok;
    } else if (entry.valid[1 - current]) {
        status = Status::disparity;
        used = 1 - current;
    } else {
        status = Status::invalid;
        return 0;
    }
    const int count = ones(group & 0x3ff);
    if (count != 5)
        disparity = count > 5;
    else
        disparity = used;
    return entry.character[used];
}

}  // namespace line_code
