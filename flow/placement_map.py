#!/usr/bin/env python3
"""Draw a per-tile occupancy map from nextpnr's placed-cell SVG."""
import re
import sys
from collections import Counter

# tile pitch of nextpnr-ecp5's SVG, in its own units
PITCH = 50.0
RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" '
                  r'stroke="(#[0-9A-Fa-f]{6})" fill="(#[0-9A-Fa-f]{6})"')


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_map.py placed.svg map.svg")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as f:
        text = f.read()
    header = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if not header:
        sys.exit("no viewBox in %s" % source)
    columns = int(float(header.group(1)) // PITCH) + 1
    rows = int(float(header.group(2)) // PITCH) + 1

    # the first rect is the white background
    cells = Counter()
    for x, y, stroke, fill in RECT.findall(text):
        if fill.lower() == "#ffffff":
            continue
        cells[(int(float(x) // PITCH), int(float(y) // PITCH))] += 1
    if not cells:
        sys.exit("no placed cells in %s" % source)
    fullest = max(cells.values())

    scale = 8
    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">'
           % (columns * scale, rows * scale),
           '<rect width="100%" height="100%" fill="#ffffff"/>']
    for (column, row), count in sorted(cells.items()):
        shade = int(235 - 200 * count / fullest)
        out.append('<rect x="%d" y="%d" width="%d" height="%d" fill="rgb(%d,%d,255)"/>'
                   % (column * scale, row * scale, scale, scale, shade, shade))
    out.append("</svg>")
    with open(target, "w") as f:
        f.write("\n".join(out))
    print("%d tiles with cells, at most %d cells in a tile" % (len(cells), fullest))


if __name__ == "__main__":
    main()
