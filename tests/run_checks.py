#!/usr/bin/env python3
"""Run the project's checks and print one closing 'N passed, N failed' line."""
import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "checks")
MISSES = os.path.join(ROOT, "tests", "known_misses.txt")


def known_misses():
    """Items of checks that are known to fail, with the reason, from the committed list.

    An item is one planted fault or one group of top-level frames, never a
    whole check: the check itself reads its items, passes with exactly those
    failing and fails on any other failure, also when a listed item passes.
    """
    misses = {}
    with open(MISSES) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            check, _, item = name.partition(":")
            if not item:
                raise SystemExit("%s:%d: a listed miss names an item of a check (check:item), not a whole check"
                                 % (MISSES, number))
            if not reason.strip():
                raise SystemExit("%s:%d: a listed miss needs its reason" % (MISSES, number))
            misses.setdefault(check, []).append((item, reason.strip()))
    return misses

# name, command, time limit in seconds
CI_CHECKS = [
    ("lint", "make lint", 600),
    ("documents", "python3 tests/doccheck.py", 120),
    ("pins", "make pincheck", 120),
    ("cell-models", "make models", 600),
    ("clocks-and-resets", "make tb-clocks", 900),
    ("model-tests", "make -C model test", 900),
    ("physics-study-reduced", "make -C model study", 900),
    ("model-cases", "make -C model check-cases", 600),
    ("engine-unit", "make tb-engine", 1200),
    ("engine-parts", "make tb-engine-parts", 600),
    ("lane-unit", "make tb-lane", 1200),
    ("unit-testbenches", "make tb-units", 900),
    ("top-cases", "make tb-top", 2400),
    ("four-state", "make tb-fourstate", 900),
    ("arith-map", "make arith-check", 300),
    ("synth", "make synth", 2400),
    ("pack", "make pack", 1200),
    ("hold-check-bad-case", "make hold-bad", 300),
    ("mutants", "make mutants", 2400),
]


def run(name, command, limit):
    os.makedirs(LOG_DIR, exist_ok=True)
    log_path = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit)
            status = "PASS" if result.returncode == 0 else "FAIL (exit %d)" % result.returncode
        except subprocess.TimeoutExpired:
            status = "FAIL (time-out after %d s)" % limit
    elapsed = time.time() - start
    print("%-24s %-28s %6.0f s  %s" % (name, status, elapsed, os.path.relpath(log_path, ROOT)),
          flush=True)
    if not status.startswith("PASS"):
        with open(log_path) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join("    | " + line for line in tail))
    return status.startswith("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("only", nargs="*", help="run only these checks")
    args = parser.parse_args()
    names = [c[0] for c in CI_CHECKS]
    unknown = [n for n in args.only if n not in names]
    if unknown:
        print("unknown check: " + ", ".join(unknown))
        print("0 passed, 1 failed")
        return 1
    selected = [c for c in CI_CHECKS if not args.only or c[0] in args.only]
    misses = known_misses()
    stale = [check for check in misses if check not in names]
    passed = failed = 0
    for name, command, limit in selected:
        if run(name, command, limit):
            passed += 1
        else:
            failed += 1
        for item, reason in misses.get(name, []):
            print("    listed miss %s: %s" % (item, reason))
    for check in stale:
        print("listed misses name no check: %s" % check)
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
