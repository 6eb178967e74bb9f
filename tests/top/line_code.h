// 8b/10b line code of the harness, written apart from the RTL
#pragma once

#include <cstdint>

// A character is 9 bits, with bit 8 set for a control character. A code group
// is 10 bits, abcdeifghj with a in bit 9, and bit 9 is sent first.
namespace line_code {

constexpr uint16_t K28_5 = 0x1bc;
constexpr uint16_t K28_1 = 0x13c;
constexpr uint16_t K27_7 = 0x1fb;

// Running disparity is false for RD- and true for RD+.
uint16_t encode(uint16_t character, bool &disparity);

enum class Status { ok, invalid, disparity };

// Returns the character and updates the disparity. An invalid code group
// leaves the disparity as it was.
uint16_t decode(uint16_t group, bool &disparity, Status &status);

}  // namespace line_code
