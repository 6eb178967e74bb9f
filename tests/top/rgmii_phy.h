// RGMII PHY model and frame builders of the top-level testbench
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace ethernet {

using Bytes = std::vector<uint8_t>;

inline uint32_t crc32(const uint8_t *bytes, size_t count) {
    uint32_t crc = 0xffffffffu;
    for (size_t k = 0; k < count; k++) {
        crc ^= bytes[k];
        for (int bit = 0; bit < 8; bit++)
            crc = crc & 1 ? (crc >> 1) ^ 0xedb88320u : crc >> 1;
    }
    return ~crc;
}

// Ones' complement sum over 16-bit big-endian words
inline uint16_t checksum(const uint8_t *bytes, size_t count) {
    uint32_t sum = 0;
    for (size_t k = 0; k + 1 < count; k += 2)
        sum += static_cast<uint32_t>(bytes[k]) << 8 | bytes[k + 1];
    if (count & 1)
        sum += static_cast<uint32_t>(bytes[count - 1]) << 8;
    while (sum >> 16)
        sum = (sum & 0xffff) + (sum >> 16);
    return static_cast<uint16_t>(~sum);
}

inline void put16(Bytes &bytes, uint32_t value) {
    bytes.push_back(static_cast<uint8_t>(value >> 8));
    bytes.push_back(static_cast<uint8_t>(value));
}

inline void put32(Bytes &bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value & 0xffff);
}

inline uint32_t get16(const Bytes &bytes, size_t at) {
    return static_cast<uint32_t>(bytes[at]) << 8 | bytes[at + 1];
}

inline uint32_t get32(const Bytes &bytes, size_t at) {
    return get16(bytes, at) << 16 | get16(bytes, at + 2);
}

inline void put_mac(Bytes &bytes, uint64_t mac) {
    for (int shift = 40; shift >= 0; shift -= 8)
        bytes.push_back(static_cast<uint8_t>(mac >> shift));
}

inline uint64_t get_mac(const Bytes &bytes, size_t at) {
    uint64_t mac = 0;
    for (int k = 0; k < 6; k++)
        mac = mac << 8 | bytes[at + k];
    return mac;
}

// Pads to 60 bytes and appends the FCS, low byte first
inline Bytes with_fcs(Bytes frame) {
    while (frame.size() < 60)
        frame.push_back(0);
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int k = 0; k < 4; k++)
        frame.push_back(static_cast<uint8_t>(fcs >> (8 * k)));
    return frame;
}

inline Bytes ethernet_header(uint64_t destination, uint64_t source, uint16_t type) {
    Bytes frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    put16(frame, type);
    return frame;
}

inline void put_ipv4_header(Bytes &frame, uint32_t source, uint32_t destination, uint8_t protocol,
                            size_t payload_bytes, uint16_t identification) {
    const size_t start = frame.size();
    put16(frame, 0x4500);
    put16(frame, static_cast<uint32_t>(20 + payload_bytes));
    put16(frame, identification);
    put16(frame, 0x4000);
    put16(frame, 64u << 8 | protocol);
    put16(frame, 0);
    put32(frame, source);
    put32(frame, destination);
    const uint16_t sum = checksum(frame.data() + start, 20);
    frame[start + 10] = static_cast<uint8_t>(sum >> 8);
    frame[start + 11] = static_cast<uint8_t>(sum);
}

inline Bytes udp_frame(uint64_t destination_mac, uint64_t source_mac, uint32_t source_ip, uint32_t destination_ip,
                       uint16_t source_port, uint16_t destination_port, const Bytes &payload) {
    Bytes frame = ethernet_header(destination_mac, source_mac, 0x0800);
    put_ipv4_header(frame, source_ip, destination_ip, 17, 8 + payload.size(), 0x1234);
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, static_cast<uint32_t>(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    return with_fcs(frame);
}

inline Bytes arp_request(uint64_t source_mac, uint32_t source_ip, uint32_t target_ip) {
    Bytes frame = ethernet_header(0xffffffffffffull, source_mac, 0x0806);
    put16(frame, 1);
    put16(frame, 0x0800);
    put16(frame, 0x0604);
    put16(frame, 1);
    put_mac(frame, source_mac);
    put32(frame, source_ip);
    put_mac(frame, 0);
    put32(frame, target_ip);
    return with_fcs(frame);
}

inline Bytes echo_request(uint64_t destination_mac, uint64_t source_mac, uint32_t source_ip, uint32_t destination_ip,
                          uint16_t identifier, uint16_t sequence, const Bytes &data) {
    Bytes frame = ethernet_header(destination_mac, source_mac, 0x0800);
    put_ipv4_header(frame, source_ip, destination_ip, 1, 8 + data.size(), 0x4321);
    const size_t start = frame.size();
    put16(frame, 0x0800);
    put16(frame, 0);
    put16(frame, identifier);
    put16(frame, sequence);
    frame.insert(frame.end(), data.begin(), data.end());
    const uint16_t sum = checksum(frame.data() + start, frame.size() - start);
    frame[start + 2] = static_cast<uint8_t>(sum >> 8);
    frame[start + 3] = static_cast<uint8_t>(sum);
    return with_fcs(frame);
}

// A frame as it left the board, with what the receiver saw around it
struct SentFrame {
    uint64_t end_ps = 0;
    int preamble = 0;
    bool start_delimiter = false;
    bool error = false;
    Bytes bytes;
};

// PHY side of RGMII. The receive pins change a quarter period after each RXC
// edge, as a PHY with internal delay would drive them, and carry the in-band
// status (link up, 1000 Mb/s, full duplex) between frames. The transmit pins
// are sampled at each TXC edge.
class Phy {
  public:
    // error_at marks the frame byte sent with RX_ER, or -1 for none
    void send(const Bytes &frame_with_fcs, int error_at = -1) {
        queue_.push_back(frame_with_fcs);
        errors_.push_back(error_at);
    }

    bool receive_idle() const { return queue_.empty() && position_ < 0; }

    // Pins for the coming RXC edge, high nibble when rising is false
    void next_half(bool rising, uint8_t &rxd, uint8_t &ctl) {
        if (rising)
            load_byte();
        if (!in_frame_) {
            rxd = 0xd;
            ctl = 0;
            return;
        }
        rxd = rising ? byte_ & 0xf : byte_ >> 4;
        ctl = rising || !byte_error_;
    }

    void transmit_edge(bool rising, uint8_t txd, uint8_t ctl, uint64_t now) {
        if (rising) {
            low_ = txd & 0xf;
            enable_ = ctl & 1;
            return;
        }
        const uint8_t byte = static_cast<uint8_t>(low_ | (txd & 0xf) << 4);
        const bool error = enable_ ^ (ctl & 1);
        if (enable_) {
            if (!in_sent_) {
                in_sent_ = true;
                current_ = SentFrame();
            }
            if (error)
                current_.error = true;
            if (!current_.start_delimiter && current_.bytes.empty()) {
                if (byte == 0x55) {
                    current_.preamble++;
                    return;
                }
                if (byte == 0xd5) {
                    current_.start_delimiter = true;
                    return;
                }
            }
            current_.bytes.push_back(byte);
        } else if (in_sent_) {
            in_sent_ = false;
            current_.end_ps = now;
            sent.push_back(current_);
        }
    }

    std::deque<SentFrame> sent;
    uint64_t frames_sent_to_board = 0;

  private:
    std::deque<Bytes> queue_;
    std::deque<int> errors_;
    Bytes wire_;
    long error_position_ = -1;
    bool byte_error_ = false;
    long position_ = -1;
    int gap_ = 0;
    bool in_frame_ = false;
    uint8_t byte_ = 0;

    uint8_t low_ = 0;
    bool enable_ = false;
    bool in_sent_ = false;
    SentFrame current_;

    // Seven preamble bytes, the start delimiter, the frame and 12 idle bytes
    void load_byte() {
        if (position_ < 0) {
            if (gap_ > 0) {
                gap_--;
                in_frame_ = false;
                return;
            }
            if (queue_.empty()) {
                in_frame_ = false;
                return;
            }
            wire_.assign(7, 0x55);
            wire_.push_back(0xd5);
            wire_.insert(wire_.end(), queue_.front().begin(), queue_.front().end());
            queue_.pop_front();
            error_position_ = errors_.front() < 0 ? -1 : 8 + errors_.front();
            errors_.pop_front();
            position_ = 0;
            frames_sent_to_board++;
        }
        in_frame_ = true;
        byte_error_ = position_ == error_position_;
        byte_ = wire_[static_cast<size_t>(position_)];
        if (++position_ == static_cast<long>(wire_.size())) {
            position_ = -1;
            gap_ = 12;
        }
    }
};

}  // namespace ethernet
