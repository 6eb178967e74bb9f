// Hit words, CRC-8 and the nine-byte frame bodies
#include "mdt.h"

namespace mdt {

uint32_t pack_hit(const HitWord& hit) {
    return (uint32_t(hit.tube & 0x1FF) << 23) | (uint32_t(hit.reserved & 0x3F) << 17) |
           (hit.t & 0x1FFFF);
}

HitWord unpack_hit(uint32_t word) {
    HitWord hit;
    hit.tube = uint16_t(word >> 23);
    hit.reserved = uint8_t((word >> 17) & 0x3F);
    hit.t = word & 0x1FFFF;
    return hit;
}

uint8_t crc8(const uint8_t* data, size_t length) {
    uint8_t crc = 0;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = uint8_t((crc & 0x80) ? (crc << 1) ^ 0x07 : crc << 1);
    }
    return crc;
}

namespace {

// Bits 71:8 of the frame field go to bytes 0 to 7, most significant first
std::array<uint8_t, 9> frame_bytes(uint64_t field) {
    std::array<uint8_t, 9> bytes{};
    for (int i = 0; i < 8; ++i)
        bytes[i] = uint8_t(field >> (56 - 8 * i));
    bytes[8] = crc8(bytes.data(), 8);
    return bytes;
}

int32_t sign_extend(uint64_t value, int width) {
    uint64_t mask = (uint64_t(1) << width) - 1;
    value &= mask;
    if (value >> (width - 1))
        return int32_t(int64_t(value) - int64_t(mask) - 1);
    return int32_t(value);
}

}  // namespace

std::array<uint8_t, 9> pack_segment(const Segment& segment) {
    uint64_t field = 0;
    field |= uint64_t(segment.bcid & 0xFFF) << 52;
    field |= uint64_t(segment.region) << 44;
    field |= uint64_t(uint16_t(segment.intercept)) << 28;
    field |= uint64_t(segment.slope_corr & 0xFFF) << 16;
    field |= uint64_t(segment.chi2) << 8;
    field |= uint64_t(segment.hits & 0x1F) << 3;
    field |= uint64_t(segment.quality & 0x7);
    return frame_bytes(field);
}

std::array<uint8_t, 9> pack_pretrigger(const Pretrigger& pretrigger) {
    uint64_t field = 0;
    field |= uint64_t(pretrigger.bcid & 0xFFF) << 52;
    field |= uint64_t(pretrigger.region) << 44;
    field |= uint64_t(uint16_t(pretrigger.slope)) << 28;
    return frame_bytes(field);
}

bool unpack_segment(const std::array<uint8_t, 9>& bytes, Segment& segment) {
    uint64_t field = 0;
    for (int i = 0; i < 8; ++i)
        field = (field << 8) | bytes[i];

    segment.bcid = uint16_t(field >> 52);
    segment.region = uint8_t(field >> 44);
    segment.intercept = int16_t(sign_extend(field >> 28, 16));
    segment.slope_corr = int16_t(sign_extend(field >> 16, 12));
    segment.chi2 = uint8_t(field >> 8);
    segment.hits = uint8_t((field >> 3) & 0x1F);
    segment.quality = uint8_t(field & 0x7);
    return crc8(bytes.data(), 8) == bytes[8];
}

}  // namespace mdt
