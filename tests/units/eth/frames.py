#!/usr/bin/env python3
"""Stimulus frames for the Ethernet testbench and the checks of its replies."""
import struct, sys, zlib

BOARD_MAC = bytes.fromhex("02004D445401")
BOARD_IP = bytes([192, 168, 1, 10])
HOST_MAC = bytes.fromhex("0200000000AA")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 40000
REG_PORT, SPY_PORT = 50000, 50001


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet(dst, src, ethertype, payload):
    frame = dst + src + struct.pack("!H", ethertype) + payload
    frame += b"\0" * max(0, 60 - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame))


def ipv4(proto, payload, src=HOST_IP, dst=BOARD_IP):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), 7, 0, 64, proto, 0, src, dst)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def udp_frame(port, payload, dst_mac=BOARD_MAC):
    datagram = struct.pack("!HHHH", HOST_PORT, port, 8 + len(payload), 0) + payload
    return ethernet(dst_mac, HOST_MAC, 0x0800, ipv4(17, datagram))


def reg_request(seq, ops):
    body = struct.pack("!I", seq)
    for op in ops:
        if op[0] == "r":
            body += struct.pack("!BBHI", 1, 0, 1, op[1])
        elif op[0] == "w":
            body += struct.pack("!BBHII", 2, 0, 1, op[1], op[2])
        elif op[0] == "b":
            body += struct.pack("!BBHI", 3, 0, op[2], op[1])
        else:
            body += struct.pack("!BBHI", op[1], 0, 1, op[2])
    return body


def arp_request(target_ip):
    body = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, b"\0" * 6, target_ip)
    return ethernet(b"\xff" * 6, HOST_MAC, 0x0806, body)


def ping(ident, payload):
    message = struct.pack("!BBHHH", 8, 0, 0, ident, 1) + payload
    message = message[:2] + struct.pack("!H", checksum(message)) + message[4:]
    return ethernet(BOARD_MAC, HOST_MAC, 0x0800, ipv4(1, message)), message


# Expected outcome checkers, one per stimulus frame that expects a reply
def parse_frame(raw):
    assert raw[:8] == b"\x55" * 7 + b"\xd5", "preamble"
    frame = raw[8:]
    assert len(frame) >= 64, "short frame %d" % len(frame)
    assert struct.pack("<I", zlib.crc32(frame[:-4])) == frame[-4:], "FCS"
    return frame[:-4]


def udp_payload(frame, port):
    assert frame[0:6] == HOST_MAC and frame[6:12] == BOARD_MAC, "MAC addresses"
    assert frame[12:14] == b"\x08\x00"
    ip = frame[14:]
    total = struct.unpack("!H", ip[2:4])[0]
    assert checksum(ip[:20]) == 0, "IP header checksum"
    assert ip[9] == 17 and ip[12:16] == BOARD_IP and ip[16:20] == HOST_IP
    sport, dport, length = struct.unpack("!HHH", ip[20:26])
    assert sport == port and dport == HOST_PORT, "ports"
    assert length == total - 20
    return ip[28:28 + length - 8]


def reg_reply(frame, ops):
    bursts = [op[2] for op in ops if op[0] == "b"]
    payload = udp_payload(frame, REG_PORT)
    seq, head = struct.unpack("!II", payload[:8])
    records, pos = [], 8
    while pos < len(payload):
        word = struct.unpack("!I", payload[pos:pos + 4])[0]
        opcode, status, done = word >> 24, (word >> 16) & 3, word & 0xFFFF
        pos += 4
        count = 1 if opcode == 1 else 0
        if opcode == 3:
            count = bursts.pop(0)
        data = list(struct.unpack("!%dI" % count, payload[pos:pos + 4 * count]))
        pos += 4 * count
        records.append((opcode, status, done, data))
    return seq, head, records


expected_counts = []
tests = []
actions = {}
flood_messages = {}


def expect(frame, check):
    tests.append((frame, check))


def expect_none(frame, what):
    tests.append((frame, what))


def reg_test(seq, ops, want_head, want_records, dst_mac=BOARD_MAC, port=REG_PORT):
    def check(frame):
        got_seq, head, records = reg_reply(frame, ops)
        assert got_seq == seq, "seq %x" % got_seq
        assert head == want_head, "head %08x want %08x" % (head, want_head)
        for index, (got, want) in enumerate(zip(records, want_records)):
            opcode, status, done, data = got
            assert (opcode, status) == want[:2], "op %d: %s want %s" % (index, got[:3], want[:2])
            if want[2] is not None:
                assert data == want[2], "op %d data %s want %s" % (index, [hex(x) for x in data], [hex(x) for x in want[2]])
        assert len(records) == len(want_records)
    expect(udp_frame(port, reg_request(seq, ops), dst_mac), check)


def build():
    # ARP
    def arp_check(frame):
        assert frame[0:6] == HOST_MAC and frame[6:12] == BOARD_MAC and frame[12:14] == b"\x08\x06"
        body = frame[14:42]
        assert body == struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP)
    expect(arp_request(BOARD_IP), arp_check)
    expect_none(arp_request(bytes([192, 168, 1, 11])), "ARP for another address")

    # ICMP echo
    for size in (56, 37, 1472):
        payload = bytes((i * 7 + size) & 0xFF for i in range(size))
        frame, message = ping(0x1234 + size, payload)

        def ping_check(reply, message=message):
            ip = reply[14:]
            total = struct.unpack("!H", ip[2:4])[0]
            assert checksum(ip[:20]) == 0 and ip[9] == 1 and ip[16:20] == HOST_IP
            echo = ip[20:total]
            assert checksum(echo) == 0, "ICMP checksum"
            assert echo[0] == 0 and echo[4:] == message[4:], "echo body"
        expect(frame, ping_check)

    # Example of the protocol document, byte for byte
    example = bytes.fromhex("00000007" "02000001" "00000002" "12345678" "03000006" "00000100")
    example_reply = bytes.fromhex("00000007" "00000002" "02000001" "03000006" "0000003C" "0000001A"
                                  "00000018" "00000440" "00000000" "00000000")

    def example_check(frame):
        assert udp_payload(frame, REG_PORT) == example_reply, "example reply"
    expect(udp_frame(REG_PORT, example), example_check)

    # Identification and scratch
    reg_test(1, [("r", 0), ("r", 1), ("w", 2, 0x12345678), ("r", 2), ("r", 3), ("r", 4)], 6,
             [(1, 0, [0x4D445442]), (1, 0, [0x00010000]), (2, 0, []), (1, 0, [0x12345678]),
              (1, 0, [0x35F]), (1, 0, [0x000100])])
    # Clamping and a burst
    reg_test(2, [("w", 0x101, 40), ("r", 0x101), ("w", 0x102, 100), ("w", 0x100, 5000), ("b", 0x100, 6)], 5,
             [(2, 0, []), (1, 0, [30]), (2, 0, []), (2, 0, []), (3, 0, [3563, 30, 63, 1088, 0, 0])])
    # Table windows
    reg_test(3, [("w", 0x0880B, 0xCAFE0001), ("r", 0x0880B), ("w", 0x10807, 0x3FF), ("r", 0x10807),
                 ("w", 0x04006, 0x01200010), ("r", 0x04006), ("r", 0x09800), ("r", 0x10C00), ("r", 0x04600),
                 ("r", 0x08400)], 10,
             [(2, 0, []), (1, 0, [0xCAFE0001]), (2, 0, []), (1, 0, [0x3FF]), (2, 0, []), (1, 0, [0x01200010]),
              (1, 1, [0]), (1, 1, [0]), (1, 1, [0]), (1, 1, [0])])
    # Bad addresses, bridge, monitor and spy slaves
    reg_test(4, [("r", 0x50), ("b", 6, 4), ("w", 0x1000, 1), ("r", 0x1005), ("r", 0x1FFF), ("r", 0x1001),
                 ("w", 0x2003, 0x77), ("r", 0x2003), ("w", 0, 5)], 9,
             [(1, 1, [0]), (3, 1, [0x4D445401, 0xC0A8010A, 0x100, 0]), (2, 1, []), (1, 0, [0xA0000005]),
              (1, 3, [0]), (1, 3, [0]), (2, 0, []), (1, 0, [0x77]), (2, 1, [])])
    # Swap of chamber 0, then the monitor slave answers again
    reg_test(5, [("r", 0x1002), ("w", 0x104, 1)], 2, [(1, 0, [0xA0000002]), (2, 0, [])])
    # Malformed: unknown opcode, no operation executed
    reg_test(6, [("w", 2, 0x55), ("x", 9, 0)], 0x02000000, [])
    # Duplicate sequence number returns the cached reply
    reg_test(17, [("w", 2, 0xAAAA0001), ("r", 2)], 2, [(2, 0, []), (1, 0, [0xAAAA0001])])
    reg_test(17, [("w", 2, 0xBBBB0002), ("r", 2)], 2, [(2, 0, []), (1, 0, [0xAAAA0001])])
    reg_test(8, [("r", 2), ("r", 0x105), ("r", 0x104), ("r", 0x8)], 4,
             [(1, 0, [0xAAAA0001]), (1, 0, [1]), (1, 0, [0]), (1, 0, [0x101])])

    # Frames that must be dropped
    bad = bytearray(udp_frame(REG_PORT, reg_request(20, [("w", 2, 0xBAD)])))
    bad[-1] ^= 0x01
    expect_none(bytes(bad), "bad FCS")
    tests.append((udp_frame(REG_PORT, reg_request(21, [("w", 2, 0xBAD)])), "receive error"))
    expect_none(udp_frame(REG_PORT, reg_request(22, [("w", 2, 0xBAD)]), dst_mac=bytes.fromhex("020000000001")), "other MAC")
    expect_none(udp_frame(4000, reg_request(23, [("w", 2, 0xBAD)])), "other port")
    reg_test(24, [("r", 2)], 1, [(1, 0, [0xAAAA0001])])

    # Spy readout
    def spy_test(seq, address, count, want_status, want_got, want_data, raw=None):
        def check(frame):
            payload = udp_payload(frame, SPY_PORT)
            got_seq, head, got_address = struct.unpack("!III", payload[:12])
            data = list(struct.unpack("!%dI" % ((len(payload) - 12) // 4), payload[12:]))
            assert got_seq == seq and got_address == address, "spy header"
            assert head == (want_status << 16) | want_got, "spy head %08x" % head
            assert data == want_data, "spy data"
        body = raw if raw is not None else struct.pack("!III", seq, address, count)
        expect(udp_frame(SPY_PORT, body), check)
    spy_test(9, 0x100, 10, 0, 10, [0x5A000100 + i for i in range(10)])
    spy_test(10, 0xFFFFF0, 4, 3, 0, [0, 0, 0, 0])

    # Malformed length and oversized reply
    reg_test(11, [], 0x01000000, [])
    tests[-1] = (udp_frame(REG_PORT, struct.pack("!IH", 11, 0)), tests[-1][1])
    reg_test(12, [("b", 0x100, 256), ("b", 0x100, 256)], 0x05000000, [])
    reg_test(14, [], 0x01000000, [])
    tests[-1] = (udp_frame(REG_PORT, reg_request(14, [("r", 2)])[:8]), tests[-1][1])
    reg_test(15, [], 0x01000000, [])
    tests[-1] = (udp_frame(REG_PORT, reg_request(15, [("r", 2), ("w", 2, 5)])[:-4]), tests[-1][1])
    reg_test(16, [("b", 0x3FFFE, 3)], 0x04000000, [])

    # Largest burst reply, tube table of chamber 0, shadow bank 0 after the swap
    reg_test(13, [("b", 0x08000, 256), ("r", 0x0880B)], 2,
             [(3, 0, [0xDEAD0000 + (((i & 1) << 10) | (i >> 1)) for i in range(256)]), (1, 0, [0xCAFE0001])])

    # Receive reset in the middle of a frame, then a request right after
    actions[len(tests)] = 1
    expect_none(udp_frame(REG_PORT, reg_request(30, [("w", 2, 0xBAD)])), "cut by the receive reset")
    reg_test(31, [("r", 2)], 1, [(1, 0, [0xAAAA0001])])
    # Transmit reset while the reply is on the wire
    actions[len(tests)] = 2
    tests.append((udp_frame(REG_PORT, reg_request(32, [("b", 0x100, 200)])), broken))
    reg_test(33, [("r", 2)], 1, [(1, 0, [0xAAAA0001])])
    # System reset while a long burst executes: no reply, registers and cache cleared
    actions[len(tests)] = 3
    expect_none(udp_frame(REG_PORT, reg_request(34, [("b", 0x08000, 256)])), "cut by the system reset")
    reg_test(17, [("r", 2), ("r", 0x105)], 2, [(1, 0, [0]), (1, 0, [0])])

    # Transmit reset while a long burst executes: the request is started again and answered
    actions[len(tests)] = 6
    reg_test(35, [("b", 0x08000, 256)], 1,
             [(3, 0, [0xDEAD0000 + (((i & 1) << 10) | (i >> 1)) for i in range(256)])])
    # Receive reset while a long burst executes: no reply, the next request is answered
    actions[len(tests)] = 7
    expect_none(udp_frame(REG_PORT, reg_request(36, [("b", 0x08000, 256)])), "cut by the receive reset")
    reg_test(37, [("r", 0)], 1, [(1, 0, [0x4D445442])])

    # Four 1472-byte echo requests back to back: the receive buffer holds about one,
    # so some are dropped as overflow, and the board answers the next request normally
    for index in range(4):
        payload = bytes((i + index) & 0xFF for i in range(1472))
        frame, message = ping(0x7700 + index, payload)
        flood_messages[0x7700 + index] = message
        actions[len(tests)] = 4
        tests.append((frame, "flood"))
    actions[len(tests)] = 5
    reg_test(40, [("r", 0)], 1, [(1, 0, [0x4D445442])])


def broken(frame):
    raise AssertionError("reply expected to be cut")


def write_stimulus(path):
    with open(path, "w") as out:
        for index, (frame, check) in enumerate(tests):
            if index in actions:
                out.write("%04x\n" % (0x0600 | actions[index]))
            error = check == "receive error"
            for index, byte in enumerate(frame):
                flag = 0x04 if error and index == 30 else 0x01
                out.write("%04x\n" % ((flag << 8) | byte))
            out.write("%04x\n" % (0x0300 if isinstance(check, str) else 0x0200))
        out.write("ffff\n")


def flood_reply(raw):
    try:
        frame = parse_frame(raw)
    except AssertionError:
        return None
    ip = frame[14:]
    if frame[12:14] != b"\x08\x00" or ip[9] != 1:
        return None
    ident = struct.unpack("!H", ip[24:26])[0]
    if ident not in flood_messages:
        return None
    return ident, ip[20:] == b"\x00\x00" + ip[22:24] + flood_messages[ident][4:] and checksum(ip[20:]) == 0


def check_replies(path):
    lines = [line.split()[1:] for line in open(path) if line.startswith("F")]
    replies = [bytes(int(x, 16) for x in line) for line in lines]
    wanted = [check for _, check in tests if not isinstance(check, str)]
    failures = 0
    flood = [flood_reply(raw) for raw in replies]
    answered = [f for f in flood if f is not None]
    replies = [raw for raw, f in zip(replies, flood) if f is None]
    print("flood: %d of %d echo requests answered" % (len(answered), len(flood_messages)))
    if not answered or not all(good for _, good in answered):
        print("FAIL flood replies")
        failures += 1
    for index, (raw, check) in enumerate(zip(replies, wanted)):
        if check is broken:
            try:
                parse_frame(raw)
                print("FAIL reply %d was not cut by the transmit reset" % index)
                failures += 1
            except AssertionError:
                print("ok   reply %d cut by the transmit reset" % index)
    replies = [r for r, c in zip(replies, wanted) if c is not broken] + replies[len(wanted):]
    wanted = [c for c in wanted if c is not broken]
    if len(replies) != len(wanted):
        print("FAIL %d replies for %d requests" % (len(replies), len(wanted)))
        failures += 1
    for index, (raw, check) in enumerate(zip(replies, wanted)):
        try:
            check(parse_frame(raw))
            print("ok   reply %d" % index)
        except (AssertionError, struct.error, IndexError) as error:
            print("FAIL reply %d: %s" % (index, error))
            failures += 1
    print("%d replies checked, %d failures" % (len(replies), failures))
    print("PASS" if failures == 0 else "FAILED %d" % failures)
    return failures


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("gen", "check"):
        sys.exit("usage: frames.py gen STIMULUS.hex | check REPLIES.txt")
    build()
    if sys.argv[1] == "gen":
        write_stimulus(sys.argv[2])
    else:
        sys.exit(1 if check_replies(sys.argv[2]) else 0)
