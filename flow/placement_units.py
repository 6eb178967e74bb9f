#!/usr/bin/env python3
"""Draw the placed logic of each unit in its own colour, from nextpnr's written JSON."""
import json
import re
import sys
from collections import Counter, defaultdict

# unit of a cell, from the first part of its flattened name
UNITS = [
    (re.compile(r"^chamber\[(\d)\]\.rx\."), "lanes {0}"),
    (re.compile(r"^chamber\[(\d)\]\.matcher\."), "matcher {0}"),
    (re.compile(r"^engine\[(\d+)\]\."), "engine"),
    (re.compile(r"^trigger\."), "trigger"),
    (re.compile(r"^(eth|regs|sdram|flash)\."), "ethernet, registers, SDRAM"),
    (re.compile(r"^spy\."), "spy"),
    (re.compile(r"^monitor\."), "monitors"),
]

COLOURS = {
    "lanes": "#1f77b4",
    "matcher": "#2ca02c",
    "engine": "#d62728",
    "trigger": "#9467bd",
    "ethernet, registers, SDRAM": "#8c564b",
    "spy": "#e377c2",
    "monitors": "#bcbd22",
    "other": "#7f7f7f",
}

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.split(" ")[0] if label.startswith(("lanes", "matcher")) else label
    return "other"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: placement_units.py placed.json map.svg summary.txt")
    source, target, summary = sys.argv[1:]
    with open(source) as f:
        design = json.load(f)
    top = next(iter(m for m in design["modules"].values()
                    if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("no top module in %s" % source)

    tiles = defaultdict(Counter)
    placed = Counter()
    unplaced = 0
    for name, cell in top["cells"].items():
        if not cell["type"].startswith(("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            continue
        unit = unit_of(name.lstrip("\\"))
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed[unit] += 1
    if not tiles:
        sys.exit("no placed cells in %s" % source)
    if unplaced:
        sys.exit("%d cells without a bel in %s" % (unplaced, source))

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    fullest = max(sum(c.values()) for c in tiles.values())
    scale = 6
    legend = 200
    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" font-family="sans-serif" font-size="11">'
           % (columns * scale + legend, rows * scale),
           '<rect width="100%" height="100%" fill="#ffffff"/>']
    for (x, y), counts in sorted(tiles.items()):
        unit, _ = counts.most_common(1)[0]
        opacity = 0.25 + 0.75 * sum(counts.values()) / fullest
        out.append('<rect x="%d" y="%d" width="%d" height="%d" fill="%s" fill-opacity="%.2f"/>'
                   % (x * scale, y * scale, scale, scale, COLOURS[unit], opacity))
    for index, (unit, colour) in enumerate(COLOURS.items()):
        y = 14 + 16 * index
        out.append('<rect x="%d" y="%d" width="10" height="10" fill="%s"/>' % (columns * scale + 8, y - 9, colour))
        out.append('<text x="%d" y="%d">%s</text>' % (columns * scale + 24, y, unit))
    out.append("</svg>")
    with open(target, "w") as f:
        f.write("\n".join(out) + "\n")

    # centre of each unit, in tiles, for the floorplan
    with open(summary, "w") as f:
        f.write("unit cells x_mean y_mean x_min x_max y_min y_max\n")
        for unit in COLOURS:
            spots = [(x, y, c[unit]) for (x, y), c in tiles.items() if c[unit]]
            if not spots:
                continue
            total = sum(n for _, _, n in spots)
            xm = sum(x * n for x, _, n in spots) / total
            ym = sum(y * n for _, y, n in spots) / total
            f.write("%s %d %.1f %.1f %d %d %d %d\n" % (
                unit.replace(" ", "_").replace(",", ""), placed[unit], xm, ym,
                min(x for x, _, _ in spots), max(x for x, _, _ in spots),
                min(y for _, y, _ in spots), max(y for _, y, _ in spots)))


if __name__ == "__main__":
    main()
