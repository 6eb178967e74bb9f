#!/usr/bin/env python3
"""Plant each fault of the table in a copy of the tree and require its check to fail."""
import csv
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutants.csv")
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


def main():
    with open(TABLE) as f:
        rows = list(csv.DictReader(f))
    if len(rows) < 3:
        print("fewer than three planted faults in the table")
        return 1
    caught = missed = 0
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
        else:
            print("%s FAIL: not caught by %s (%s:%s %s)" % (row["id"], row["check"], row["file"], number, row["operator"]))
            print(tail)
            missed += 1
    print("planted faults: %d caught, %d missed" % (caught, missed))
    return 0 if missed == 0 and caught >= 3 else 1


if __name__ == "__main__":
    sys.exit(main())
