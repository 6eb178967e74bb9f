# Place and route with five of the twelve engines

Commit 7741d70 with seven engines replaced by empty stand-ins (engines 0, 1,
4, 5 and 8 kept), so that the rest of the design could be placed and routed
at full width beside a realistic share of engines. The stand-ins were made in
a scratch copy of `mdt_top.v` and are not committed. Synthesis as `make
synth`, then `nextpnr-ecp5 --placer static --seed 1` with the committed LPF.
It packed into 70,632 of 83,640 logic cells (84%), 37,145 flip-flops, 94
DP16KD and 41 MULT18X18D.

## Router2 did not converge

With `--router router2 --threads 3`, as `make pnr` then ran, the overuse fell
to about 3,000 wires by the 19th pass and then grew every pass (6,483 at the
36th), so the run was stopped. A second run with `--router2-heatmap` showed
where: the overused wires sat in the columns of the chamber lanes and the
matchers (x below 32), at three heights that match the three chambers.

    iter=19 wires=1224330 overused=2975 overuse=2994
    iter=25 wires=1231864 overused=3545 overuse=3575
    iter=36 wires=1249867 overused=6401 overuse=6483

## Router1 routed it

The same placement routed with `--router router1` in 1,768 s (57 minutes for
the whole run on a machine shared with seven other jobs), and every clock
met its target:

| Clock | Target (MHz) | Fmax (MHz) |
|---|---|---|
| clk_lane_left | 120 | 140.1 |
| clk_lane_right | 120 | 149.7 |
| clk_proc | 80 | 104.5 |
| clk_sys | 100 | 123.5 |
| clk_tx | 125 | 178.1 |
| eth_rxc | 125 | 237.2 |

The placement estimate before routing had failed three clocks (clk_lane_left
106.5, clk_lane_right 114.1, clk_proc 79.3 MHz). The critical path of
clk_proc is engine logic of the older engine (1.6 ns logic, 5.6 ns routing),
and that of clk_lane_left still starts at a chamber's reset copy (2.8 ns of
routing to the far lanes of chamber 1). The hold check was not run on this
placement, and no other seed was run.

`make pnr` now uses router1.

## Packing overhead

The packed netlist held 3,110 CCU2C cells that nextpnr had added: a feed-in
at the start of nearly every carry chain (its CIN driven by a constant) and a
feed-out at the end of nearly every chain (its COUT on a net, most of them
without a load). They took 6,220 of the 70,632 logic cells. This led to the
project's carry map and `flow/carry_ends.py` (doc/spec/flow.rst, "Carry
chains"), which took the whole design at commit aa7a005 from 126,178 to
120,348 packed logic cells.

## Placement

`placement.png` colours each tile by the unit with most cells in it
(`flow/placement_units.py` on the placed netlist written by nextpnr): lanes
against the left edge, matchers beside them, Ethernet, spy, monitors and the
trigger along the top, engines everywhere else. The horizontal gaps are the
EBR and DSP rows.
