#!/usr/bin/env python3
"""Lists the cells of a netlist that no simulation library defines."""
import os
import re
import sys

DEFINITION = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\(|\\\S+\s+\(|[A-Za-z_][A-Za-z0-9_$]*\s*\()")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"')
KEYWORDS = {"wire", "reg", "assign", "input", "output", "inout", "always", "initial", "parameter",
            "localparam", "integer", "genvar", "generate", "function", "task", "specify"}


def defined(path, skip_black_boxes):
    names = set()
    black_box = False
    with open(path) as handle:
        for text in handle:
            if "(* blackbox *)" in text:
                black_box = True
            include = INCLUDE.match(text)
            if include:
                names |= defined(os.path.join(os.path.dirname(path), include.group(1)), skip_black_boxes)
            match = DEFINITION.match(text)
            if match:
                if not (black_box and skip_black_boxes):
                    names.add(match.group(1))
                black_box = False
    return names


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gate_models.py NETLIST LIBRARY...")
    netlist, libraries = sys.argv[1], sys.argv[2:]

    known = defined(netlist, False)
    for library in libraries:
        known |= defined(library, True)

    used = {}
    with open(netlist) as handle:
        for text in handle:
            match = INSTANCE.match(text)
            if match and match.group(1) not in KEYWORDS:
                used[match.group(1)] = used.get(match.group(1), 0) + 1
    if not used:
        sys.exit(f"{netlist}: no cell instances found")

    missing = sorted(name for name in used if name not in known)
    for name in missing:
        print(f"no simulation model for {name} ({used[name]} instances)")
    if missing:
        print(f"FAIL {len(missing)} cell types of the netlist cannot be simulated")
        sys.exit(1)
    print(f"PASS every one of {len(used)} cell types has a model")


if __name__ == "__main__":
    main()
