# Segment engine: area and latency

The specification asks the fitter to try every combination of up to six open
signs (64), and the device must hold twelve engines beside about 36,500 LUT4
equivalents of other units. Two engines over the same fixed-point arithmetic
were built and timed alone (yosys `synth_ecp5 -nowidelut -top mdt_engine`,
nextpnr-ecp5 `--out-of-context --placer static` at 107 MHz). Both match the
model's `engine_fixed` on all 3,083 regions of the engine unit testbench.

| | First engine | Compact engine | Compact, latency cut (in rtl/) |
|---|---|---|---|
| LUT4 | 16,780 | 4,015 | 4,477 |
| CCU2C | 3,080 | 1,438 | 1,682 |
| LUT4 equivalents (LUT4 + 2 CCU2C) | 22,940 | 6,891 | 7,841 |
| DPR16X4 | 0 | 80 | 89 |
| FF | 10,458 | 4,436 | 4,655 |
| MULT18X18D, DP16KD | 11, 5 | 8, 5 | 8, 5 |
| clk_proc, seeds 1 / 2 / 3 (MHz) | 94.2 / 99.5 / – | 116.2 / 118.3 / 122.7 | 121.1 / 116.5 / 113.2 |
| Last hit to result, no open sign, 6 kept (cycles) | 82 | 86 | 43 |
| Last hit to result, one open sign, n kept | | | 49 + n |
| Last hit to result, 16 kept, six open | 101 | 176 | 149 (164 with a hit every cycle) |
| Twelve engines plus the rest (LUT4 equivalents) | about 312,000 | about 119,000 | about 127,000 (152%) |

The first engine is that of commits 1374e93 and abe8ed8; the compact ones
are in the history of rtl/mdt_engine.v after them.

The first engine held 16 hit slots and 32 candidates in registers, built the
score's coefficients on eight multiplier lanes, walked the 64 combinations
with four enumerators of six 39-bit fields and solved the kept combination
with three dividers. The compact one keeps hits in distributed RAM, shares
one bank of 32 comparators between the peak and the window test, scores one
combination per cycle on three multipliers and solves on one divider. Its
largest remaining parts are the multiplier operand multiplexers (about 620
LUT4), the divider (about 450 LUT4 and 158 CCU2C), the peak comparators (160
CCU2C) and the store's drift-time comparators (120 CCU2C). Where the cycles
go at six open signs: enumeration 72, the three divisions 33, coefficients
24, sum pass 12.

The third step kept the compact architecture and cut its latency: with no
open sign only one coefficient step runs and the walk is skipped, one open
sign is decided from the sign of one coefficient, a second divider runs the
intercept beside the slope, and the peak search and the sum pass start
earlier. It costs 950 LUT4 equivalents. Regions with up to one open sign now
finish inside the fixed latency at the nominal deadline, the latency budget
leaving about 45 to 55 cycles after the last hit.

Twelve engines still do not fit the device, so the design has not been
placed and routed with its engines. The next step is a
third architecture: coefficient and solution operands held in small
distributed RAMs so each multiplier input has one or two sources, K
accumulated serially, and two combinations per cycle on the calibration
multipliers, which idle after the last hit.

A weakness found with the compact engine: the unit testbench never reaches
the large score terms (|B| at or above 2^17, A² at or above 2^16), and a
planted wrong shift in the B² term passed all 3,083 regions. A directed
harness with made-up tables reached them and caught the fault in 16 of 400
regions; it is not yet part of the committed tests.

Later in the day the third architecture was cut to 7,289 cells per engine
at unchanged latency, and a fourth architecture with the fit as a program
on one multiplier lane was built in three steps (4,956, 4,856 and, with
latency bought back, 5,359 cells). Those figures count a distributed RAM
cell as six logic cells, as packing shows, where the table above counts it
as three. The record "Area cuts across the design" has them.
