#!/usr/bin/env python3
"""Chamber receiver case: character streams, 8b/10b codes and the expected words."""
import argparse
import json
import os
import random
import re
import sys

LANES = 8
ORBIT = 3564
UI_PS = 25000.0 / 12
ORBIT_UI = ORBIT * 12
CLK_LANE_PS = 25000.0 / 3
# One full scan of 128 taps at the default dwell, then up to one orbit to the next marker
RETUNE_LIMIT_PS = 70400 * CLK_LANE_PS + ORBIT_UI * UI_PS
START_PS = 100000.0        # first bit of every lane in the testbench, before its skew

# Characters before a drop of the slipping lane that may come out wrong: up to
# two commas at 29 characters each and the receive path
SLIP_CHARACTERS = 80
DEAD_CYCLES = 24576

# Symbols: (kind, value). D data, K control, X invalid code group, R data at
# the wrong running disparity, S lane stuck at zero.
IDLE = ("K", 0xBC)
MARKER = ("K", 0x3C)

# 5b/6b and 3b/4b codes at negative running disparity, abcdei and fghj as
# written in the usual tables (a first on the wire)
CODE6 = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE4_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
CODE4_A7 = "0111"
CODE4_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

# Invalid groups with five ones, so the running disparity stays. Neither 6b
# sub-block (111100, 000011) is a code.
INVALID = ["1111000100", "0000111011"]


def flip(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def ones(bits):
    return bits.count("1")


def encode(byte, is_k, rd):
    """Returns (code as a bit string, a first, running disparity after) for rd 0 (-) or 1 (+)."""
    x, y = byte & 0x1F, byte >> 5
    six = "001111" if is_k and x == 28 else CODE6[x]
    if rd and (ones(six) != 3 or six == "111000"):
        six = flip(six)
    rd6 = rd ^ (ones(six) != 3)
    if is_k:
        four = CODE4_K[y]
    elif y == 7 and ((rd6 == 0 and x in (17, 18, 20)) or (rd6 == 1 and x in (11, 13, 14))):
        four = CODE4_A7
    else:
        four = CODE4_DATA[y]
    if rd6 and (is_k or ones(four) != 2 or four == "1100"):
        four = flip(four)
    code = six + four
    return code, disparity_after(code, rd)


def disparity_after(code, rd):
    count = ones(code)
    return 1 if count > 5 else 0 if count < 5 else rd


def to_int(code):
    """Bit string, a first, to an integer with a in bit 0."""
    return sum(1 << i for i, b in enumerate(code) if b == "1")


def marker_index(orbit):
    """First character boundary at or after bunch 0 of the orbit."""
    return -((-orbit * ORBIT_UI) // 10)


def build_streams(case, statistics=None):
    """Characters per lane on the chamber grid, and the marker indices."""
    rng = random.Random(case["seed"])
    end = marker_index(case["orbits"]) + case["tail_characters"]
    last_marker = case.get("markers_stop_orbit", case["orbits"] + 1)
    markers = {marker_index(k): k for k in range(min(case["orbits"] + 1, last_marker))}
    missing = case.get("missing_marker", {"lane": -1, "orbits": []})
    streams = []
    inside = 0
    for lane in range(LANES):
        symbols = []
        pending = []            # characters of the word being sent
        burst = 0
        for n in range(end):
            if n in markers:
                lost = lane == missing["lane"] and markers[n] in missing["orbits"]
                symbols.append(IDLE if lost else MARKER)
                inside += 0 < len(pending) < 4
                continue
            if not pending:
                if burst > 0:
                    burst -= 1
                    word = rng.getrandbits(32)
                    pending = [("D", (word >> s) & 0xFF) for s in (24, 16, 8, 0)]
                else:
                    symbols.append(IDLE)
                    # after the comma: a burst of up to seven words, often the full seven
                    if rng.random() < case["load"]:
                        burst = 7 if rng.random() < 0.5 else rng.randint(1, 7)
                    continue
            symbols.append(pending.pop(0))
        streams.append(symbols)

    # injected errors replace the character at that index
    for error in case.get("errors", []):
        lane, n, kind = error["lane"], marker_index(error["orbit"]) + error["offset"], error["kind"]
        want_data = kind in ("K28.0", "K27.7", "invalid", "disparity")
        while (streams[lane][n][0] == "D") != want_data or n in markers:
            n += 1
        if kind in ("K28.0", "K28.0 idle"):
            streams[lane][n] = ("K", 0x1C)
        elif kind == "K27.7":
            streams[lane][n] = ("K", 0xFB)
        elif kind == "invalid":
            streams[lane][n] = ("X", 0)
        elif kind == "disparity":
            # D.0.0 has different codes at the two disparities
            streams[lane][n] = ("R", 0x00)
        else:
            raise SystemExit("unknown error kind " + kind)

    stuck_from = None
    if "stuck" in case:
        stuck = case["stuck"]
        stuck_from = marker_index(stuck["orbit"]) + stuck["offset"]
        for n in range(stuck_from, end):
            streams[stuck["lane"]][n] = ("S", 0)

    if statistics is not None:
        statistics["markers inside words"] = inside
        statistics["runs of seven words"] = sum(seven_runs(symbols) for symbols in streams)
    return streams, markers, stuck_from


def seven_runs(symbols):
    runs, data = 0, 0
    for kind, value in symbols:
        if (kind, value) == IDLE:
            runs += data == 28
            data = 0
        elif kind == "D":
            data += 1
    return runs


def reset_ps(case):
    """Start of the lane reset on the testbench timeline, or None."""
    if "reset" not in case:
        return None
    reset = case["reset"]
    return START_PS + (marker_index(reset["orbit"]) + reset["offset"]) * 10 * UI_PS


def lane_timing(case):
    """Skew, drift and the bit where the drift starts, per lane."""
    rng = random.Random(case["seed"] + 1)
    timing = []
    for lane in range(LANES):
        skew = rng.randint(0, case["max_skew_ps"])
        drift = rng.randint(-case["max_drift_ps"], case["max_drift_ps"])
        timing.append([skew, drift, 0])
    slip = case.get("slip")
    if slip:
        timing[slip["lane"]][1:] = [slip["drift_ps"], 10 * marker_index(slip["from_orbit"])]
    return timing


def bit_time_ps(timing, lane, bit, length):
    """Start of a bit on the testbench timeline, as the testbench computes it."""
    skew, drift, drift_from = timing[lane]
    share = max(0, bit - drift_from) / (10.0 * length - drift_from)
    return START_PS + skew + bit * UI_PS + drift * share


def encode_streams(streams):
    """Codes per lane, as integers with bit 0 first on the wire, S as 0x400."""
    lanes = []
    for lane, symbols in enumerate(streams):
        rd = 0
        codes = []
        for kind, value in symbols:
            if kind == "S":
                codes.append(0x400)
                continue
            if kind == "X":
                code = INVALID[0]
            elif kind == "R":
                code, _ = encode(value, False, rd ^ 1)
                if code == encode(value, False, rd)[0]:
                    raise SystemExit("lane %d: byte 0x%02x has one code for both disparities" % (lane, value))
            else:
                code, _ = encode(value, kind == "K", rd)
            rd = disparity_after(code, rd)
            codes.append(to_int(code))

        # the second invalid group where the first makes a comma with its neighbours
        for n, (kind, _) in enumerate(symbols):
            if kind == "X" and comma_off_boundary(codes[n - 1:n + 2]):
                codes[n] = to_int(INVALID[1])
        check_commas(lane, codes)
        lanes.append(codes)
    return lanes


def comma_off_boundary(codes):
    """Bit of the first comma pattern that does not start a code group, or None."""
    bits = "".join(format(code, "010b")[::-1] for code in codes if code < 0x400)
    for pattern in ("0011111", "1100000"):
        start = bits.find(pattern)
        while start >= 0:
            if start % 10 != 0:
                return start
            start = bits.find(pattern, start + 1)
    return None


def check_commas(lane, codes):
    """A comma pattern off the character boundary would move the receiver, so none may exist."""
    start = comma_off_boundary(codes)
    if start is not None:
        raise SystemExit("lane %d: comma pattern at bit %d, off the boundary" % (lane, start))


def expected_words(streams, dead, stuck):
    """Words as {(lane, index of last character): word}, by the assembly rules of the receiver.

    dead maps a lane to index ranges [low, high] in which it is out of the live
    set or may deliver anything. stuck is (lane, first stuck index) or None.
    """
    words = {}
    for lane, symbols in enumerate(streams):
        hunting = True
        partial = []
        for n, (kind, value) in enumerate(symbols):
            if stuck and lane == stuck[0] and n >= stuck[1]:
                break
            if any(low <= n <= high for low, high in dead.get(lane, [])):
                hunting, partial = True, []
                continue
            if kind in ("X", "R") or (kind == "K" and value not in (0xBC, 0x3C)):
                hunting, partial = True, []
            elif (kind, value) == IDLE:
                hunting, partial = False, []
            elif kind == "K" or hunting:
                pass
            else:
                partial.append(value)
                if len(partial) == 4:
                    words[(lane, n)] = (partial[0] << 24) | (partial[1] << 16) | (partial[2] << 8) | partial[3]
                    partial = []
    return words


def stamp_of(n, markers):
    last = max(m for m in markers if m <= n)
    return (5 * (n - last) // 6) % ORBIT


def generate(case, out):
    streams, _, _ = build_streams(case)
    lanes = encode_streams(streams)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "timing.txt"), "w") as file:
        for skew, drift, drift_from in lane_timing(case):
            file.write("%d %d %d\n" % (skew, drift, drift_from))
    for lane, codes in enumerate(lanes):
        with open(os.path.join(out, "lane%d.hex" % lane), "w") as file:
            file.write("\n".join("%03x" % code for code in codes))
            file.write("\n")
    with open(os.path.join(out, "length.txt"), "w") as file:
        file.write("%d\n" % len(lanes[0]))
    with open(os.path.join(out, "reset.txt"), "w") as file:
        if "reset" in case:
            file.write("%d %d\n" % (round(reset_ps(case) - START_PS), case["reset"]["cycles"]))
        else:
            file.write("-1 0\n")


class Score:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL " + text)
        return ok


def read_log(path):
    log = {"T": [], "W": [], "C": [], "P": [], "R": [], "D": [], "V": []}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "T":
                    log["T"].append((int(fields[1]), int(fields[2], 16), int(fields[3])))
                elif kind == "W":
                    # tick number, lane, word, stamp
                    log["W"].append((len(log["T"]) - 1, int(fields[1]), int(fields[2], 16), int(fields[3])))
                elif kind in ("C", "P", "R"):
                    log[kind].append((int(fields[1]), int(fields[2], 16)))
                elif kind == "D":
                    log["D"].append((int(fields[1]), int(fields[2], 16), int(fields[3])))
                elif kind == "V":
                    log["V"].append(line.strip())
                elif kind == "END":
                    log["END"] = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                return None, "unparsed log line: %s" % line.strip()
    if "END" not in log:
        return None, "log ends before the end of the simulation"
    return log, None


def first_live(ticks, begin, end):
    """Second of two marker ticks in a row with every lane live, between ticks begin and end.

    The dead mask is logged two cycles after its tick, so it already shows the
    lanes that joined at that tick, and those still wait for a comma.
    """
    marker_ticks = [i for i in range(begin, end + 1) if ticks[i][2]]
    for previous, i in zip(marker_ticks, marker_ticks[1:]):
        if ticks[previous][1] == 0 and ticks[i][1] == 0:
            return i
    return None


def tick_indices(name, score, ticks, first, last):
    """Character index of every tick from first to last, from the marker ticks."""
    orbit = int(round((ticks[first][0] - 2e6) / (ORBIT_UI * UI_PS)))
    index = {}
    n = marker_index(orbit)
    errors = 0
    for i in range(first, last + 1):
        if ticks[i][2] and i != first:
            orbit += 1
            if n != marker_index(orbit):
                errors += 1
                if errors < 5:
                    print("%s: marker tick at character %d, expected %d" % (name, n, marker_index(orbit)))
                n = marker_index(orbit)
        index[i] = n
        n += 1
    score.check(errors == 0, "%s: one tick per character between marker ticks (%d wrong)" % (name, errors))
    return index


def check_words(name, score, log, first, last, index, markers, words, loose):
    """Every word delivered from tick first to last, and every one expected there.

    loose holds (lane, low, high): words of that lane ending in low to high
    are neither required nor checked.
    """
    def is_loose(lane, n):
        return any(lane == l and low <= n <= high for l, low, high in loose)

    seen = set()
    word_errors = stamp_errors = 0
    for tick, lane, word, stamp in log["W"]:
        if tick < first or tick > last:
            continue
        n = index[tick]
        if stamp != stamp_of(n, markers):
            stamp_errors += 1
            if stamp_errors < 5:
                print("%s: stamp %d at character %d, expected %d" % (name, stamp, n, stamp_of(n, markers)))
        want = words.get((lane, n))
        if want != word and not is_loose(lane, n):
            word_errors += 1
            if word_errors < 5:
                print("%s: lane %d character %d: word %08x, expected %s" %
                      (name, lane, n, word, "none" if want is None else "%08x" % want))
        seen.add((lane, n))
    missed = sorted(key for key in words if index[first] < key[1] <= index[last] - 2
                    and key not in seen and not is_loose(*key))
    for lane, n in missed[:4]:
        print("%s: lane %d character %d: word %08x not delivered" % (name, lane, n, words[(lane, n)]))
    print("%s: %d characters, %d words compared, %d wrong, %d missed, %d stamps wrong" %
          (name, index[last] - index[first] + 1, len(seen), word_errors, len(missed), stamp_errors))
    score.check(word_errors == 0, "%s: every delivered word expected" % name)
    score.check(not missed, "%s: every expected word delivered" % name)
    score.check(stamp_errors == 0, "%s: every stamp right" % name)
    for lane in range(LANES):
        count = sum(1 for key in seen if key[0] == lane)
        score.check(count > 100, "%s: lane %d delivered %d words" % (name, lane, count))


def check(case, out):
    statistics = {}
    streams, markers, stuck_from = build_streams(case, statistics)
    timing = lane_timing(case)
    length = len(streams[0])
    for key, value in statistics.items():
        print("stream: %d %s" % (value, key))
    score = Score()

    def finish():
        print("%d passed, %d failed" % (score.passed, score.failed))
        return 1 if score.failed else 0

    log_path = os.path.join(out, "rx.log")
    if not os.path.exists(log_path):
        print("no receiver log %s" % log_path)
        score.check(False, "receiver log present")
        return finish()
    log, error = read_log(log_path)
    if not score.check(log is not None, error or "log read"):
        return finish()
    ticks = log["T"]
    score.check(not log["V"], "ev_word equal to word_valid (%d differences)" % len(log["V"]))

    # Stretches to check: from power-up to the reset, and from the reset on
    reset_at = reset_ps(case)
    bounds = []
    if reset_at is not None:
        # rst_lane rises at the first clock edge after reset_at, and ticks already
        # in the output registers still leave in the next cycle
        before = max(i for i in range(len(ticks)) if ticks[i][0] < reset_at + 3 * CLK_LANE_PS)
        bounds = [("before reset", 0, before), ("after reset", before + 1, len(ticks) - 1)]
        score.check(before + 1 < len(ticks) and ticks[before + 1][2] == 1,
                    "first tick after the reset is a marker tick")
    else:
        bounds = [("run", 0, len(ticks) - 1)]

    stuck = case.get("stuck")
    stuck_ps = None
    if stuck:
        stuck_ps = bit_time_ps(timing, stuck["lane"], 10 * stuck_from, length)
    slip = case.get("slip")
    missing = case.get("missing_marker")
    windows = []

    for name, begin, end in bounds:
        first = first_live(ticks, begin, end)
        limit = stuck_ps - 1e6 if stuck_ps else ticks[end][0]
        if not score.check(first is not None and ticks[first][0] < limit, "%s: every lane live" % name):
            return finish()
        index = tick_indices(name, score, ticks, first, end)
        orbit = int(round((ticks[first][0] - 2e6) / (ORBIT_UI * UI_PS)))
        print("%s: every lane live from orbit %d (%.1f us)" % (name, orbit, ticks[first][0] / 1e6))
        windows.append((ticks[first][0], ticks[end][0]))

        # Dead lanes the case plans, and the drops of the slipping lane from the log
        dead, loose = {}, []
        if missing:
            dead[missing["lane"]] = [(marker_index(missing["orbits"][1]), marker_index(missing["orbits"][1] + 1))]
        slip_drops = []
        if slip:
            lane = slip["lane"]
            i = first
            while i <= end:
                if ticks[i][1] >> lane & 1:
                    j = i
                    while j <= end and ticks[j][1] >> lane & 1:
                        j += 1
                    low = index[i] - SLIP_CHARACTERS
                    high = index[j] if j <= end else index[end]
                    slip_drops.append((ticks[i][0], j <= end))
                    dead.setdefault(lane, []).append((low, high))
                    loose.append((lane, low, high))
                    i = j
                i += 1
        words = expected_words(streams, dead, (stuck["lane"], stuck_from) if stuck else None)

        dead_from = None
        if stuck:
            dead_from = next((ticks[i][0] for i in range(first, end + 1)
                              if ticks[i][1] >> stuck["lane"] & 1), None)
        check_words(name, score, log, first, end, index, markers, words, loose)

        live_errors = 0
        for i in range(first, end + 1):
            want = 0
            for lane, ranges in dead.items():
                if any(low <= index[i] < high for low, high in ranges) and not (slip and lane == slip["lane"]):
                    want |= 1 << lane
            if dead_from is not None and ticks[i][0] >= dead_from:
                want |= 1 << stuck["lane"]
            mask = ticks[i][1]
            if slip:
                mask &= ~(1 << slip["lane"])
            if mask != want:
                live_errors += 1
                if live_errors < 5:
                    print("%s: tick at %.3f us: dead lanes %02x, expected %02x" %
                          (name, ticks[i][0] / 1e6, ticks[i][1], want))
        score.check(live_errors == 0, "%s: dead lanes as expected at every tick" % name)

        if slip:
            check_slips(name, score, log, slip, slip_drops, windows[-1])

        if name == "after reset":
            joined = next(i for i in range(begin, end + 1) if ticks[i][2] and ticks[i][1] == 0)
            join_ps = ticks[joined][0] - reset_at
            print("every lane joined %.1f us after the reset (limit %.1f us)" % (join_ps / 1e6, RETUNE_LIMIT_PS / 1e6))
            score.check(join_ps <= RETUNE_LIMIT_PS, "every lane joined within one scan and one orbit of the reset")

        if stuck and ticks[first][0] < stuck_ps < ticks[end][0]:
            timeout_ps = case["dead_timeout_cycles"] * CLK_LANE_PS
            if score.check(dead_from is not None, "stuck lane %d declared dead" % stuck["lane"]):
                delay = dead_from - stuck_ps
                print("stuck lane dead %.0f ns after it stopped (limit %.0f ns)" % (delay / 1e3, timeout_ps / 1e3))
                score.check(0 < delay <= timeout_ps, "stuck lane dead within %d cycles" % case["dead_timeout_cycles"])
            windows[-1] = (windows[-1][0], stuck_ps)

    if "markers_stop_orbit" in case:
        check_chamber_timeout(case, score, log)

    # Error and realignment events inside the checked stretches
    def count(kind, lane):
        return sum(1 for time, mask in log[kind]
                   if mask >> lane & 1 and any(low < time < high for low, high in windows))
    for lane in range(LANES):
        if slip and lane == slip["lane"]:
            continue
        errors = case.get("errors", [])
        want_code = sum(1 for e in errors if e["lane"] == lane and e["kind"] != "disparity")
        want_disp = sum(1 for e in errors if e["lane"] == lane and e["kind"] == "disparity")
        got_code, got_disp, got_realign = count("C", lane), count("P", lane), count("R", lane)
        score.check(got_code == want_code, "lane %d code errors %d, expected %d" % (lane, got_code, want_code))
        score.check(got_disp == want_disp, "lane %d disparity errors %d, expected %d" % (lane, got_disp, want_disp))
        score.check(got_realign == 0, "lane %d realignments %d, expected 0" % (lane, got_realign))
    return finish()


def check_slips(name, score, log, slip, drops, window):
    """Every drop of the slipping lane follows one of its realignments."""
    lane = slip["lane"]
    realigns = [time for time, mask in log["R"] if mask >> lane & 1 and window[0] < time < window[1]]
    print("%s: lane %d realigned %d times and left the live set %d times" % (name, lane, len(realigns), len(drops)))
    score.check(len(realigns) >= slip["min_realigns"],
                "%s: lane %d realigned %d times, at least %d expected" % (name, lane, len(realigns), slip["min_realigns"]))
    unexplained = [time for time, _ in drops if not any(0 <= time - r <= 1e6 for r in realigns)]
    score.check(not unexplained, "%s: every drop of lane %d within 1 us of a realignment" % (name, lane))


def check_chamber_timeout(case, score, log):
    """With no marker at all, every lane leaves DEAD_CYCLES after the last marker tick."""
    ticks = log["T"]
    last_marker = max(i for i in range(len(ticks)) if ticks[i][2])
    gone = next(((time, mask, synced) for time, mask, synced in log["D"]
                 if time > ticks[last_marker][0] and synced == 0), None)
    if not score.check(gone is not None and gone[1] == 0xFF, "every lane dead and synced low without markers"):
        return
    # the tick is logged two cycles after the decision that restarts the timer
    cycles = (gone[0] - ticks[last_marker][0]) / CLK_LANE_PS + 2
    print("chamber dropped %.0f cycles after the last marker tick (DEAD_CYCLES %d)" % (cycles, DEAD_CYCLES))
    score.check(abs(cycles - DEAD_CYCLES) <= 4, "chamber timeout within 4 cycles of DEAD_CYCLES")
    late = [t for t in ticks if t[0] > gone[0]]
    score.check(not late, "no tick after the chamber timeout (%d)" % len(late))


def self_test():
    """Known code groups from the 8b/10b tables."""
    known = [
        (0xBC, True, 0, "0011111010"), (0xBC, True, 1, "1100000101"),
        (0x3C, True, 0, "0011111001"), (0xFB, True, 0, "1101101000"),
        (0x00, False, 0, "1001110100"), (0x00, False, 1, "0110001011"),
        (0xF1, False, 0, "1000110111"), (0xEB, False, 1, "1101001000"),
    ]
    bad = [k for k in known if encode(k[0], k[1], k[2])[0] != k[3]]
    for byte, is_k, rd, code in bad:
        print("FAIL encoder: %s%02x at rd %d gives %s, expected %s" %
              ("K" if is_k else "D", byte, rd, encode(byte, is_k, rd)[0], code))
    return not bad


def total(path, cases):
    """One closing line over the cases' closing lines. A case without one counts as failed."""
    passed = failed = 0
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    for line in lines:
        match = re.match(r"^(\d+) passed, (\d+) failed$", line.strip())
        if match:
            passed += int(match.group(1))
            failed += int(match.group(2))
        else:
            print("no closing line: %s" % line)
            failed += 1
    if len(lines) != cases:
        print("%d closing lines for %d cases" % (len(lines), cases))
        failed += abs(cases - len(lines))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["generate", "check", "total"])
    parser.add_argument("case", help="case file, or for total the file of closing lines")
    parser.add_argument("out", help="case folder, or for total the number of cases")
    args = parser.parse_args()
    if args.command == "total":
        return total(args.case, int(args.out))
    with open(args.case) as file:
        case = json.load(file)
    if not self_test():
        print("0 passed, 1 failed")
        return 1
    if args.command == "generate":
        generate(case, args.out)
        return 0
    return check(case, args.out)


if __name__ == "__main__":
    sys.exit(main())
