#!/usr/bin/env python3
"""Check the board LPF against the package data of the Trellis database."""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Supply of each I/O standard
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}

# Banks and I/O standard of each group of ports, by name prefix
GROUP_BANKS = [
    (r"chamber_lane\[([0-9]|1[0-5])\]$", {6}, "LVDS"),
    (r"chamber_lane\[(1[6-9]|2[0-3])\]$", {7}, "LVDS"),
    (r"bunch_clk$", {2}, "LVDS"),
    (r"pt_lane\[", {2, 3}, "LVDS"),
    (r"seg_lane\[", {2, 3}, "LVDS"),
    (r"osc_25m$", {0}, "LVCMOS33"),
    (r"eth_", {0, 1}, "LVCMOS33"),
    (r"sdram_", {0, 1}, "LVCMOS33"),
    (r"flash_", {8}, "LVCMOS33"),
    (r"(board_rst_n|led\[|phy_int_n)", {4}, "LVCMOS33"),
]

# Frequency of every constrained clock, MHz, from the clock and reset plan
CLOCK_MHZ = {
    "bunch_clk": 40.079, "osc_25m": 25.0, "eth_rxc": 125.0,
    "clk_eclk_right": 240.474, "clk_eclk_left": 240.474,
    "clk_lane_right": 120.237, "clk_lane_left": 120.237,
    "clk_proc": 80.158, "clk_sys": 100.0, "clk_tx": 125.0, "clk_tx90": 125.0,
}

# Function the site must have, by port
SITE_FUNCTION = {
    "bunch_clk": r"^URC_GPLL0T_IN$",
    "osc_25m": r"_GPLL\dT_IN$",
    "eth_rxc": r"^PCLKT",
}

DIFF_STANDARDS = {"LVDS"}
TRUE_LVDS_OUTPUT_BANKS = {2, 3}

STATEMENT = re.compile(r"""
    ^(?:LOCATE\s+COMP\s+"(?P<loc_port>[^"]+)"\s+SITE\s+"(?P<site>[A-Z]+[0-9]+)"
    |IOBUF\s+PORT\s+"(?P<buf_port>[^"]+)"(?P<attrs>(?:\s+[A-Z_]+=[A-Z0-9_.]+)*)
    |FREQUENCY\s+(?P<freq_kind>PORT|NET)\s+"(?P<freq_name>[^"]+)"\s+(?P<freq>[0-9.]+)\s+MHZ
    |BANK\s+(?P<bank>[0-9])\s+VCCIO\s+(?P<vccio>[0-9.]+)\s+V)$""", re.X)

PORT_DECL = re.compile(
    r"^\s*(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
CLOCK_WIRE = re.compile(r"^\s*wire\s+(clk_\w+)\s*;")


def read_lpf(path, errors):
    sites, standards, attributes, frequencies, vccio = {}, {}, {}, {}, {}
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    for number, raw in enumerate(text.split(";"), 1):
        line = " ".join(raw.split())
        if not line:
            continue
        match = STATEMENT.match(line)
        if not match:
            errors.append(f"unparsed statement: {line}")
            continue
        if match["loc_port"]:
            port = match["loc_port"]
            if port in sites:
                errors.append(f"{port}: located twice")
            sites[port] = match["site"]
        elif match["buf_port"]:
            attrs = dict(a.split("=") for a in match["attrs"].split())
            if "IO_TYPE" not in attrs:
                errors.append(f"{match['buf_port']}: IOBUF without IO_TYPE")
                continue
            standards[match["buf_port"]] = attrs.pop("IO_TYPE")
            attributes[match["buf_port"]] = attrs
        elif match["freq_kind"]:
            frequencies[(match["freq_kind"], match["freq_name"])] = float(match["freq"])
        else:
            vccio[int(match["bank"])] = match["vccio"]
    return sites, standards, attributes, frequencies, vccio


def read_top(path):
    ports, clocks = {}, []
    in_header = False
    for line in open(path):
        if line.startswith("module mdt_top"):
            in_header = True
            continue
        if in_header:
            decl = PORT_DECL.match(line)
            if decl:
                direction, msb, lsb, name = decl.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            if line.strip().startswith(");"):
                in_header = False
        wire = CLOCK_WIRE.match(line)
        if wire:
            clocks.append(wire.group(1))
    return ports, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    errors = []
    database = json.load(open(args.iodb))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    package = database["packages"][PACKAGE]
    by_location = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}

    sites, standards, attributes, frequencies, vccio = read_lpf(args.lpf, errors)
    ports, clocks = read_top(args.top)
    if not ports:
        errors.append(f"{args.top}: no ports of mdt_top found")

    # Every port placed, nothing extra
    for port in ports:
        if port not in sites:
            errors.append(f"{port}: no site")
        if port not in standards:
            errors.append(f"{port}: no I/O standard")
    for port in set(sites) | set(standards):
        if port not in ports:
            errors.append(f"{port}: constrained but not a port of mdt_top")

    used = {}
    for port, site in sorted(sites.items()):
        if site not in package:
            errors.append(f"{port}: site {site} is not a {PACKAGE} pin")
            continue
        location = package[site]
        info = metadata[(location["row"], location["col"], location["pio"])]
        bank = info["bank"]
        function = info.get("function", "")
        standard = standards.get(port, "")

        # Sites, including the complement of a pair
        taken = [site]
        if standard in DIFF_STANDARDS:
            if location["pio"] not in "AC":
                errors.append(f"{port}: differential port on {site} (PIO {location['pio']}) is not the true side of a pair")
            else:
                partner = {"A": "B", "C": "D"}[location["pio"]]
                complement = by_location.get((location["row"], location["col"], partner))
                if complement is None:
                    errors.append(f"{port}: complement of {site} is not bonded in {PACKAGE}")
                else:
                    taken.append(complement)
            if location["pio"] == "C" and bank not in (2, 3, 6, 7):
                errors.append(f"{port}: C/D pair on {site} is only differential in banks 2, 3, 6 and 7")
            if ports.get(port) == "output":
                if bank not in TRUE_LVDS_OUTPUT_BANKS or location["pio"] != "A":
                    errors.append(f"{port}: LVDS output on {site} is not an A/B pair of bank 2 or 3")
        for pin in taken:
            if pin in used:
                errors.append(f"{port}: pin {pin} already used by {used[pin]}")
            used[pin] = port

        # Bank and supply
        if bank not in vccio:
            errors.append(f"{port}: bank {bank} has no VCCIO statement")
        elif standard in STANDARD_VCCIO and STANDARD_VCCIO[standard] != vccio[bank]:
            errors.append(f"{port}: {standard} needs VCCIO {STANDARD_VCCIO[standard]} V, bank {bank} is at {vccio[bank]} V")
        elif standard and standard not in STANDARD_VCCIO:
            errors.append(f"{port}: I/O standard {standard} not in the plan")
        for pattern, banks, group_standard in GROUP_BANKS:
            if re.match(pattern, port):
                if bank not in banks:
                    errors.append(f"{port}: on {site} in bank {bank}, plan allows banks {sorted(banks)}")
                if standard != group_standard:
                    errors.append(f"{port}: I/O standard {standard}, plan has {group_standard}")
                break
        else:
            errors.append(f"{port}: no bank rule in the pin plan")

        # Dedicated functions
        if port in SITE_FUNCTION and not re.search(SITE_FUNCTION[port], function):
            errors.append(f"{port}: site {site} has function '{function}', needs {SITE_FUNCTION[port]}")

    # Clock constraints
    for port in SITE_FUNCTION:
        if ("PORT", port) not in frequencies:
            errors.append(f"{port}: clock input without FREQUENCY")
    for clock in clocks:
        if ("NET", clock) not in frequencies:
            errors.append(f"{clock}: clock net without FREQUENCY")
    for (kind, name), value in frequencies.items():
        if name not in CLOCK_MHZ:
            errors.append(f"{name}: FREQUENCY on a clock that is not in the plan")
        elif abs(float(value) - CLOCK_MHZ[name]) > 1e-6:
            errors.append(f"{name}: FREQUENCY {value} MHz, plan has {CLOCK_MHZ[name]} MHz")
    for kind, name in frequencies:
        if kind == "NET" and name not in clocks:
            errors.append(f"{name}: FREQUENCY on a net that is not a clock wire of mdt_top")
        if kind == "PORT" and name not in ports:
            errors.append(f"{name}: FREQUENCY on a missing port")

    for error in errors:
        print(f"pincheck: {error}")
    if errors:
        print(f"pincheck: FAILED, {len(errors)} violations")
        return 1
    print(f"pincheck: {len(sites)} ports on {len(used)} pins, "
          f"{len(frequencies)} clocks constrained, no violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
