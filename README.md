# perpignan-mdt

Production image of a drift-tube segment-trigger board for one sector
station of a muon endcap trigger. One LFE5U-85F (speed grade 8, CABGA554)
takes the hits of three monitored drift-tube chambers on 24 LVDS lanes,
matches them to up to four pretrigger regions at once, and sends one straight
segment per chamber and region to the sector combiner exactly 64 bunch
crossings (1.6 µs) after the region's pretrigger frame started. Twelve segment
engines run at 80 MHz. Registers, tables and spy captures are reached over
RGMII gigabit Ethernet, and spy data is held in a 16-bit SDR SDRAM.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Algorithm, number formats, timing, resets |
| doc/interface.rst | Pins, frames, registers, tables, spy records |
| doc/design_review.rst | Faults found in the plan, their fixes and tests |

## Build and test

The one test command, which CI runs on a clean checkout, is

    make test

It lints the RTL, runs the model's unit tests and the reduced physics study,
the unit and top-level testbenches, synthesizes the whole design with Yosys
and packs it for the device with nextpnr-ecp5, plants faults in copies of the
design, and ends with one `N passed, N failed` line.
