#!/usr/bin/env python3
"""Rewrite a stage stamp only when the content of the stage's inputs changes."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP FILE... -- TEXT...")
    stamp = sys.argv[1]
    split = sys.argv.index("--")
    files, texts = sys.argv[2:split], sys.argv[split + 1:]

    lines = []
    for path in sorted(files):
        with open(path, "rb") as handle:
            file_hash = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_hash}  {path}")
    for text in texts:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  '{text}'")
    content = "\n".join(lines) + "\n"

    old = open(stamp).read() if os.path.exists(stamp) else None
    if old != content:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp + ".new", "w") as handle:
            handle.write(content)
        os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main()
