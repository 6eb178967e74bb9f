# Place and route without the engines, commit d33a029, seeds 1 and 2

The design with its twelve engines needs 151% of the device (run record
"Area cuts across the design"), so the engines were again synthesized empty
to place and route everything else at full size on the frozen pins, as in
runs/pnr-b69a633-seed1. Since that run the lane receivers, matchers,
trigger unit, monitors, Ethernet and spy were all cut for area, and
flow/hold.py now runs after routing.

Tree of commit d33a029 (`git archive`), `flow/synth.ys` with one added line
`blackbox mdt_engine` after `hierarchy`, then on each seed

    HOLD_SPEED=8 HOLD_REPORT=hold.txt HOLD_EXCEPTIONS=flow/hold_exceptions.txt \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json mdt_top.json \
        --lpf constraints/mdt_top.lpf --placer static --router router2 --threads 2 \
        --seed N --report report.json --placed-svg placed.svg --post-route flow/hold.py

Each seed took about 13 minutes, of which router2 took 229 s.

## Utilization (seed 1)

| Resource | Used | Device | |
|---|---|---|---|
| TRELLIS_COMB | 29,957 | 83,640 | 35.8% |
| TRELLIS_FF | 18,423 | 83,640 | 22.0% |
| DP16KD | 69 | 208 | 33.2% |
| MULT18X18D | 1 | 156 | 0.6% |
| I/O | 96 ports | 365 sites | |
| EHXPLLL | 2 | 4 | |

## Clocks after routing

| Clock | Target MHz | Seed 1 | Seed 2 | b69a633, seed 1 |
|---|---|---|---|---|
| clk_lane_left | 120 | 119.5 FAIL | 128.1 | 129.2 |
| clk_lane_right | 120 | 135.4 | 136.1 | 169.6 |
| clk_proc | 80 | 71.2 FAIL | 76.7 FAIL | 107.0 |
| clk_sys | 100 | 106.0 | 98.6 FAIL | 101.0 |
| clk_tx | 125 | 162.7 | 188.6 | 180.2 |
| eth_rxc | 125 | 207.4 | 203.8 | 232.2 |

nextpnr stopped with an error on both seeds, as it must without an
allow-fail option.

    ERROR: Max frequency for clock              '$glbnet$clk_proc': 71.15 MHz (FAIL at 80.00 MHz)
    Info: 1.84 ns logic, 12.22 ns routing

The clk_proc critical path is new: it runs inside chamber 0's matcher from
a reader's pending flag through the round-robin pick of the merge to the
37-bit word select and the merge register. Both of its long nets (about
4 ns each) are the pick's one-hot select, which drives its reader and 37
select LUTs. The matcher was cut for area and its readers lost a pipeline
stage in this round, and out of context it reached only 106 to 115 MHz,
short of the third above the clock that a full device takes back. The merge
needs its request or its select registered.

clk_lane_left misses on seed 1 by 0.4% on the reset copy of the left lane
domain, whose register drives the reset of every chamber register (6.8 ns
of routing on one net); the reset needs a copy per chamber. clk_sys misses
on seed 2 by 1.4% on a path from the register file's monitor address into
the packet engine (8.5 ns of routing).

## Hold

flow/hold.py passed on both seeds: worst slack 0.347 ns in every clock
domain, 49,130 endpoints timed, 54 untimed groups each with its listed
exception (input pins and the PLL lock outputs), route delays summed from
the pips equal to nextpnr's on all 136,558 routed sinks.

## Clock crossings, largest routed delay per pair (seed 1, ns)

    clk_lane_left -> clk_proc   6.72     clk_proc -> clk_lane_left   3.33
    clk_lane_left -> clk_sys    3.81     clk_proc -> clk_lane_right  2.47
    clk_lane_right -> clk_proc  2.10     clk_proc -> clk_sys         3.22
    clk_lane_right -> clk_sys   3.04     clk_sys -> clk_lane_left    4.76
    clk_sys -> clk_tx           2.51     clk_sys -> clk_lane_right   3.83
    clk_tx -> clk_sys           1.71     clk_sys -> clk_proc         3.14
    eth_rxc -> clk_sys          2.18     clk_sys -> eth_rxc          3.00

Not run: the engines, seeds 3 and 4, the bitstream.
