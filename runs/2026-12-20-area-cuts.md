# Area cuts across the design

At commit c282079 the design packed into 154,380 logic cells of the
device's 83,640 (185%), so it could not be placed. Every unit was cut in
this round, each against the statement of work's estimate, with its own
testbench passing before and after and the top-level frames compared line
by line. This record gives the whole-design figures; the unit documents
under doc/spec/ have the details of each cut.

Each figure below comes from a synthesis of the committed tree (`git
archive`, then `flow/synth.ys`, which maps the units one by one and
flattens them) and `nextpnr-ecp5 --pack-only` with the committed LPF. Logic
cells are counted as LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, because a packed
distributed RAM cell takes four RAM LUTs and its write port (a 16-cell test
packed into 97 TRELLIS_COMB). The earlier engine record counted it as
three.

## Per unit, whole design

| Unit | Copies | c282079 cells | dd30abf cells | c282079 FF | dd30abf FF |
|---|---|---|---|---|---|
| Segment engines | 12 | 105,000 | 87,468 | 56,280 | 44,592 |
| Hit buffer and matcher | 3 | 11,421 | 8,652 | 9,579 | 5,985 |
| Lane receivers | 3 chambers | 10,113 | 7,257 | 6,438 | 4,638 |
| Trigger unit with its lanes | 1 | 4,810 | 4,862 | 3,402 | 3,061 |
| Ethernet | 1 | 3,498 | 3,327 | 1,845 | 1,607 |
| Spy | 1 | 2,740 | 2,442 | 1,251 | 1,042 |
| Monitors | 1 | 2,735 | 2,126 | 2,878 | 1,939 |
| Register file | 1 | 728 | 646 | 578 | 527 |
| SDRAM controller | 1 | 361 | 258 | 217 | 217 |
| Clocks, flash, resets, top-level glue | | 136 | 136 | 114 | 114 |
| Total | | 141,542 | 117,174 | 82,582 | 63,722 |

| Packed (nextpnr) | c282079 | dd30abf | Device |
|---|---|---|---|
| TRELLIS_COMB | 154,380 (185%) | 127,852 (153%) | 83,640 |
| TRELLIS_FF | 81,921 | 63,314 (76%) | 83,640 |
| DP16KD | 107 | 119 (57%) | 208 |
| MULT18X18D | 98 | 97 (62%) | 156 |

A second round on the lane receivers (one tap mover shared by a chamber's
eight lanes) and the trigger unit (8b/10b tables of its receivers and
encoders in block RAM) brought commit 521bb52 to 115,056 cells, packed into
125,626 logic cells (150%), with the lane receivers at 6,429, the trigger
unit at 3,589 and 129 DP16KD.

The lane receivers moved their 8b/10b decoding into block RAM (one DP16KD
per pair of lanes, twelve in all), which accounts for the higher EBR count.
The trigger unit's own logic shrank by 226 cells, but its count at the top
level includes the two pretrigger receivers, which still decode in logic.

## Engine

The engine decides the fit, since twelve copies take three quarters of the
design. The third architecture (in rtl/) was trimmed from 8,750 to 7,289
cells per copy at unchanged latency: narrower dividers, delay chains in
distributed RAM and shared operand selection. A fourth architecture was
built beside it, with the fit as a program of steps on one multiplier and
one wide accumulator, the hit store and its tables in distributed RAM, and
one divider for the three quotients. Both match the model on every region
of the engine testbench.

| Engine alone | Third, in rtl/ | Fourth | Fourth, second round |
|---|---|---|---|
| Logic cells | 7,289 | 4,956 | 4,856 |
| Flip-flops | 3,693 | 2,910 | 2,349 |
| clk_proc out of context, three seeds (MHz) | 117.7 to 123.8 | 119.4 to 120.6 | 111.3 to 116.1 |
| Last hit to result, 6 kept hits, no open sign (cycles) | 43 | 87 | 87 |
| one open sign | 49 + n | 125 | 125 |
| six open signs, 16 kept hits | 149 | 253 | 251 |

The fourth architecture halves the area of the fit but doubles its latency,
because one multiplier lane does the work of three and the quotients run
one after another. The board leaves about 45 cycles after the last hit, so
it would turn almost every segment into quality 6 (not finished), and the
third architecture stays in rtl/. Its largest remaining parts, found by
removing one block at a time, are the peak search (about 740 cells), the
divider with the result fields (480), the combination walk (450) and the
multiplier operand selection (400).

Two further steps were built on the fourth architecture in scratch copies,
each bit-exact on every region of the engine testbench. The first bought
latency back with a radix-4 divider started by the step that completes its
dividend, Cax0 taken as Cax without open signs, a direct choice with one
open sign and the second multiplier lane working beside the program: 5,359
cells, 2,442 flip-flops, 114.3 to 115.2 MHz, and 53 / 63 cycles with no
open sign (6 / 16 kept hits), 74 / 84 with one, 113 / 123 with three and
202 / 212 with six. Run in the top-level testbench in place of the third
architecture, it left 23 of 135 frames good against 48, so it was not
taken. The second replaced the peak search by window counts chained through
two block RAMs (even and odd windows), with a region tag per entry and a
running best that only grows, so the result does not depend on arrival
order and no old entry survives a reset: 502 cells for the peak search
against about 740, 4,539 for the engine with it, peak known 4 cycles after
the last candidate. Its own testbench checks 3,000 candidate sets in eight
orders each and 4,484 resets at random points, and catches each of three
planted faults.

## What did not work

Moving the spy's per-engine result and hit selection into the top level
(one result stream per chamber into the spy) came out 95 cells larger and
411 flip-flops heavier, because a four-way choice costs the same wherever it
sits and no longer merges with the spy's own queue multiplexer. It was not
kept.

## Still open

The design needs 150% of the device at commit 521bb52. Commit dd30abf with
the engine files of the fourth architecture's second round synthesizes to
88,916 cells and packs into 97,002 logic cells (116%), so even the smaller
engine leaves the design above the device. Reaching a fit needs an engine
near 3,500 cells with the third architecture's latency, and the other units
near the statement of work's estimates (together about 25,000 cells against
27,588 at 521bb52). Not run: place and route of the whole design, which
cannot start while it does not fit.
