#!/usr/bin/env python3
"""Resource counts of the synthesized top level against the LFE5U-85F."""

import json
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}

ROWS = [
    ("LUT4", "LUT4"),
    ("CCU2C", "carry cells (2 LUT4 each)"),
    ("TRELLIS_FF", "flip-flops"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "multipliers"),
    ("ALU54B", "ALU54B"),
    ("TRELLIS_DPR16X4", "distributed RAM"),
    ("DELAYF", "DELAYF"),
    ("IDDRX2F", "IDDRX2F"),
    ("ODDRX2F", "ODDRX2F"),
    ("IDDRX1F", "IDDRX1F"),
    ("ODDRX1F", "ODDRX1F"),
    ("EHXPLLL", "PLL"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("CLKDIVF", "CLKDIVF"),
    ("ECLKBRIDGECS", "ECLKBRIDGECS"),
]


def main():
    stat_path, stubs_path = sys.argv[1], sys.argv[2]
    stat = json.load(open(stat_path))
    top = stat["modules"].get("\\mdt_top")
    if top is None:
        sys.exit("resources: no mdt_top in " + stat_path)
    cells = {name.lstrip("\\"): int(count) for name, count in top["num_cells_by_type"].items()}
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)

    lines = [f"{'Cell':<16}{'Count':>8}{'Device':>9}{'Use':>7}  Meaning"]
    for cell, meaning in ROWS:
        count = cells.pop(cell, 0)
        device = DEVICE.get(cell)
        use = f"{100.0 * count / device:6.1f}%" if device else ""
        lines.append(f"{cell:<16}{count:>8}{device or '':>9}{use:>7}  {meaning}")
    lines.append(f"{'LUT4 total':<16}{luts:>8}{83640:>9}{100.0 * luts / 83640:6.1f}%  LUT4 plus two per carry cell")
    for cell, count in sorted(cells.items()):
        if cell != "$scopeinfo":
            lines.append(f"{cell:<16}{count:>8}")

    stubs = sorted(line.strip() for line in open(stubs_path) if line.strip() and "/" not in line)
    lines.append("")
    lines.append("Port-only stubs, synthesized empty: " + (", ".join(stubs) if stubs else "none"))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
