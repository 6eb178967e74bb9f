#!/usr/bin/env python3
"""Run pincheck on broken copies of the LPF; each must fail with its own message."""

import os
import re
import subprocess
import sys

# Name, edit of the LPF text, message that pincheck must print
CASES = [
    ("output_on_complement",
     lambda text: text.replace('"seg_lane[0]" SITE "F25"', '"seg_lane[0]" SITE "F26"'),
     "not the true side of a pair"),
    ("output_on_cd_pair",
     lambda text: text.replace('"seg_lane[0]" SITE "F25"', '"seg_lane[0]" SITE "C23"'),
     "is not an A/B pair of bank 2 or 3"),
    ("bunch_clock_off_pll",
     lambda text: text.replace('"bunch_clk" SITE "C25"', '"bunch_clk" SITE "F22"')
                      .replace('"seg_lane[1]" SITE "F22"', '"seg_lane[1]" SITE "C25"'),
     "needs ^URC_GPLL0T_IN$"),
    ("rxc_off_pclk",
     lambda text: text.replace('"eth_rxc" SITE "D13"', '"eth_rxc" SITE "D16"')
                      .replace('"eth_txd[2]" SITE "D16"', '"eth_txd[2]" SITE "D13"'),
     "needs ^PCLKT"),
    ("lvds_bank_at_3v3",
     lambda text: text.replace("BANK 6 VCCIO 2.5 V;", "BANK 6 VCCIO 3.3 V;"),
     "LVDS needs VCCIO 2.5 V"),
    ("oscillator_unconstrained",
     lambda text: re.sub(r'FREQUENCY PORT "osc_25m"[^;]*;\n', "", text),
     "clock input without FREQUENCY"),
    ("internal_clock_unconstrained",
     lambda text: re.sub(r'FREQUENCY NET "clk_proc"[^;]*;\n', "", text),
     "clock net without FREQUENCY"),
    ("pin_used_twice",
     lambda text: text.replace('"chamber_lane[1]" SITE "H2"', '"chamber_lane[1]" SITE "H1"')
                      .replace('"chamber_lane[0]" SITE "H3"', '"chamber_lane[0]" SITE "H2"'),
     "already used by"),
    ("chamber_off_plan_bank",
     lambda text: text.replace('"chamber_lane[16]" SITE "F5"', '"chamber_lane[16]" SITE "T3"'),
     "plan allows banks [7]"),
    ("port_without_site",
     lambda text: re.sub(r'LOCATE COMP "sdram_a\[0\]"[^;]*;\n', "", text),
     "sdram_a[0]: no site"),
    ("site_not_in_package",
     lambda text: text.replace('"led[0]" SITE "AA23"', '"led[0]" SITE "AF26"'),
     "is not a CABGA554 pin"),
    ("unparsed_statement",
     lambda text: text + 'LOCATE COMP "led[1]" SIDE "AB24";\n',
     "unparsed statement"),
    ("lane_single_ended",
     lambda text: text.replace('"chamber_lane[22]" IO_TYPE=LVDS', '"chamber_lane[22]" IO_TYPE=LVCMOS25'),
     "plan has LVDS"),
    ("clock_frequency_wrong",
     lambda text: text.replace('FREQUENCY NET "clk_proc" 80.158000 MHZ', 'FREQUENCY NET "clk_proc" 80.000000 MHZ'),
     "plan has 80.158 MHz"),
]


def main():
    lpf, top, work = sys.argv[1], sys.argv[2], sys.argv[3]
    os.makedirs(work, exist_ok=True)
    original = open(lpf).read()
    failures = 0

    for name, edit, message in CASES:
        broken = edit(original)
        if broken == original:
            print(f"pincheck_bad: {name}: edit did not apply")
            failures += 1
            continue
        path = os.path.join(work, name + ".lpf")
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "pincheck.py"), path, top],
                                capture_output=True, text=True)
        if result.returncode == 0:
            print(f"pincheck_bad: {name}: pincheck passed a broken LPF")
            failures += 1
        elif message not in result.stdout:
            print(f"pincheck_bad: {name}: failed without '{message}'")
            print(result.stdout)
            failures += 1
        else:
            print(f"pincheck_bad: {name}: rejected as expected")

    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
