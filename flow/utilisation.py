#!/usr/bin/env python3
"""Fail when nextpnr's device utilisation exceeds what the device has."""
import re
import sys

LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation.py nextpnr.log")
    with open(sys.argv[1]) as f:
        text = f.read()
    start = text.rfind("Device utilisation:")
    if start < 0:
        print("utilisation: no device utilisation section in %s" % sys.argv[1])
        return 1
    rows = []
    for line in text[start:].splitlines()[1:]:
        match = LINE.match(line)
        if not match:
            break
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rows:
        print("utilisation: empty utilisation section")
        return 1
    over = [(name, used, total) for name, used, total in rows if used > total]
    for name, used, total in rows:
        if used:
            print("%-16s %7d / %7d  %5.1f%%" % (name, used, total, 100.0 * used / total))
    for name, used, total in over:
        print("utilisation: %s needs %d of %d" % (name, used, total))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
