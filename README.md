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

Figures below come from the run records and checks named with them, at the
commits they name. On a clean clone of commit e32c59d, with an empty HOME,
`.ci/run` ended with 17 passed and 2 failed after about 29 minutes on a
machine shared with place-and-route runs, and both failures are listed known
misses (the top-level cases and one planted fault), so CI passes. Later
commits change only documents and run records.

The design is complete at full width: every unit of the statement of work is
built and simulates under the top-level testbench, and since commit f53c087
the twelve engines and every other unit fit the device together (77,435 of
83,640 logic cells, 92.6%).

The first place and route of the whole design (commit f53c087, seeds 1 to
4 side by side, runs/pnr-f53c087) routed seed 3 after 2 h 7 min of routing:
every clock meets its target except clk_proc, which reaches 76.98 MHz
against 80 (3.8% short) on a path inside one engine whose cells are spread
over the die, and the hold check passes on every clock (worst slack 0.291
ns). Seeds 1, 2 and 4 were still routing when the session ended, so no
bitstream has been packed.

### Met

| Target | Figure | Source |
|---|---|---|
| Same hits as the double-precision fit on tracks of six or more hits, intercept within 30 µm, at 200 kHz per tube | 99.07% (target 98%) | runs/2026-12-20-physics-study-full.md |
| RTL's fitted values bit-exact with the model | every engine region of the unit testbench, 5,101 regions | `make tb-engine` |
| Segment exit time 768 UI after the pretrigger frame at the pins | −0.14 to +0.50 UI in every top-level case | `make tb-top`, doc/spec/trigger.rst |
| The design fits the device | 77,435 of 83,640 logic cells (92.6%), 192 of 208 DP16KD, 121 of 156 MULT18X18D at commit f53c087 | `make pack`, runs/2026-12-21-area-and-flow.md |
| Every port with its pin and I/O standard | 96 ports on 129 pins | `make pincheck` |
| No unknown on a control output after reset | four-state run clean | `make tb-fourstate` |
| Ethernet stays up without the bunch clock, relock restores the configuration without register writes | clock and reset testbench | `make tb-clocks` |
| Line coverage of the RTL under the top-level testbench at least 90% | 96.6% of the lines at commit f53c087 (target 90%), the flash 40% | `make tb-coverage` |
| Netlist smoke test | the synthesized netlist of commit 309922e (carry map, fourth engine architecture) sends the same frames as the RTL in single_region, a case that misses on the RTL too (item 2) | `make tb-gate` |

### Known issues

These are open, each with its cause. The checks that fail because of them
are listed in tests/known_misses.txt.

1. Timing closure is open. On seed 3 of commit f53c087 clk_proc reaches
   76.98 MHz against 80: the path runs from an engine's sum pass to its
   step register, and 11.2 ns of its 13.0 ns are routing between cells of
   one engine that the placer spread over the die at 92.6% of the logic
   cells (runs/pnr-f53c087). Every other clock meets its target there
   (clk_lane_left 137.6, clk_lane_right 145.2, clk_sys 109.3 MHz), and hold
   passes. Routing took 2 h 7 min on seed 3, where the design with five
   engines at 84% routed in half an hour, and seeds 1, 2 and 4 had not
   finished after about 2 h 10 min, so the release's four seeds and the
   bitstream are still to come. The most crowded part of the die is the
   strip of lanes and matchers on the left (doc/floorplan.rst).
2. Latency. Two of the sixteen top-level tests pass and 52 of 135 frames
   carry the model's fit (`make tb-top` on the RTL of commit 41ccdae);
   every other frame leaves on time with quality 6 (not finished). The engine in rtl/ is the fourth architecture, taken for
   its area: 51 / 61 cycles from the last hit to the result with no open
   sign (6 / 16 kept hits), 71 / 82 with one open sign and up to 209 with
   six, where a result must leave about 50 to 54 cycles after the last hit.
   So every region with an open sign, about a fifth of the fitted regions of
   the physics study, misses its release. The third architecture took 43 /
   53 and 55 / 65 but does not fit twelve times (runs/2026-12-21-area-and-flow.md);
   a round for latency on the fourth reached 63 / 74 with one open sign and
   was not taken. With several regions open the matchers' history passes
   still run one after another (review finding R-11). Regions open 14.8 to
   18.3 crossings after their frame start (plan 10, R-7).
3. Units above the statement of work's estimates, in packed logic cells:
   one engine 4,273 (estimate 2,600), one matcher 3,297 (2,000), the trigger
   unit with its lanes about 2,800 (2,300), the monitors 2,189 (1,650 with
   the spectra). The lane receivers (1,905 a chamber) and Ethernet,
   registers, SDRAM and spy together are within their estimates.
4. Planted fault M010 (one spurious cycle of the fit pipeline after
   rgn_open) is not caught by the engine testbench, which does not check the
   result time of a region that ends within a cycle of opening. The lane
   testbench does not check the direction of a delay recentre (a planted
   wrong direction changed the lane log but no check). The trigger unit
   testbench takes only the fast region-opening path.
5. The hold check (flow/hold.py) computes global clock skew from the flat
   pip delays of nextpnr's database, not from measured figures. The RGMII
   and SDRAM timing budgets use assumed device figures. The crossing of
   engine results into the trigger's lane clock has a documented bound of
   29.2 ns that nextpnr does not time.
6. The flash has no path from the register map (its coverage is 40%), the
   drift-time spectra histogram d rather than d − t0, the SDRAM controller
   moves one word per request, and the Ethernet clock domains are never
   reset alone in the top-level cases.

