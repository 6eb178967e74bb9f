#!/usr/bin/env python3
"""Plant each fault of the table in a copy of the tree and require its check to fail."""
import csv
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutants.csv")
MISSES = os.path.join(ROOT, "tests", "known_misses.txt")
WORK = os.path.join(ROOT, "build", "mutants")
LIMIT = 1500


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)


def listed_rows():
    """Rows listed in the known misses as not caught, with the reason."""
    listed = {}
    with open(MISSES) as f:
        for line in f:
            name, _, reason = line.strip().partition(" ")
            if name.startswith("mutants:"):
                listed[name.split(":", 1)[1]] = reason.strip()
    return listed


def main():
    with open(TABLE) as f:
        rows = list(csv.DictReader(f))
    listed = listed_rows()
    unknown = sorted(set(listed) - {row["id"] for row in rows})
    if unknown:
        print("listed misses name no row of the table: " + ", ".join(unknown))
        return 1
    if len(rows) < 3:
        print("fewer than three planted faults in the table")
        return 1
    caught = missed = known = 0
    for row in rows:
        if row["state"] == "equivalent":
            print("%s equivalent, kept in the table and not run" % row["id"])
            continue
        tree = os.path.join(WORK, row["id"])
        copy_tree(tree)
        path = os.path.join(tree, row["file"])
        with open(path) as f:
            lines = f.read().split("\n")
        # a line that moved is found again by its text, if that text is unique
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            found = [i + 1 for i, line in enumerate(lines) if line == row["original"]]
            if len(found) != 1:
                print("%s FAIL: line %s of %s is gone or no longer unique" % (row["id"], number, row["file"]))
                missed += 1
                continue
            number = found[0]
        lines[number - 1] = row["mutated"]
        with open(path, "w") as f:
            f.write("\n".join(lines))
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        try:
            result = subprocess.run(["make", row["check"]], cwd=tree, capture_output=True,
                                    text=True, timeout=LIMIT)
            code = result.returncode
            tail = (result.stdout + result.stderr)[-400:]
        except subprocess.TimeoutExpired:
            code, tail = None, "time-out"
        if code is None:
            print("%s FAIL: %s timed out" % (row["id"], row["check"]))
            missed += 1
        elif code != 0:
            print("%s caught by %s (%s:%s %s)" % (row["id"], row["check"], row["file"], number, row["operator"]))
            caught += 1
            if row["id"] in listed:
                print("%s FAIL: listed as not caught, but caught now: take it off the known misses" % row["id"])
                missed += 1
        elif row["id"] in listed:
            print("%s not caught by %s, listed miss: %s" % (row["id"], row["check"], listed[row["id"]]))
            known += 1
        else:
            print("%s FAIL: not caught by %s (%s:%s %s)" % (row["id"], row["check"], row["file"], number, row["operator"]))
            print(tail)
            missed += 1
    print("planted faults: %d caught, %d listed as not caught, %d missed" % (caught, known, missed))
    return 0 if missed == 0 and caught >= 3 else 1


if __name__ == "__main__":
    sys.exit(main())
