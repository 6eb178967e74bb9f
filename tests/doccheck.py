#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any warning."""
import glob
import io
import os
import sys

import docutils.core

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    paths = sorted(glob.glob(os.path.join(ROOT, "doc", "**", "*.rst"), recursive=True))
    if not paths:
        print("no documents found")
        return 1
    bad = 0
    for path in paths:
        messages = io.StringIO()
        with open(path) as f:
            text = f.read()
        try:
            docutils.core.publish_doctree(text, source_path=path, settings_overrides={
                "warning_stream": messages, "report_level": 2, "halt_level": 5})
        except Exception as error:
            messages.write(str(error))
        report = messages.getvalue().strip()
        name = os.path.relpath(path, ROOT)
        if report:
            bad += 1
            print("%s:\n%s" % (name, report))
        else:
            print("%s clean" % name)
    print("%d of %d documents with problems" % (bad, len(paths)))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
