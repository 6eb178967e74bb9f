#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator lcov file."""
import sys
from collections import defaultdict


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
                line, count = text[3:].split(",")[:2]
                key = int(line)
                lines[source][key] = lines[source].get(key, 0) + int(count)
            elif text == "end_of_record":
                source = None

    files = {name: hits for name, hits in lines.items() if rtl_dir in name or name.startswith(rtl_dir)}
    if not files:
        sys.exit(f"{info}: no line of {rtl_dir} in the coverage data")

    total = hit = 0
    print(f"{'File':32} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for name in sorted(files):
        count = len(files[name])
        covered = sum(1 for value in files[name].values() if value > 0)
        total += count
        hit += covered
        print(f"{name.split('/')[-1]:32} {count:6} {covered:6} {100.0 * covered / count:6.1f}%")
    percent = 100.0 * hit / total
    print(f"{'RTL total':32} {total:6} {hit:6} {percent:6.1f}%")
    if percent < target:
        print(f"FAIL line coverage {percent:.1f}% is below the {target:.0f}% target")
        sys.exit(1)
    print(f"PASS line coverage {percent:.1f}%")


if __name__ == "__main__":
    main()
