# Area: second round across the units, the carry map and the engine choice

At commit 6aceaac the whole design packed into 126,145 logic cells
(TRELLIS_COMB) of the device's 83,640 (151%). This round cut every unit
again, found and removed a packing overhead of the flow, and chose between
three engines. Each unit's figure below comes from the unit synthesized
alone (`synth_ecp5 -nowidelut`) and packed out of context with
`nextpnr-ecp5 --pack-only`, before and after, with the stock Yosys carry map
on both sides; the whole-design figures come from `make synth` and `make
pack` on a copy of the committed tree. Units with DELAYF or IDDRX2F inside
were packed with fabric stand-ins for them, since nextpnr refuses a DELAYF
that is not on a top-level pad.

## Units

| Unit, packed logic cells | Before | After | Cut |
|---|---|---|---|
| Lane receivers, one chamber | 2,168 | 1,905 | 12% |
| Matcher, one chamber | 3,605 | 3,297 | 8.5% |
| Trigger unit with its lanes | 3,690 | 2,695 | 27% |
| Ethernet, register file, SDRAM, flash | 4,610 | 3,283 | 29% |
| Spy | 2,534 | 2,169 | 14% |
| Monitors | 2,198 | 2,189 | 0.4% |

Each unit kept its testbench outputs byte for byte (lane log, matcher unit
runs, Ethernet replies, spy records) and the top-level harness output line
for line, except the trigger, whose faster result path turned eight frames
that had been sent as not finished into the model's fit. The trigger and the
spy now read a result from the engine's outputs, which hold from `res_valid`
until the slot opens again, instead of copying it. None of the units reached
the target it was given (the monitors stay at their 181 counters, the
matcher at its tube-range checks, about 820 cells a chamber).

## Carry chains

The place and route with five engines (runs/pnr-7741d70-five-engines)
showed 3,110 CCU2C cells that nextpnr had added to the netlist: a feed-in
and a feed-out on nearly every carry chain, even where the carry-in was a
constant and the carry-out had no load. The project's carry map and
`flow/carry_ends.py` (doc/spec/flow.rst, "Carry chains") remove most of them.

| Commit aa7a005, whole design | Packed logic cells |
|---|---|
| Stock map | 126,178 (150.9%) |
| Stock map, unused carry-outs disconnected | 121,816 (145.6%) |
| Project map, carry ends disconnected | 120,348 (143.9%) |

`make arith-check` proves the map equal to the operators it replaces. Other
Yosys settings moved one engine by 2% at most (`-dff` 4,848 against 4,872,
ABC9 with a 10 ns delay target 4,815, wide LUTs 4,912), and the delay target
could not be given per unit in the flow, so none was taken.

## Engine

Three engines were taken to the end of the round, each bit-exact on the
engine testbench. The whole-design figures are the committed units of this
round with each engine in turn, packed with the project's carry map.

| Engine | One engine, packed | Whole design, packed | Last hit to result, 6 / 16 kept, no open sign | one open sign | Top-level frames good |
|---|---|---|---|---|---|
| Third architecture (was in rtl/) | 7,680 (stock map) | 116,825 (139.7%) | 43 / 53 | 55 / 65 | 69 of 135 |
| Third architecture, area round | 6,650 (stock map) | 104,299 (124.7%) | 43 / 53 | 55 / 65 | 61 of 135 (before the trigger change) |
| Fourth architecture with block-RAM peak search | 4,872 | 84,161 (100.6%) | 51 / 61 | 71 / 82 | 42 of 135 |

Only the fourth architecture comes near the device, so it went into rtl/
(commit 309922e). It costs latency: every region with an open sign, about a
fifth of the fitted regions in the physics study, now finishes after its
release, and the top-level cases went from 69 to 42 good frames of 135
(`make tb-top` at 309922e, 2 of 16 cases pass).

Whole design at 309922e, cells (LUT4 + 2 CCU2C + 6 DPR16X4) per unit from
the synthesis log:

    mdt_engine        x12  cells   58812  FF   26220  EBR   96  MULT  96
    mdt_matcher       x3   cells    9648  FF    5352  EBR   33  MULT   0
    mdt_chamber_rx    x3   cells    5697  FF    4356  EBR   12  MULT   0
    mdt_trigger       x1   cells    2560  FF    2103  EBR   13  MULT   1
    mdt_eth           x1   cells    2237  FF    1198  EBR    3  MULT   0
    mdt_spy           x1   cells    2150  FF     840  EBR    5  MULT   0
    mdt_monitor       x1   cells    2118  FF    1939  EBR    6  MULT   0
    mdt_regs          x1   cells     690  FF     495  EBR    0  MULT   0
    mdt_sdram         x1   cells     221  FF     159  EBR    0  MULT   0

    TRELLIS_COMB:   84161/  83640   100%
    TRELLIS_FF:     42490/  83640    50%
    DP16KD:           168/    208    80%
    MULT18X18D:        97/    156    62%

## The fit

At 309922e the design was 521 logic cells over the device. A further round
on the fourth architecture (commit f53c087) turned clears into flip-flop
resets and constants into reset values, and moved the sum pass's rs, ru and
z, the L table, the cross term of B² and the tripling of e4 into two more
block RAMs and two more multipliers per engine: 4,273 logic cells per engine
instead of 4,872, with the same latency in every cell of the table and the
engine, peak and divider testbenches bit-exact. The whole design then packs
into the device (`make pack` at f53c087):

    TRELLIS_COMB:   77435/  83640    92%
    TRELLIS_FF:     42001/  83640    50%
    DP16KD:           192/    208    92%
    MULT18X18D:       121/    156    77%

## Latency buy-back, not taken

A round on the engine of f53c087 for latency (sums of the kept combination
straight from the sum pass with one open sign, the program started in the
cycle of the last sum, the sign looked up a cycle after its step) brought one
open sign from 71 / 82 to 63 / 74 cycles (6 / 16 kept hits) and no open sign
from 51 / 61 to 50 / 60, for 109 more logic cells per engine (4,382), bit-exact
on every engine check. A second divider beside the slope gave 64 / 75 and
49 / 59 for 217 cells more. Regions with an open sign still miss their
release either way, since the top-level cases leave about 50 to 54 cycles
after the last hit, so neither went into rtl/: 1,300 more logic cells in a
design at 92.6% would cost routing, and by the engine's own figures no
frame of the top-level cases would change (the top-level cases were not run
with it).

## Still open

The fourth architecture's latency leaves every region with an open sign
unfinished at its release. The gate-level smoke test ran on the netlist of
309922e (same frames as the RTL in single_region); line coverage was not run
in this round.
