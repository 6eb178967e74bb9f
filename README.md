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
| doc/design_review.rst | Faults found in the plan and later, their fixes and the tests that cover them |
| runs/ | Records of the runs that decided something, with report excerpts |

## Build and test

The tools are Yosys, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog,
g++ and Python 3. `.ci/run` installs what is missing and runs the one test
command

    make test

which lints the RTL, checks the pin plan against the device's package data,
runs the cell models and the clock and reset testbench, the model's unit
tests, the reduced physics study and the case check, the engine and lane
unit testbenches, the top-level testbench and the four-state run,
synthesizes the whole design and packs it for the device, and plants faults
in copies of the design. It ends with one `N passed, N failed` line. A check
that fails passes CI only when it stands in tests/known_misses.txt with its
cause.

Outside CI:

| Command | Result |
|---|---|
| `make -C model study-full` | Physics study at 2,000,000 tracks (about 6 minutes) |
| `make pnr SEED=n` | Place and route with the committed LPF, timing report and placement picture |
| `make bit SEED=n` | Bitstream |
| `make tb-coverage` | Line coverage of the RTL under the top-level testbench |
| `make tb-gate` | Smoke test of the synthesized netlist |

## Status

Figures below come from the run records and checks named with them. On a
clean clone of this commit `make test` ends with 13 passed and 2 failed,
and both failures are listed known misses (the pack check and the top-level
cases), so CI passes.
The design is complete at full width: every unit of the statement of work is
built, but it does not yet fit the device with its twelve engines, so it has
not been placed and routed whole.

### Met

| Target | Figure | Source |
|---|---|---|
| Same hits as the double-precision fit on tracks of six or more hits, intercept within 30 µm, at 200 kHz per tube | 99.07% (target 98%) | runs/2026-12-20-physics-study-full.md |
| RTL's fitted values bit-exact with the model | 5,089 engine regions, none mismatched | `make tb-engine` |
| Segment exit time 768 UI after the pretrigger frame at the pins | −0.14 to +0.50 UI in the top-level cases | `make tb-top`, doc/spec/trigger.rst |
| Every clock met with real I/O on the frozen pins, without the engines | all pass on seed 1, clk_sys by 1% | runs/pnr-b69a633-seed1 |
| Every port with its pin and I/O standard | 96 ports on 129 pins | `make pincheck` |
| No unknown on a control output after reset | four-state run clean | `make tb-fourstate` |
| Ethernet stays up without the bunch clock, relock restores the configuration without register writes | clock and reset testbench | `make tb-clocks` |

### Known issues

These are open, each with its cause. The checks that fail because of them
are listed in tests/known_misses.txt.

1. The design does not fit. Each segment engine takes about 7,800 LUT4
   equivalents (4,477 LUT4 and 1,682 carry cells), and the packed design
   needs 154,380 logic cells of 83,640 (185%). Three engine architectures
   were built over the same arithmetic (runs/2026-12-20-engine-area.md): the
   first took about 23,000 per engine, the compact one 6,891, and the third
   traded 950 of those back for latency. The statement of work estimates
   2,600 per engine including calibration. The next step is a fourth
   architecture with the multiplier operands in distributed RAM.
2. Without a fitted engine the design has not been placed and routed whole,
   so no full-size timing, seed sweep or bitstream exists. The run without
   the engines met every clock on one seed.
3. Most top-level cases still miss. Their frames leave on time, but many
   segments carry quality 6 (not finished) where the model has a fit. In the
   single-region case the result must leave its engine by about 60.2
   crossings after the frame start, and the chain measures 58.5 to 61.5 (the
   specification's latency section gives every step). The engine takes 39 to
   49 cycles after the matcher's last hit there, and 149 in the longest case
   (six open signs). With several regions open, the matchers' history passes
   queue at the chamber's single merge, so hits reach the engines up to 58
   crossings after their frame.
4. Several units are larger than the statement of work's estimates: the 24
   lane receivers about 9,500 LUT4 equivalents (estimate 6,000), the three
   matchers about 13,100 (6,000), the trigger unit 3,187 (2,300), the
   monitors 2,732 (1,650 with the spectra), Ethernet, registers, SDRAM and
   spy about 7,300 (6,000).
5. The latency chain is longer than the plan's: a region opens 18 to 22
   crossings after its frame start (plan 10), and the matcher delivers a
   region's last hit 6 to 7 crossings after the deadline crossing starts at
   lookback 24, and 12 to 14 at lookback 63 (plan 3).
6. Hold timing is not checked, because nextpnr-ecp5 prints no hold analysis.
   Clock crossings are bounded only by nextpnr's largest routed delay per
   pair of clocks. The RGMII and SDRAM timing budgets use assumed device
   figures.
7. Line coverage of the RTL under the top-level testbench was 79.7% on an
   earlier tree (target 90%) and has not been rerun. The gate-level smoke
   test (`make tb-gate`) has never run, for lack of simulation models of the
   block RAM and multiplier cells.
8. The top-level testbench loads registers by forcing the register bus, so
   the Ethernet path is tested only in its own testbenches, which are not
   yet committed, and neither are those of the monitors, spy, SDRAM and
   flash. The flash has no register window yet, the drift-time spectra
   histogram d rather than d − t0, and the SDRAM controller moves one word
   per request.
9. The clock-domain resets in the top-level cases are forced at the reset
   synchronizers, before the first region opens; the two Ethernet clock
   domains are not reset alone there.
