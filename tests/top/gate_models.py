#!/usr/bin/env python3
"""Writes the cell library of the gate-level smoke test and checks that it covers the netlist.

The ECP5 library of the yosys installation declares DP16KD and MULT18X18D as
black boxes only. The library written here includes the installed files for
every other cell and adds behavioural bodies for these two, under the
declarations copied from the installation at run time. The bodies cover only
the parameter values listed below, and any other value in the netlist fails.
"""
import os
import re
import sys

DEFINITION = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\(|\\\S+\s+\(|[A-Za-z_][A-Za-z0-9_$]*\s*\()")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"')
PARAMETER = re.compile(r'^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$')
KEYWORDS = {"wire", "reg", "assign", "always", "initial", "parameter", "localparam", "integer", "genvar",
            "generate", "function", "task", "specify", "input", "output", "inout"}

# Parameter values the bodies below implement, as written by write_verilog
DP16KD_VALUES = {
    "DATA_WIDTH_A": {"32'sd9", "32'sd18", "32'sd36", "32'd9", "32'd18", "32'd36"},
    "DATA_WIDTH_B": {"32'sd9", "32'sd18", "32'sd36", "32'd9", "32'd18", "32'd36"},
    "REGMODE_A": {'"NOREG"'},
    "REGMODE_B": {'"NOREG"'},
    "RESETMODE": {'"SYNC"', '"ASYNC"'},
    "ASYNC_RESET_RELEASE": {'"SYNC"', '"ASYNC"'},
    "CSDECODE_A": {'"0b000"'},
    "CSDECODE_B": {'"0b000"'},
    "CLKAMUX": {'"CLKA"', '"INV"'},
    "CLKBMUX": {'"CLKB"', '"INV"'},
    "WRITEMODE_A": {'"NORMAL"', '"WRITETHROUGH"', '"READBEFOREWRITE"'},
    "WRITEMODE_B": {'"NORMAL"', '"WRITETHROUGH"', '"READBEFOREWRITE"'},
    "GSR": None,
}
MULT_VALUES = {
    "REG_INPUTA_CLK": {'"NONE"'},
    "REG_INPUTB_CLK": {'"NONE"'},
    "REG_INPUTC_CLK": {'"NONE"'},
    "REG_PIPELINE_CLK": {'"NONE"'},
    "REG_OUTPUT_CLK": {'"NONE"'},
    "MULT_BYPASS": {'"DISABLED"'},
}


def pins(name, count):
    return ", ".join(f"{name}{index}" for index in reversed(range(count)))


DP16KD_BODY = f"""
    // Behavioural body for the gate-level smoke test: NOREG outputs, widths 1 to
    // 36 in one 1024 x 18 array. A synchronous reset of the output is not gated
    // by CE and blocks the write. An asynchronous reset also skips the write of
    // a clock edge while it is asserted, which differs from the device.
    wire [17:0] dia = {{{pins("DIA", 18)}}};
    wire [17:0] dib = {{{pins("DIB", 18)}}};
    wire [13:0] ada = {{{pins("ADA", 14)}}};
    wire [13:0] adb = {{{pins("ADB", 14)}}};
    wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;

    reg [17:0] mem [0:1023];
    reg [35:0] doa_latch, dob_latch;
    reg [35:0] old_a, old_b;
    // Initial contents: word 16 r + i of the array in bits 20 i + 17 to 20 i of
    // INITVAL_r, as the installed block RAM map writes them
    integer index;
    initial begin
        for (index = 0; index < 16; index = index + 1) begin
            mem[0 + index] = INITVAL_00[index * 20 +: 18];
            mem[16 + index] = INITVAL_01[index * 20 +: 18];
            mem[32 + index] = INITVAL_02[index * 20 +: 18];
            mem[48 + index] = INITVAL_03[index * 20 +: 18];
            mem[64 + index] = INITVAL_04[index * 20 +: 18];
            mem[80 + index] = INITVAL_05[index * 20 +: 18];
            mem[96 + index] = INITVAL_06[index * 20 +: 18];
            mem[112 + index] = INITVAL_07[index * 20 +: 18];
            mem[128 + index] = INITVAL_08[index * 20 +: 18];
            mem[144 + index] = INITVAL_09[index * 20 +: 18];
            mem[160 + index] = INITVAL_0A[index * 20 +: 18];
            mem[176 + index] = INITVAL_0B[index * 20 +: 18];
            mem[192 + index] = INITVAL_0C[index * 20 +: 18];
            mem[208 + index] = INITVAL_0D[index * 20 +: 18];
            mem[224 + index] = INITVAL_0E[index * 20 +: 18];
            mem[240 + index] = INITVAL_0F[index * 20 +: 18];
            mem[256 + index] = INITVAL_10[index * 20 +: 18];
            mem[272 + index] = INITVAL_11[index * 20 +: 18];
            mem[288 + index] = INITVAL_12[index * 20 +: 18];
            mem[304 + index] = INITVAL_13[index * 20 +: 18];
            mem[320 + index] = INITVAL_14[index * 20 +: 18];
            mem[336 + index] = INITVAL_15[index * 20 +: 18];
            mem[352 + index] = INITVAL_16[index * 20 +: 18];
            mem[368 + index] = INITVAL_17[index * 20 +: 18];
            mem[384 + index] = INITVAL_18[index * 20 +: 18];
            mem[400 + index] = INITVAL_19[index * 20 +: 18];
            mem[416 + index] = INITVAL_1A[index * 20 +: 18];
            mem[432 + index] = INITVAL_1B[index * 20 +: 18];
            mem[448 + index] = INITVAL_1C[index * 20 +: 18];
            mem[464 + index] = INITVAL_1D[index * 20 +: 18];
            mem[480 + index] = INITVAL_1E[index * 20 +: 18];
            mem[496 + index] = INITVAL_1F[index * 20 +: 18];
            mem[512 + index] = INITVAL_20[index * 20 +: 18];
            mem[528 + index] = INITVAL_21[index * 20 +: 18];
            mem[544 + index] = INITVAL_22[index * 20 +: 18];
            mem[560 + index] = INITVAL_23[index * 20 +: 18];
            mem[576 + index] = INITVAL_24[index * 20 +: 18];
            mem[592 + index] = INITVAL_25[index * 20 +: 18];
            mem[608 + index] = INITVAL_26[index * 20 +: 18];
            mem[624 + index] = INITVAL_27[index * 20 +: 18];
            mem[640 + index] = INITVAL_28[index * 20 +: 18];
            mem[656 + index] = INITVAL_29[index * 20 +: 18];
            mem[672 + index] = INITVAL_2A[index * 20 +: 18];
            mem[688 + index] = INITVAL_2B[index * 20 +: 18];
            mem[704 + index] = INITVAL_2C[index * 20 +: 18];
            mem[720 + index] = INITVAL_2D[index * 20 +: 18];
            mem[736 + index] = INITVAL_2E[index * 20 +: 18];
            mem[752 + index] = INITVAL_2F[index * 20 +: 18];
            mem[768 + index] = INITVAL_30[index * 20 +: 18];
            mem[784 + index] = INITVAL_31[index * 20 +: 18];
            mem[800 + index] = INITVAL_32[index * 20 +: 18];
            mem[816 + index] = INITVAL_33[index * 20 +: 18];
            mem[832 + index] = INITVAL_34[index * 20 +: 18];
            mem[848 + index] = INITVAL_35[index * 20 +: 18];
            mem[864 + index] = INITVAL_36[index * 20 +: 18];
            mem[880 + index] = INITVAL_37[index * 20 +: 18];
            mem[896 + index] = INITVAL_38[index * 20 +: 18];
            mem[912 + index] = INITVAL_39[index * 20 +: 18];
            mem[928 + index] = INITVAL_3A[index * 20 +: 18];
            mem[944 + index] = INITVAL_3B[index * 20 +: 18];
            mem[960 + index] = INITVAL_3C[index * 20 +: 18];
            mem[976 + index] = INITVAL_3D[index * 20 +: 18];
            mem[992 + index] = INITVAL_3E[index * 20 +: 18];
            mem[1008 + index] = INITVAL_3F[index * 20 +: 18];
        end
        doa_latch = 36'd0;
        dob_latch = 36'd0;
    end

    // Data bit k of a 16-bit word skips the two parity bits
    function integer position;
        input integer bit_index;
        position = bit_index < 8 ? bit_index : bit_index + 1;
    endfunction

    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        reg [17:0] word;
        integer k;
        begin
            read_word = 36'd0;
            word = mem[address[13:4]];
            if (width == 36)
                read_word = {{mem[{{address[13:5], 1'b1}}], mem[{{address[13:5], 1'b0}}]}};
            else if (width == 18)
                read_word = {{18'd0, word}};
            else if (width == 9)
                read_word = {{27'd0, address[3] ? word[17:9] : word[8:0]}};
            else
                for (k = 0; k < width; k = k + 1)
                    read_word[k] = word[position((address[3:0] & ~(width - 1)) + k)];
        end
    endfunction

    task write_word;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        input [3:0] enables;
        integer k;
        begin
            if (width == 36) begin
                if (enables[0]) mem[{{address[13:5], 1'b0}}][8:0] = data[8:0];
                if (enables[1]) mem[{{address[13:5], 1'b0}}][17:9] = data[17:9];
                if (enables[2]) mem[{{address[13:5], 1'b1}}][8:0] = data[26:18];
                if (enables[3]) mem[{{address[13:5], 1'b1}}][17:9] = data[35:27];
            end else if (width == 18) begin
                if (enables[0]) mem[address[13:4]][8:0] = data[8:0];
                if (enables[1]) mem[address[13:4]][17:9] = data[17:9];
            end else if (width == 9) begin
                if (address[3]) mem[address[13:4]][17:9] = data[8:0];
                else mem[address[13:4]][8:0] = data[8:0];
            end else
                for (k = 0; k < width; k = k + 1)
                    mem[address[13:4]][position((address[3:0] & ~(width - 1)) + k)] = data[k];
        end
    endtask

    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clka or posedge async_reset_a)
        if (RSTA)
            doa_latch <= 36'd0;
        else if (CEA) begin
            if (WEA) begin
                old_a = read_word(DATA_WIDTH_A, ada);
                write_word(DATA_WIDTH_A, ada, DATA_WIDTH_A == 36 ? {{dib, dia}} : {{18'd0, dia}},
                           DATA_WIDTH_A == 36 ? ada[3:0] : DATA_WIDTH_A == 18 ? {{2'b00, ada[1:0]}} : 4'b0001);
                if (WRITEMODE_A == "WRITETHROUGH")
                    doa_latch <= read_word(DATA_WIDTH_A, ada);
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    doa_latch <= old_a;
            end else
                doa_latch <= read_word(DATA_WIDTH_A, ada);
        end

    always @(posedge clkb or posedge async_reset_b)
        if (RSTB)
            dob_latch <= 36'd0;
        else if (CEB) begin
            if (WEB) begin
                old_b = read_word(DATA_WIDTH_B, adb);
                write_word(DATA_WIDTH_B, adb, DATA_WIDTH_B == 36 ? {{dib, dia}} : {{18'd0, dib}},
                           DATA_WIDTH_B == 36 ? adb[3:0] : DATA_WIDTH_B == 18 ? {{2'b00, adb[1:0]}} : 4'b0001);
                if (WRITEMODE_B == "WRITETHROUGH")
                    dob_latch <= read_word(DATA_WIDTH_B, adb);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    dob_latch <= old_b;
            end else
                dob_latch <= read_word(DATA_WIDTH_B, adb);
        end

    // A 36-bit read on port B uses the DOA pins for its low half
    assign {{{pins("DOA", 18)}}} = DATA_WIDTH_B == 36 ? dob_latch[17:0] : doa_latch[17:0];
    assign {{{pins("DOB", 18)}}} = DATA_WIDTH_B == 36 ? dob_latch[35:18] : dob_latch[17:0];
"""

MULT_BODY = f"""
    // Behavioural body for the gate-level smoke test: no input, pipeline or
    // output register. The low 36 bits of the product of the sign-extended
    // operands are the signed, unsigned or mixed product.
    wire [17:0] a = {{{pins("A", 18)}}};
    wire [17:0] b = {{{pins("B", 18)}}};
    wire [17:0] c = {{{pins("C", 18)}}};
    wire [35:0] a_wide = {{{{18{{SIGNEDA & a[17]}}}}, a}};
    wire [35:0] b_wide = {{{{18{{SIGNEDB & b[17]}}}}, b}};
    wire [35:0] product = a_wide * b_wide;
    assign {{{pins("P", 36)}}} = product;
    assign SIGNEDP = SIGNEDA | SIGNEDB;
    assign {{{pins("ROA", 18)}}} = a;
    assign {{{pins("ROB", 18)}}} = b;
    assign {{{pins("ROC", 18)}}} = c;
    assign {{{pins("SROA", 18)}}} = a;
    assign {{{pins("SROB", 18)}}} = b;
"""


def module_text(path, name, declaration=True):
    """Text of one module of a library file, from its module line up to endmodule."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(name) + r"[\s(]", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {name}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    if declaration and re.search(r"\b(assign|always|initial)\b", body):
        sys.exit(f"{path}: {name} is no longer a plain declaration, its model here may be out of date")
    return body


def included(path):
    """The file and every file it includes, by name."""
    names = {os.path.basename(path)}
    with open(path) as handle:
        for text in handle:
            include = INCLUDE.match(text)
            if include:
                names |= included(os.path.join(os.path.dirname(path), include.group(1)))
    return names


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


def instances(netlist):
    """Cell type, instance count and the parameter values of every instance."""
    used = {}
    parameters = {}
    current = None
    with open(netlist) as handle:
        for number, text in enumerate(handle, 1):
            match = INSTANCE.match(text)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                used[cell] = used.get(cell, 0) + 1
                current = cell if text.rstrip().endswith("#(") else None
                continue
            if current:
                parameter = PARAMETER.match(text)
                if parameter:
                    parameters.setdefault(current, []).append((number, parameter.group(1), parameter.group(2)))
                elif text.strip().startswith(")"):
                    current = None
    return used, parameters


def check_values(cell, found, allowed):
    problems = []
    for number, name, value in found.get(cell, []):
        if name.startswith("INITVAL_"):
            if not re.match(r"^320'h[0-9a-fA-F]{80}$", value):
                problems.append(f"line {number}: {cell} {name}({value}) is not a 320-bit constant")
        elif name in allowed:
            if allowed[name] is not None and value not in allowed[name]:
                problems.append(f"line {number}: {cell} {name}({value}) is not modelled")
        elif cell == "MULT18X18D" and not name.startswith("REG_"):
            continue
        elif cell == "DP16KD" and re.match(r"^(DI|AD)[AB]\d+MUX$", name):
            if value.strip('"') != name[:-3]:
                problems.append(f"line {number}: {cell} {name}({value}) is not modelled")
        elif cell == "MULT18X18D" and name.endswith(("_CE", "_RST")):
            continue
        else:
            problems.append(f"line {number}: {cell} parameter {name} is not modelled")
    return problems


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gate_models.py NETLIST YOSYS_LATTICE_DIR OUTPUT.v [MODEL.v...]")
    netlist, library, output, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    simulation = os.path.join(library, "cells_sim_ecp5.v")
    black_boxes = os.path.join(library, "cells_bb_ecp5.v")

    # The installed simulation library is taken whole, less its DP16KD black
    # box. A file that an earlier include already pulled in is left out, so
    # no cell is defined twice.
    includes = []
    pulled_in = set()
    with open(simulation) as handle:
        for text in handle:
            include = INCLUDE.match(text)
            if include and include.group(1) not in pulled_in:
                includes.append(include.group(1))
                pulled_in |= included(os.path.join(library, include.group(1)))
            match = DEFINITION.match(text)
            if match and match.group(1) != "DP16KD":
                sys.exit(f"{simulation}: module {match.group(1)} outside an include, the library layout changed")

    dp16kd = module_text(simulation, "DP16KD")
    mult = module_text(black_boxes, "MULT18X18D")
    used, parameters = instances(netlist)
    if not used:
        sys.exit(f"{netlist}: no cell instances found")

    # Internal yosys cells left in the netlist (tri-state buffers) come from
    # the simulation library of the installation
    internal = sorted(name for name in used if name.startswith("\\$_"))
    internal_library = os.path.join(os.path.dirname(os.path.normpath(library)), "simcells.v")

    with open(output + ".tmp", "w") as out:
        out.write(f"// ECP5 cells for the gate-level smoke test, written by tests/top/gate_models.py\n")
        out.write(f"// from {simulation}, {black_boxes} and {internal_library}\n")
        for name in includes:
            out.write(f'`include "{name}"\n')
        out.write("\n" + dp16kd.rstrip() + "\n" + DP16KD_BODY + "endmodule\n")
        out.write("\n" + mult.rstrip() + "\n" + MULT_BODY + "endmodule\n")
        for name in internal:
            out.write("\n" + module_text(internal_library, name, declaration=False).rstrip() + "\nendmodule\n")

    # Every cell of the netlist needs a definition
    known = defined(netlist, False) | {"DP16KD", "MULT18X18D"} | set(internal)
    for name in includes:
        known |= defined(os.path.join(library, name), True)
    for model in models:
        known |= defined(model, True)

    problems = [f"no simulation model for {name} ({used[name]} instances)"
                for name in sorted(used) if name not in known]
    problems += check_values("DP16KD", parameters, DP16KD_VALUES)
    problems += check_values("MULT18X18D", parameters, MULT_VALUES)
    for text in problems[:40]:
        print(text)
    if problems:
        print(f"FAIL {len(problems)} problems, the netlist cannot be simulated with these models")
        sys.exit(1)

    os.replace(output + ".tmp", output)
    counts = ", ".join(f"{used.get(name, 0)} {name}" for name in ("DP16KD", "MULT18X18D"))
    print(f"PASS every one of {len(used)} cell types has a model ({counts})")


if __name__ == "__main__":
    main()
