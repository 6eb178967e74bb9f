#!/usr/bin/env python3
"""Disconnect carry ends that nextpnr would otherwise give a CCU2C of their own.

nextpnr-ecp5 adds a feed-out CCU2C wherever a chain's last COUT has a net,
even one without loads, and a feed-in CCU2C wherever its first CIN has one,
even a constant. Yosys leaves a net on every unused COUT, and flow/arith_map.v
starts a chain with a constant carry-in in a CCU2C whose low half ignores
CIN. Both ports are set to no connection here, so neither gets a feed cell.
"""
import json
import sys

GENERATOR_INIT = (0x0000, 0x000F)


def init_value(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: carry_ends.py in.json out.json")
    with open(sys.argv[1]) as f:
        design = json.load(f)

    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("expected one top module in %s, found %d" % (sys.argv[1], len(tops)))
    top = tops[0]

    loaded = set()
    for port in top["ports"].values():
        loaded.update(b for b in port["bits"] if isinstance(b, int))
    for cell in top["cells"].values():
        for name, bits in cell["connections"].items():
            if cell["port_directions"].get(name) == "input":
                loaded.update(b for b in bits if isinstance(b, int))

    chains = generated = dangling = 0
    for cell in top["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        ports = cell["connections"]
        low_idle = all(ports.get(p) == ["0"] for p in ("A0", "B0", "C0"))
        if low_idle and init_value(cell["parameters"]["INIT0"]) in GENERATOR_INIT:
            if ports.get("CIN") != ["x"]:
                ports["CIN"] = ["x"]
                generated += 1
        carry = ports.get("COUT", [])
        if len(carry) == 1 and isinstance(carry[0], int) and carry[0] not in loaded:
            ports["COUT"] = ["x"]
            dangling += 1

    if chains == 0:
        sys.exit("no CCU2C in %s" % sys.argv[1])
    with open(sys.argv[2], "w") as f:
        json.dump(design, f)
    print("carry_ends: %d CCU2C, %d generated carry-ins and %d unused carry-outs disconnected"
          % (chains, generated, dangling))


if __name__ == "__main__":
    main()
