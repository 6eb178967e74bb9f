#!/usr/bin/env python3
"""Verdict of one unit testbench run from its simulation log."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="target name, printed with the verdict")
    parser.add_argument("logs", nargs="+", help="simulation logs, each must end in PASS")
    parser.add_argument("--expect-fail", action="store_true",
                        help="planted-fault run: exit 1 only if a testbench check failed")
    args = parser.parse_args()

    failures = []
    unfinished = []
    for path in args.logs:
        if not os.path.isfile(path):
            unfinished.append(f"{path}: no log")
            continue
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]

        # A check line starts with FAIL or ERROR, the closing line is PASS or FAILED
        for number, text in enumerate(lines, 1):
            if text.startswith(("FAIL", "ERROR")):
                failures.append(f"{path}:{number}: {text}")
        verdicts = [text for text in lines if text in ("PASS", "FAILED") or text.startswith("FAILED ")]
        if not verdicts:
            unfinished.append(f"{path}: no closing PASS or FAILED line")
        elif verdicts[-1] != "PASS" and not failures:
            failures.append(f"{path}: {verdicts[-1]}")

    # A run that did not finish never counts, not even as a caught fault, so
    # a planted-fault run that did not finish exits 0 like an uncaught fault
    if unfinished:
        for text in unfinished:
            print(text)
        print(f"FAIL {args.name}: {len(unfinished)} run(s) did not finish")
        return 0 if args.expect_fail else 1

    if args.expect_fail:
        if failures:
            print(f"{args.name}: planted fault caught by {failures[0]}")
            print(f"FAIL {args.name} (expected)")
            return 1
        print(f"{args.name}: planted fault NOT caught, every check passed")
        print(f"PASS {args.name} (a planted fault went through)")
        return 0

    for text in failures[:20]:
        print(text)
    if failures:
        print(f"FAIL {args.name}: {len(failures)} failed check line(s)")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
