#!/usr/bin/env python3
"""Draw planted faults and append them to the committed table."""
import argparse
import csv
import os
import random
import sys

from operators import applicable, apply

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutants.csv")
RETIRED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "retired.txt")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "state"]

# file, check that must catch a fault in it
TARGETS = [
    ("rtl/mdt_engine.v", "tb-engine"),
    ("rtl/mdt_lane_rx.v", "tb-lane"),
    ("rtl/mdt_chamber_rx.v", "tb-lane"),
    ("constraints/mdt_top.lpf", "pincheck"),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as f:
        return list(csv.DictReader(f))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--file", required=True, help="one of the target files")
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()
    checks = dict(TARGETS)
    if args.file not in checks:
        sys.exit("not a target file: %s" % args.file)
    rows = read_table()
    taken = {(r["file"], r["line"]) for r in rows}
    with open(os.path.join(ROOT, args.file)) as f:
        lines = f.read().split("\n")
    rng = random.Random("%s:%d" % (args.file, args.seed))
    candidates = [i for i, line in enumerate(lines)
                  if applicable(args.file, line) and (args.file, str(i + 1)) not in taken]
    rng.shuffle(candidates)
    # identifiers of rows that left the table are never given again
    with open(RETIRED) as f:
        retired = [line.split()[0] for line in f if line.strip() and not line.startswith("#")]
    next_id = 1 + max([int(r["id"][1:]) for r in rows] + [int(name[1:]) for name in retired] or [0])
    for index in candidates[:args.count]:
        op = rng.choice(applicable(args.file, lines[index]))
        rows.append({
            "id": "M%03d" % next_id, "file": args.file, "line": str(index + 1),
            "operator": op[0], "original": lines[index], "mutated": apply(op, lines[index]),
            "check": checks[args.file], "state": "drawn",
        })
        print("drew M%03d %s:%d %s" % (next_id, args.file, index + 1, op[0]))
        next_id += 1
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
