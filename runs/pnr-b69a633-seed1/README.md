# Place and route without the engines, seed 1

The whole design with its engines does not fit the device (run record
"Segment engine: area and latency"), so this run places and routes
everything else at full size with the real I/O: 24 chamber lanes, three
matchers, the trigger unit with its two pretrigger and six segment lanes,
Ethernet, registers, monitors, spy, SDRAM and flash, on the committed pins.
The twelve engines are black boxes, synthesized empty, so the matchers'
outputs to them stay in the netlist but no engine logic is placed.

Tree of commit b69a633 (`git archive`), `flow/synth.ys` with one added line
`blackbox mdt_engine` after `hierarchy`, then

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/mdt_top.json \
        --lpf constraints/mdt_top.lpf --placer static --seed 1 --report report.json \
        --placed-svg placed.svg

Synthesis took about 3 minutes and place and route about 20, on one core.

## Utilization

| Resource | Used | Device | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 38,823 | 83,640 | 46.4% |
| TRELLIS_FF | 25,484 | 83,640 | 30.5% |
| DP16KD | 47 | 208 | 22.6% |
| MULT18X18D | 2 | 156 | 1.3% |
| I/O | 96 ports on 129 pins | 259 | |
| EHXPLLL | 2 | 4 | |

## Clocks after routing

| Clock | Target MHz | Achieved MHz | Margin |
|---|---|---|---|
| clk_lane_right | 120 | 169.6 | 41% |
| clk_tx | 125 | 180.2 | 44% |
| eth_rxc | 125 | 232.2 | 86% |
| clk_lane_left | 120 | 129.2 | 8% |
| clk_proc | 80 | 107.0 | 34% |
| clk_sys | 100 | 101.0 | 1% |

Every constrained clock passes on this seed. The 240 MHz edge clocks drive
only the IDDRX2F and ODDRX2F cells and nextpnr reports no fabric path on
them. nextpnr-ecp5 prints no hold analysis, so hold is not checked.

    Info: Max frequency for clock               '$glbnet$clk_sys': 101.03 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock         '$glbnet$clk_lane_left': 129.20 MHz (PASS at 120.00 MHz)

The clk_sys critical path runs from the spy's SDRAM address register into the
SDRAM controller's request logic (5.0 ns logic, 4.9 ns routing). The
clk_lane_left critical path runs from a lane receiver's realign pulse across
the die into a matcher's ring-read carry chain, 6.2 of its 7.7 ns in
routing. Both have little margin for the engines' share of the die, and the
earlier run on an intermediate tree reached 102.8 and 140.3 MHz on the same
clocks, so the figures move by several percent between placements.

Clock crossings, largest routed delay per pair (all crossings are
asynchronous by design and synchronized, see the clock and reset plan):

    Crossing from                     to                                  Max ns
    <async>                           posedge $glbnet$clk_sys               6.14
    <async>                           posedge $glbnet$clk_tx                5.80
    <async>                           posedge $glbnet$eth_rxc$TRELLIS_IO_IN    6.71
    posedge $glbnet$clk_lane_left     posedge $glbnet$clk_proc              4.34
    posedge $glbnet$clk_lane_left     posedge $glbnet$clk_sys               2.81
    posedge $glbnet$clk_lane_right    posedge $glbnet$clk_proc              1.02
    posedge $glbnet$clk_lane_right    posedge $glbnet$clk_sys               3.40
    posedge $glbnet$clk_proc          posedge $glbnet$clk_lane_left         2.12
    posedge $glbnet$clk_proc          posedge $glbnet$clk_lane_right        1.37
    posedge $glbnet$clk_proc          posedge $glbnet$clk_sys               3.16
    posedge $glbnet$clk_sys           <async>                               5.26
    posedge $glbnet$clk_sys           posedge $glbnet$clk_lane_left         3.56
    posedge $glbnet$clk_sys           posedge $glbnet$clk_lane_right        3.54
    posedge $glbnet$clk_sys           posedge $glbnet$clk_proc              4.01
    posedge $glbnet$clk_sys           posedge $glbnet$clk_tx                2.14
    posedge $glbnet$clk_sys           posedge $glbnet$eth_rxc$TRELLIS_IO_IN    1.94
    posedge $glbnet$clk_tx            posedge $glbnet$clk_sys               1.48
    posedge $glbnet$eth_rxc$TRELLIS_IO_INposedge $glbnet$clk_sys               2.09
    
Not run: seeds 2 to 4, the engines, hold.

The picture is a per-tile occupancy map of the placed cells (darker is
fuller), drawn by flow/placement_map.py from nextpnr's placed-cell SVG.
