#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator lcov file, per file, per unit and in total."""
import sys
from collections import defaultdict

# Files of one unit share a name prefix. The longest matching prefix wins.
UNITS = [
    ("mdt_8b10b_", "lane receiver"),
    ("mdt_chamber_rx", "lane receiver"),
    ("mdt_lane_rx", "lane receiver"),
    ("mdt_matcher", "matcher"),
    ("mdt_engine", "engine"),
    ("mdt_trigger", "trigger"),
    ("mdt_eth", "Ethernet"),
    ("mdt_regs", "registers"),
    ("mdt_sdram", "SDRAM"),
    ("mdt_spy", "spy"),
    ("mdt_flash", "flash"),
    ("mdt_monitor", "monitors"),
    ("mdt_", "top, clocks and resets"),
]

BLOCKS_LISTED = 15


def unit_of(name):
    base = name.split("/")[-1]
    matches = [(len(prefix), unit) for prefix, unit in UNITS if base.startswith(prefix)]
    return max(matches)[1] if matches else "other"


def uncovered_blocks(hits):
    """Runs of uncovered lines, bridging lines that carry no coverage point."""
    blocks = []
    start = last = None
    count = 0
    for line in sorted(hits):
        if hits[line] == 0:
            if start is None:
                start, count = line, 0
            last = line
            count += 1
        elif start is not None:
            blocks.append((count, start, last))
            start = None
    if start is not None:
        blocks.append((count, start, last))
    return blocks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: line_coverage.py LINES.info RTL_DIR TARGET_PERCENT")
    info, rtl_dir, target = sys.argv[1], sys.argv[2].rstrip("/") + "/", float(sys.argv[3])

    # Several points on one line count as one line, hit if any point is hit
    lines = defaultdict(dict)
    source = None
    with open(info) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                source = text[3:]
            elif text.startswith("DA:"):
                if source is None:
                    sys.exit(f"{info}:{number}: DA before SF")
                fields = text[3:].split(",")
                try:
                    key, count = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    sys.exit(f"{info}:{number}: cannot read '{text}'")
                lines[source][key] = lines[source].get(key, 0) + count
            elif text == "end_of_record":
                source = None

    files = {name: hits for name, hits in lines.items() if rtl_dir in name or name.startswith(rtl_dir)}
    if not files:
        sys.exit(f"{info}: no line of {rtl_dir} in the coverage data")

    # Per file
    total = hit = 0
    units = defaultdict(lambda: [0, 0])
    print(f"{'File':32} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for name in sorted(files):
        count = len(files[name])
        covered = sum(1 for value in files[name].values() if value > 0)
        total += count
        hit += covered
        units[unit_of(name)][0] += count
        units[unit_of(name)][1] += covered
        print(f"{name.split('/')[-1]:32} {count:6} {covered:6} {100.0 * covered / count:6.1f}%")
    percent = 100.0 * hit / total
    print(f"{'RTL total':32} {total:6} {hit:6} {percent:6.1f}%")

    # Per unit
    print()
    print(f"{'Unit':32} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for unit in sorted(units, key=lambda name: 100.0 * units[name][1] / units[name][0]):
        count, covered = units[unit]
        print(f"{unit:32} {count:6} {covered:6} {100.0 * covered / count:6.1f}%")

    # Largest uncovered blocks
    blocks = []
    for name, hits in files.items():
        blocks += [(count, name.split("/")[-1], start, last) for count, start, last in uncovered_blocks(hits)]
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))
    print()
    print(f"Largest uncovered blocks (lines with a coverage point)")
    for count, name, start, last in blocks[:BLOCKS_LISTED]:
        print(f"  {count:4}  {name}:{start}-{last}")

    if percent < target:
        print(f"FAIL line coverage {percent:.1f}% is below the {target:.0f}% target")
        sys.exit(1)
    print(f"PASS line coverage {percent:.1f}%")


if __name__ == "__main__":
    main()
