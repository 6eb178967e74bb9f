# perpignan-mdt

Production image of a drift-tube segment-trigger board for one sector
station of a muon endcap trigger. One LFE5U-85F (speed grade 8, CABGA554)
takes the hits of three monitored drift-tube chambers on 24 LVDS lanes at
480 Mb/s, matches them to up to four pretrigger regions at once, and sends
one straight segment per chamber and region to the sector combiner exactly
64 bunch crossings (1.6 µs) after the region's pretrigger frame started.
Twelve segment engines run at 80.158 MHz, twice the 40.079 MHz bunch clock. Registers, tables and spy captures are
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
faults in copies of the design. It ends with one `N passed, N failed` line.
tests/known_misses.txt lists known failures by item, each with its cause: a
top-level frame that leaves late (listed in tests/top/late_frames.txt) or a
planted fault that is not caught. A check passes with exactly its listed
items failing, and fails on anything else.

Outside CI:

| Command | Result |
|---|---|
| `make -C model study-full` | Physics study at 2,000,000 tracks (about 6 minutes) |
| `make release` | Every full-size run below, with place and route on seeds 1 to 4 |
| `make pnr SEED=n` | Place and route with the committed LPF, timing and hold report, placement pictures (1.5 to more than 8 hours at 93% of the device) |
| `make bit SEED=n` | Bitstream |
| `make tb-coverage` | Line coverage of the RTL under the top-level testbench |
| `make tb-gate` | Smoke test of the synthesized netlist |

## Status

Figures below come from the run records and checks named with them, at the
commits they name. On a clean clone of commit 373f829, with an empty HOME,
`.ci/run` ended with 19 passed and 0 failed after about 15 minutes on a machine
shared with place-and-route runs. The top-level cases pass with 85 of 141
frames listed late and the planted-fault run with fault M010 listed as not
caught (tests/known_misses.txt). The RTL is that of commit 373f829, and
later commits change no RTL or CI check.

The design is complete at full width: every unit of the statement of work is
built and simulates under the top-level testbench, and the twelve engines
and every other unit fit the device together (77,972 of 83,640 logic cells,
93.2%, at commit 373f829).

Timing closure is open. Known issue 1 gives every routed seed of the last
two layouts at the board's clock (bunch clock 40.079 MHz, clk_proc
80.158 MHz) with the pins of the committed LPF.

### Met

| Target | Figure | Source |
|---|---|---|
| Same hits as the double-precision fit on tracks of six or more hits, intercept within 30 µm, at 200 kHz per tube | 99.07% (target 98%) | runs/2026-12-20-physics-study-full.md |
| RTL's fitted values bit-exact with the model | every engine region of the unit testbench, 5,101 regions | `make tb-engine` |
| Segment exit time 768 UI after the pretrigger frame at the pins | −0.14 to +0.50 UI in every top-level case | `make tb-top`, doc/spec/trigger.rst |
| The design fits the device | 77,972 of 83,640 logic cells (93.2%), 192 of 208 DP16KD, 121 of 156 MULT18X18D at commit 373f829 | `make pack`, runs/pnr-373f829 |
| Every port with its pin and I/O standard | 96 ports on 129 pins | `make pincheck` |
| No unknown on a control output after reset | four-state run clean | `make tb-fourstate` |
| Ethernet stays up without the bunch clock, relock restores the configuration without register writes | clock and reset testbench | `make tb-clocks` |
| Line coverage of the RTL under the top-level testbench at least 90% | 96.6% of the lines at commit ce01e3e (target 90%), the flash 40% | `make tb-coverage`, runs/coverage-ce01e3e |
| Netlist smoke test | the synthesized netlist of the RTL of commit ce01e3e sends the same frames as the RTL in single_region and passes it, with the listed late frame of lane 2 | `make tb-gate`, doc/spec/testbench.rst |

### Known issues

These are open, each with its cause. The failures they cause in CI are
listed by item in tests/known_misses.txt.

1. Timing closure. The release asks for every clock met, hold too, on the
   committed seed (seed 1) and on one of seeds 2 to 4. On commit 373f829,
   whose RTL main holds (runs/pnr-373f829), seeds 3 and 4 meet every clock
   and hold: seed 4 with clk_lane_left at 145.45 MHz (21.0% above
   120.237) and clk_proc at 90.21 MHz (12.5% above 80.158), seed 3 by
   4.5% and 3.5%. Seed 2 misses clk_lane_left by 10.2% (107.94 MHz),
   clk_tx by 4.8% (118.95 MHz against 125) and clk_proc by 0.6%
   (79.69 MHz), with hold met. Seed 1, the committed seed, misses
   clk_lane_right by 15.8% (101.31 MHz) and clk_lane_left by 3.7%
   (115.78 MHz) and meets clk_proc by 3.5%, with hold met. The release
   target is therefore not met: two of four seeds meet every clock, but
   not the committed one. The tightest paths left are a matcher's lane reset copy
   across the die (seed 3, clk_lane_left), the live set of a chamber
   receiver (seed 4), and engine multipliers that the placer puts far from
   their engine (seed 3, clk_proc). Seed 2 fails where the placer split a
   lane receiver of chamber 2 from its phase register (clk_lane_left), put
   the Ethernet transmit buffer's EBR across the die from its output
   register (clk_tx), and spread engine 3's sum pass (clk_proc). Seed 1
   fails where it put the trigger's request FIFO EBR across the die from
   the setup logic that writes it (clk_lane_right) and spread chamber 2's
   word take (clk_lane_left). With 192 of 208 EBRs and 93% of the logic
   cells in use, the placer's spread of a unit is what decides; region
   constraints for the lanes and FIFOs are the next thing to try. The
   layout of the commit before,
   dc18d74 (runs/pnr-dc18d74), met every clock on seed 2 (clk_lane_left
   by 0.4%), missed clk_lane_left by 3.1% on seed 3 and by 1.9% on seed 4,
   and its seed 1 still had 17,280 arcs left after 21,792 s of routing
   when this was written. 373f829 gave each engine a processing reset copy
   of its own and moved the receivers' decode and buffers onto their
   word-stage reset copy, after the paths of that layout. Routing takes
   1.2 hours to more than 7.5 hours per seed at 93% of the logic cells
   (router1 times in the run records).
2. Latency. 56 of the 141 frames of the top-level cases carry the model's
   bytes and 85 leave on time with quality 6 (not finished) where the model
   has a fit (`make tb-top` in CI on commit 373f829). Those 85 are listed in
   tests/top/late_frames.txt, and the eighteen tests pass with exactly those
   late. The engine in rtl/
   is the fourth architecture, taken for its area: 51 / 61 cycles from the last hit to the result with no open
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
   one engine 4,273 (estimate 2,600), one matcher 3,526 (2,000), the trigger
   unit with its lanes about 2,800 (2,300), the monitors 2,189 (1,650 with
   the spectra). The lane receivers (1,905 a chamber) and Ethernet,
   registers, SDRAM and spy together are within their estimates.
4. Planted fault M010 (one spurious cycle of the fit pipeline after
   rgn_open) is not caught by the engine testbench, which does not check the
   result time of a region that ends within a cycle of opening. The lane
   testbench does not check the direction of a delay recentre (a planted
   wrong direction changed the lane log but no check). The trigger unit
   testbench takes only the fast region-opening path. The spy FIFO
   testbench stops its write clock only at the board's clock ratio (with a
   40 MHz read clock the old FIFO would not always have failed), the spy
   testbench reads signals inside the unit, and the engine testbench takes
   the two-cycle report time of an unsynchronized region as a constant of
   its own rather than from the engine document. tests/top/late_frames.txt
   is written from a run log, so writing it from a run of faulty RTL would
   list that fault's frames as late. A comment in rtl/mdt_spy.v says that
   only 128 of the 512 records FIFO rows are used, but the capture
   overflows only when all 512 are full.
5. The hold check (flow/hold.py) computes global clock skew from the flat
   pip delays of nextpnr's database, not from measured figures. The RGMII
   timing budget uses assumed device figures, and the SDRAM budget takes the
   FPGA's figures from the Trellis database, which has one corner, and
   assumes the SDRAM's figures and the board traces (0 to 150 mm). The crossing of
   engine results into the trigger's lane clock has a documented bound of
   29.2 ns that nextpnr does not time.
6. The flash has no path from the register map (its coverage is 40%), the
   drift-time spectra histogram d rather than d − t0, the SDRAM controller
   moves one word per request, and the Ethernet clock domains are never
   reset alone in the top-level cases.
7. Weaknesses found while mending the pin-level faults (runs/2026-12-21-pin-defects.md):
   with L = 63 at the full lane rate the history passes fall so far behind
   that most regions of the matcher testbench's random runs are ended by
   the next open of their slot (part of R-11). A late fit that reaches
   the spy within 16 cycles of its slot's next open can be dropped, and its
   record stays incomplete (6 of 24 records complete in the spy
   testbench's run of late fits). The SDRAM model checks bus contention
   once a cycle, so a short overlap at a read-to-write turnaround would not
   show. The top-level testbench runs the bunch clock at 40.000 MHz.
