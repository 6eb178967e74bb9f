// Host side of the register protocol, one exchange at a time over the PHY model
#pragma once

#include "rgmii_phy.h"

#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>

namespace ethernet {

constexpr uint64_t BOARD_MAC = 0x02004d445401ull;
constexpr uint32_t BOARD_IP = 0xc0a8010a;
constexpr uint64_t HOST_MAC = 0x020000000010ull;
constexpr uint32_t HOST_IP = 0xc0a80101;
constexpr uint16_t HOST_PORT = 40000;
constexpr uint16_t REGISTER_PORT = 50000;
constexpr uint16_t SPY_PORT = 50001;

enum class Kind { udp, arp, echo, none };

// One frame to the board and what must come back
struct Exchange {
    std::string label;
    Bytes frame;
    Kind reply = Kind::udp;
    uint16_t port = REGISTER_PORT;
    Bytes echo_data;
    uint16_t echo_identifier = 0, echo_sequence = 0;
    int receive_error_at = -1;
    double wait_ps = 300.0e6;
    std::function<void()> before;
    std::function<void(const Bytes &payload)> check;
};

class Client {
  public:
    std::function<void(const std::string &)> miss;
    Phy phy;
    std::deque<Exchange> queue;
    uint64_t board_mac = BOARD_MAC;
    uint32_t board_ip = BOARD_IP;

    // Counts of what was sent, against the Ethernet event counters
    uint64_t good_frames = 0;
    uint64_t bad_frames = 0;
    uint64_t register_requests = 0;
    uint64_t spy_requests = 0;
    uint64_t malformed = 0;
    uint64_t arp_replies = 0;
    uint64_t echo_replies = 0;
    uint64_t replies = 0;

    bool busy() const { return waiting_; }
    bool idle() const { return !waiting_ && queue.empty(); }

    void send(const Exchange &exchange, uint64_t now) {
        current_ = exchange;
        if (current_.before)
            current_.before();
        phy.send(current_.frame, current_.receive_error_at);
        waiting_ = true;
        sent_ps_ = now;
    }

    // Starts the next queued exchange, takes replies and runs out time-outs
    void step(uint64_t now) {
        while (!phy.sent.empty()) {
            const SentFrame frame = phy.sent.front();
            phy.sent.pop_front();
            take(frame);
        }
        if (waiting_ && phy.receive_idle() && now > sent_ps_ + static_cast<uint64_t>(current_.wait_ps)) {
            waiting_ = false;
            if (current_.reply != Kind::none)
                fail("no reply within %.0f us", current_.wait_ps * 1e-6);
        }
        if (!waiting_ && !queue.empty()) {
            const Exchange next = queue.front();
            queue.pop_front();
            send(next, now);
        }
    }

  private:
    Exchange current_;
    bool waiting_ = false;
    uint64_t sent_ps_ = 0;

    void fail(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        char buffer[400];
        va_list args;
        va_start(args, format);
        vsnprintf(buffer, sizeof buffer, format, args);
        va_end(args);
        miss(current_.label + ": " + buffer);
    }

    bool expect(bool good, const char *what, uint32_t seen, uint32_t wanted) {
        if (!good)
            fail("%s 0x%x, expected 0x%x", what, seen, wanted);
        return good;
    }

    bool check_ipv4(const Bytes &frame, uint8_t protocol) {
        if (frame.size() < 34) {
            fail("IPv4 frame of %zu bytes", frame.size());
            return false;
        }
        bool good = expect(get16(frame, 14) == 0x4500, "version, header length and TOS", get16(frame, 14), 0x4500);
        const uint32_t total = get16(frame, 16);
        good &= expect(14 + total <= frame.size(), "IPv4 total length", total, static_cast<uint32_t>(frame.size() - 14));
        good &= expect(get16(frame, 18) == 0, "IPv4 identification", get16(frame, 18), 0);
        good &= expect(get16(frame, 20) == 0x4000, "IPv4 flags and fragment", get16(frame, 20), 0x4000);
        good &= expect(frame[22] == 64, "TTL", frame[22], 64);
        good &= expect(frame[23] == protocol, "IPv4 protocol", frame[23], protocol);
        good &= expect(checksum(frame.data() + 14, 20) == 0, "IPv4 header checksum remainder",
                       checksum(frame.data() + 14, 20), 0);
        good &= expect(get32(frame, 26) == board_ip, "IPv4 source", get32(frame, 26), board_ip);
        good &= expect(get32(frame, 30) == HOST_IP, "IPv4 destination", get32(frame, 30), HOST_IP);
        for (size_t k = 14 + total; k < frame.size(); k++)
            if (frame[k] != 0) {
                fail("padding byte %zu is 0x%02x", k, frame[k]);
                good = false;
                break;
            }
        return good;
    }

    void take(const SentFrame &sent) {
        if (!waiting_ || current_.reply == Kind::none) {
            miss("unexpected frame of " + std::to_string(sent.bytes.size()) + " bytes from the board");
            return;
        }
        waiting_ = false;
        replies++;
        if (sent.preamble != 7 || !sent.start_delimiter || sent.error) {
            fail("preamble of %d bytes, start delimiter %s, transmit error %s", sent.preamble,
                 sent.start_delimiter ? "seen" : "missing", sent.error ? "set" : "clear");
            return;
        }
        if (sent.bytes.size() < 64 || sent.bytes.size() > 1518) {
            fail("frame of %zu bytes with FCS", sent.bytes.size());
            return;
        }
        Bytes frame(sent.bytes.begin(), sent.bytes.end() - 4);
        const uint32_t fcs = crc32(frame.data(), frame.size());
        uint32_t seen_fcs = 0;
        for (int k = 0; k < 4; k++)
            seen_fcs |= static_cast<uint32_t>(sent.bytes[frame.size() + k]) << (8 * k);
        if (!expect(seen_fcs == fcs, "FCS", seen_fcs, fcs))
            return;
        bool good = expect(get_mac(frame, 0) == HOST_MAC, "destination MAC low word",
                           static_cast<uint32_t>(get_mac(frame, 0)), static_cast<uint32_t>(HOST_MAC));
        good &= expect(get_mac(frame, 6) == board_mac, "source MAC low word", static_cast<uint32_t>(get_mac(frame, 6)),
                       static_cast<uint32_t>(board_mac));
        if (!good)
            return;

        if (current_.reply == Kind::arp) {
            static const uint8_t fixed[] = {0x08, 0x06, 0, 1, 0x08, 0, 6, 4, 0, 2};
            for (size_t k = 0; k < sizeof fixed; k++)
                if (!expect(frame[12 + k] == fixed[k], "ARP header byte", frame[12 + k], fixed[k]))
                    return;
            good = expect(get_mac(frame, 22) == board_mac, "ARP sender hardware address low word",
                          static_cast<uint32_t>(get_mac(frame, 22)), static_cast<uint32_t>(board_mac));
            good &= expect(get32(frame, 28) == board_ip, "ARP sender protocol address", get32(frame, 28), board_ip);
            good &= expect(get_mac(frame, 32) == HOST_MAC, "ARP target hardware address low word",
                           static_cast<uint32_t>(get_mac(frame, 32)), static_cast<uint32_t>(HOST_MAC));
            good &= expect(get32(frame, 38) == HOST_IP, "ARP target protocol address", get32(frame, 38), HOST_IP);
            if (good && current_.check)
                current_.check(frame);
            return;
        }

        if (!expect(get16(frame, 12) == 0x0800, "EtherType", get16(frame, 12), 0x0800))
            return;
        if (current_.reply == Kind::echo) {
            if (!check_ipv4(frame, 1))
                return;
            const size_t total = get16(frame, 16);
            const size_t length = total - 20;
            good = expect(length == 8 + current_.echo_data.size(), "ICMP length", static_cast<uint32_t>(length),
                          static_cast<uint32_t>(8 + current_.echo_data.size()));
            if (!good)
                return;
            good &= expect(get16(frame, 34) == 0, "ICMP type and code", get16(frame, 34), 0);
            good &= expect(checksum(frame.data() + 34, length) == 0, "ICMP checksum remainder",
                           checksum(frame.data() + 34, length), 0);
            good &= expect(get16(frame, 38) == current_.echo_identifier, "ICMP identifier", get16(frame, 38),
                           current_.echo_identifier);
            good &= expect(get16(frame, 40) == current_.echo_sequence, "ICMP sequence", get16(frame, 40),
                           current_.echo_sequence);
            for (size_t k = 0; k < current_.echo_data.size(); k++)
                if (!expect(frame[42 + k] == current_.echo_data[k], "ICMP data byte", frame[42 + k],
                            current_.echo_data[k]))
                    return;
            if (good && current_.check)
                current_.check(frame);
            return;
        }

        if (!check_ipv4(frame, 17))
            return;
        const uint32_t udp_length = get16(frame, 38);
        good = expect(udp_length == get16(frame, 16) - 20u, "UDP length", udp_length, get16(frame, 16) - 20u);
        good &= expect(get16(frame, 34) == current_.port, "UDP source port", get16(frame, 34), current_.port);
        good &= expect(get16(frame, 36) == HOST_PORT, "UDP destination port", get16(frame, 36), HOST_PORT);
        good &= expect(get16(frame, 40) == 0, "UDP checksum", get16(frame, 40), 0);
        if (!good || udp_length < 8)
            return;
        const Bytes payload(frame.begin() + 42, frame.begin() + 34 + udp_length);
        if (current_.check)
            current_.check(payload);
    }
};

}  // namespace ethernet
