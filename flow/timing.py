#!/usr/bin/env python3
"""Clock and utilization summary of one nextpnr run, from its log and report."""

import json
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([0-9.]+) ns")


def main():
    log_path, report_path = sys.argv[1], sys.argv[2]
    log = open(log_path).read().splitlines()

    # The last block of Fmax lines is the post-route one
    blocks, current = [], []
    for line in log:
        match = FMAX.search(line)
        if match:
            current.append(match.groups())
        elif current:
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    if not blocks:
        print("timing: no Fmax lines in " + log_path)
        return 1
    routed = any("Routing complete" in line for line in log)
    clocks = blocks[-1]

    print(f"{'Clock':<34}{'Target MHz':>11}{'Fmax MHz':>10}{'Margin':>9}  Result")
    failed = 0
    for name, fmax, verdict, target in clocks:
        margin = 100.0 * (float(fmax) / float(target) - 1.0)
        failed += verdict != "PASS"
        print(f"{name:<34}{float(target):>11.2f}{float(fmax):>10.2f}{margin:>8.1f}%  {verdict}")
    print("after routing" if routed else "after placement only, routing did not complete")

    # Paths between clocks, each a synchronized crossing, with its routed delay
    crossings = {}
    for line in log:
        match = CROSSING.search(line)
        if match:
            crossings[(match.group(1), match.group(2))] = float(match.group(3))
    if crossings:
        print()
        print(f"{'Crossing from':<34}{'to':<34}{'Max ns':>8}")
        for (source, target), delay in sorted(crossings.items()):
            print(f"{source:<34}{target:<34}{delay:>8.2f}")

    if os.path.exists(report_path):
        report = json.load(open(report_path))
        utilization = report.get("utilization", {})
        print()
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                     "EHXPLLL", "DELAYF", "IDDRX2F", "ODDRX2F"):
            if cell in utilization:
                used, available = utilization[cell]["used"], utilization[cell]["available"]
                print(f"{cell:<14}{used:>7} / {available:<7}{100.0 * used / available:6.1f}%")
    else:
        print("no report JSON, figures above are from the log")

    if failed or not routed:
        print(f"timing: {failed} clocks fail" + ("" if routed else ", design not routed"))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
