#!/usr/bin/env python3
"""Write the decode table of mdt_8b10b_table into rtl/mdt_8b10b_dec.v."""

import pathlib
import sys

# Negative-disparity abcdei (a first) and {alt, unbalanced} of D.x, x = 0 to 31
CODE6 = [
    (0b100111, 3), (0b011101, 3), (0b101101, 3), (0b110001, 0),
    (0b110101, 3), (0b101001, 0), (0b011001, 0), (0b111000, 2),
    (0b111001, 3), (0b100101, 0), (0b010101, 0), (0b110100, 0),
    (0b001101, 0), (0b101100, 0), (0b011100, 0), (0b010111, 3),
    (0b011011, 3), (0b100011, 0), (0b010011, 0), (0b110010, 0),
    (0b001011, 0), (0b101010, 0), (0b011010, 0), (0b111010, 3),
    (0b110011, 3), (0b100110, 0), (0b010110, 0), (0b110110, 3),
    (0b001110, 0), (0b101110, 3), (0b011110, 3), (0b101011, 3),
]

# fghj (f first) to (valid, a7, p7, y)
DECODE4 = {
    0b1011: (1, 0, 0, 0), 0b0100: (1, 0, 0, 0), 0b1001: (1, 0, 0, 1),
    0b0101: (1, 0, 0, 2), 0b1100: (1, 0, 0, 3), 0b0011: (1, 0, 0, 3),
    0b1101: (1, 0, 0, 4), 0b0010: (1, 0, 0, 4), 0b1010: (1, 0, 0, 5),
    0b0110: (1, 0, 0, 6), 0b1110: (1, 0, 1, 7), 0b0001: (1, 0, 1, 7),
    0b0111: (1, 1, 0, 7), 0b1000: (1, 1, 0, 7),
}


def decode6(abcdei):
    result = (0, 0, 0)
    for x, (form, flags) in enumerate(CODE6):
        if abcdei == form or (flags & 2 and abcdei == form ^ 0x3F):
            result = (1, 0, x)
    if abcdei in (0b001111, 0b110000):
        result = (1, 1, 28)
    return result


def decode4(fghj):
    return DECODE4.get(fghj, (0, 0, 0, 0))


def entry(code):
    bits = [(code >> n) & 1 for n in range(10)]
    abcdei = int("".join(str(b) for b in bits[0:6]), 2)
    fghj = int("".join(str(b) for b in bits[6:10]), 2)
    valid6, k28, x = decode6(abcdei)
    valid4, a7, p7, y = decode4(fghj)
    ones6 = bin(abcdei).count("1")
    ones4 = bin(fghj).count("1")
    ones = ones6 + ones4

    neg6 = ones6 == 4 or abcdei == 0b111000
    pos6 = ones6 == 2 or abcdei == 0b000111
    flip6 = ones6 in (2, 4)
    neg4 = ones4 == 3 or fghj == 0b1100
    pos4 = ones4 == 1 or fghj == 0b0011

    a7_low = x in (17, 18, 20)
    a7_high = x in (11, 13, 14)
    k_x7 = x in (23, 27, 29, 30)
    is_k = k28 or (a7 and k_x7)
    if k28 and abcdei == 0b110000:
        y = decode4(fghj ^ 0xF)[3]
    data = (y << 5) | x

    needs = neg6 or pos6 or neg4 or pos4
    rd_need = pos6 if (neg6 or pos6) else pos4
    rd_mid = rd_need ^ flip6
    a7_data = (a7_low and not rd_mid) or (a7_high and rd_mid)
    good = (valid6 and valid4 and not (neg4 and rd_mid) and not (pos4 and not rd_mid)
            and not (a7 and not is_k and not a7_data) and not (p7 and (k28 or a7_data)))

    flags = [
        is_k,
        not good,
        good and needs and not rd_need,
        good and needs and rd_need,
        ones > 5,
        ones < 5,
        is_k and data == 0xBC,
        is_k and data == 0x3C,
        is_k and data not in (0xBC, 0x3C, 0xFB),
        not good or (is_k and data not in (0xBC, 0x3C)),
    ]
    value = data
    for n, flag in enumerate(flags):
        value |= int(bool(flag)) << (8 + n)
    return value


def main():
    path = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/mdt_8b10b_dec.v")
    lines = path.read_text().split("\n")
    begin = next(n for n, line in enumerate(lines) if line.strip() == "// decode table begin")
    end = next(n for n, line in enumerate(lines) if line.strip() == "// decode table end")
    indent = lines[begin][:len(lines[begin]) - len(lines[begin].lstrip())]

    # highest code first, so that code c sits in bits 18 c + 17 to 18 c
    values = [entry(code) for code in range(1023, -1, -1)]
    body = [indent + "localparam [18431:0] TABLE = {"]
    for row in range(0, 1024, 8):
        text = ", ".join("18'h%05x" % value for value in values[row:row + 8])
        body.append(indent + "    " + text + ("," if row + 8 < 1024 else ""))
    body.append(indent + "};")
    lines[begin + 1:end] = body
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
