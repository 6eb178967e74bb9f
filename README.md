# perpignan-mdt

Production image of a drift-tube segment-trigger board for one sector
station of a muon endcap trigger. One LFE5U-85F (speed grade 8, CABGA554)
takes the hits of three monitored drift-tube chambers on 24 LVDS lanes at
480 Mb/s, matches them to up to four pretrigger regions at once, and sends
one straight segment per chamber and region to the sector combiner exactly
64 bunch crossings (1.6 µs) after the region's pretrigger frame started.
Twelve segment engines run at 80 MHz. Registers, tables and spy captures are
reached over RGMII gigabit Ethernet, and spy data is held in a 16-bit SDR
SDRAM.

The segment of each chamber comes from the seeded method: every matched hit
gives two intercept candidates b± from the pretrigger's slope, the densest
two-bin window of 1 mm bins selects the hits and their left-right signs, and
a least-squares fit over every combination of the signs the window leaves
open gives the intercept, the slope correction and χ². Everything is fixed
point in fabric, and a C++ model computes the same numbers bit for bit.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Algorithm, number formats, matching rules, slots, and the units' own sections |
| doc/interface.rst | Frames, hit word, CRC, quality codes, registers and tables, protocol and spy records |
| doc/pins.rst | Pin and bank plan |
| doc/clocks.rst | Clock and reset plan, every clock crossing |
| doc/floorplan.rst | Where the placer puts each unit, and the crowded parts of the die |
| doc/design_review.rst | Faults found in the plan and later, their fixes and the tests that cover them |
| runs/ | Records of the runs that decided something, with report excerpts |

## Build and test

The tools are Yosys, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog,
g++ and Python 3. `.ci/run` installs what is missing and runs the one test
command

    make test

which lints the RTL, checks the pin plan against the device's package data,
runs the cell models and the clock and reset testbench, the model's unit
tests, the reduced physics study and the case check, the unit testbenches
(engine with its peak search and divider, lane receiver, Ethernet, register
file, matcher, monitors, spy, SDRAM, flash, trigger and the cell models),
the top-level testbench and the four-state run, proves the carry-chain map
equal to the operators it replaces, synthesizes the whole design and packs
it for the device, shows the hold check failing on its bad case, and plants
faults in copies of the design. It ends with one `N passed, N failed` line. A check
that fails passes CI only when it stands in tests/known_misses.txt with its
cause.

Outside CI:

| Command | Result |
|---|---|
| `make -C model study-full` | Physics study at 2,000,000 tracks (about 6 minutes) |
| `make release` | Every full-size run below, with place and route on seeds 1 to 4 |
| `make pnr SEED=n` | Place and route with the committed LPF, timing and hold report, placement pictures (about 2 hours at 92% of the device) |
| `make bit SEED=n` | Bitstream |
| `make tb-coverage` | Line coverage of the RTL under the top-level testbench |
| `make tb-gate` | Smoke test of the synthesized netlist |

## Status

Figures below come from the run records and checks named with them. On a
clean clone of commit bdd1527, with an empty HOME, `.ci/run` ended with 15
passed and 2 failed after about 29 minutes on a machine shared with other
runs, and both failures are listed known misses (the pack check and the
top-level cases), so CI passes. Later commits change only documents and run
records.
The design is complete at full width: every unit of the statement of work is
built and simulates under the top-level testbench, but it does not fit the
device with its twelve engines, so it has not been placed and routed whole.

### Met

| Target | Figure | Source |
|---|---|---|
| Same hits as the double-precision fit on tracks of six or more hits, intercept within 30 µm, at 200 kHz per tube | 99.07% (target 98%) | runs/2026-12-20-physics-study-full.md |
| RTL's fitted values bit-exact with the model | every engine region of the unit testbench | `make tb-engine` |
| Segment exit time 768 UI after the pretrigger frame at the pins | −0.14 to +0.50 UI in every top-level case | `make tb-top`, doc/spec/trigger.rst |
| Every port with its pin and I/O standard | 96 ports on 129 pins | `make pincheck` |
| No unknown on a control output after reset | four-state run clean | `make tb-fourstate` |
| Ethernet stays up without the bunch clock, relock restores the configuration without register writes | clock and reset testbench | `make tb-clocks` |
| Line coverage of the RTL under the top-level testbench at least 90% | 96.6% of the lines at commit 521bb52 (target 90%), the flash 40% | `make tb-coverage` |
| Netlist smoke test | the synthesized netlist sends the same frames as the RTL in single_region (a case that misses on the RTL too, item 3) | `make tb-gate` |

### Known issues

These are open, each with its cause. The checks that fail because of them
are listed in tests/known_misses.txt.

1. The design does not fit. At commit bdd1527 it needs 115,767 logic cells
   before packing and 126,517 after (151% of 83,640), and twelve engines
   take 87,468 of them (runs/2026-12-20-area-cuts.md). Four engine
   architectures over the same arithmetic were built and are bit-exact with
   the model (runs/2026-12-20-engine-area.md and the area-cut record). The
   third, in rtl/, takes 7,289 cells per engine after this round's cut; the
   fourth halves the fit's area (4,856 cells) at twice its latency, and with
   the latency partly bought back it takes 5,359 cells and is 10 to 63
   cycles slower than the third, which halved the frames that finish in the
   top-level cases (23 of 135 good against 48 at commit 521bb52). The
   statement of work estimates 2,600 per engine. A fit needs an engine near
   3,500 cells at the third architecture's latency and the other units near
   their estimates.
2. Without a fit the design has not been placed and routed whole, so no
   full-size timing, hold report, seed sweep or bitstream exists. Without
   the engines, commit bdd1527 meets every clock on seed 1 and misses
   clk_lane_left by 1.3% on seed 2, on the single reset copy of the left
   lane domain (runs/pnr-bdd1527-no-engines); the hold check passed on both
   seeds with a worst slack of 0.347 ns. At d33a029 clk_proc had failed in
   the matchers' merge (runs/pnr-d33a029-no-engines), which is now fixed.
3. Nine of the sixteen top-level tests miss (7 pass at commit bdd1527,
   61 of 135 frames good). Every frame leaves on time, and every miss is a
   segment with quality 6 (not finished) where the model has a fit. A result
   must leave its engine by about 60.2 crossings after the frame start; the
   matcher's hit_done comes at 34.6 to 36.6 in single_region, and the engine
   needs 43 cycles (21.5 crossings) after the last hit with no open sign,
   49 + n with one and up to 149 with six, so regions with open signs miss.
   With several regions open, the matchers' history passes still run one
   after another (review finding R-11), and a hit of the last of four
   regions in one crossing can reach its engine 39.6 crossings after its
   deadline.
4. Units above the statement of work's estimates, in logic cells at commit
   bdd1527: the lane receivers 6,429 (estimate 6,000), the matchers 9,363
   (6,000), the trigger unit with its lanes and encoders 3,589 (2,300), the
   monitors 2,126 (1,650 with the spectra), Ethernet, registers, SDRAM and
   spy 6,656 (6,000).
5. A region opens about 17.7 crossings after its frame start (plan 10): the
   frame itself takes 8.3, the receiver 3.0, the setup 3.3, the crossing to
   the processing clock 1.5 and the table lookup 1.5.
6. The hold check (flow/hold.py) has run only on the netlist without the
   engines. Global clock skew in it comes from the flat pip delays of
   nextpnr's database, not from measured figures. The RGMII and SDRAM timing
   budgets use assumed device figures.
7. The flash has no path from the register map (its coverage is 40%), the
   drift-time spectra histogram d rather than d − t0, the SDRAM controller
   moves one word per request, and the Ethernet clock domains are never
   reset alone in the top-level cases.
8. The testbenches of the trigger unit and its setup sweep ran during
   development but are not committed.
