"""Fault operators for planted bugs, by file kind."""
import re

# name, pattern, replacement; applied to the first match on the drawn line
VERILOG = [
    ("add-to-sub", r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - "),
    ("sub-to-add", r"(?<=[\w\)\]]) - (?=[\w\(])", " + "),
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("lt-to-le", r"(?<![<=]) < (?!=)", " <= "),
    ("le-to-lt", r" <= (?=[\w\(])(?![^;]*;\s*$)", " < "),
    ("gt-to-ge", r"(?<![>=]) > (?!=)", " >= "),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("bit-flip", r"1'b0", "1'b1"),
    ("bit-flip-back", r"1'b1", "1'b0"),
    ("negate-condition", r"\bif \((.*)\)\s*(begin)?\s*$", r"if (!(\1)) \2"),
    ("shift-by-one", r">>> (\d+)", lambda m: ">>> %d" % (int(m.group(1)) + 1)),
]

LPF = [
    ("frequency-halved", r'FREQUENCY (PORT|NET) ("[^"]+") ([0-9.]+) MHZ',
     lambda m: 'FREQUENCY %s %s %s MHZ' % (m.group(1), m.group(2), float(m.group(3)) / 2)),
    ("io-type-swap", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("io-type-swap-33", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("site-shift", r'LOCATE COMP ("[^"]+") SITE "([A-Z]+)(\d+)"',
     lambda m: 'LOCATE COMP %s SITE "%s%d"' % (m.group(1), m.group(2), int(m.group(3)) + 1)),
]


def operators_for(path):
    if path.endswith(".lpf"):
        return LPF
    return VERILOG


def applicable(path, line):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return []
    return [op for op in operators_for(path) if re.search(op[1], line)]


def apply(op, line):
    name, pattern, replacement = op
    return re.sub(pattern, replacement, line, count=1)
