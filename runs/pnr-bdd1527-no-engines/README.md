# Place and route without the engines, commit bdd1527, seeds 1 and 2

Same run as runs/pnr-d33a029-no-engines (engines synthesized empty,
`--placer static --router router2`, flow/hold.py after routing), on three
threads per seed, after the fix for that run's clk_proc failure: the
matchers' merge now registers its one-hot pick and selects the taken word a
cycle later from the reader's output register, so the round-robin pick and
the 37-bit select are no longer one path. Behaviour is unchanged (matcher
testbench logs and every top-level frame line identical).

| Clock | Target MHz | d33a029 seed 1 | d33a029 seed 2 | bdd1527 seed 1 | bdd1527 seed 2 |
|---|---|---|---|---|---|
| clk_lane_left | 120 | 119.5 FAIL | 128.1 | 126.0 | 118.4 FAIL |
| clk_lane_right | 120 | 135.4 | 136.1 | 149.4 | 138.7 |
| clk_proc | 80 | 71.2 FAIL | 76.7 FAIL | 93.8 | 83.1 |
| clk_sys | 100 | 106.0 | 98.6 FAIL | 106.9 | 117.2 |
| clk_tx | 125 | 162.7 | 188.6 | 161.8 | 179.3 |
| eth_rxc | 125 | 207.4 | 203.8 | 174.3 | 180.0 |

Seed 1 meets every clock; seed 2 misses clk_lane_left by 1.3% and stops
with the error below. Its path starts again at the reset copy of the left
lane domain, one register whose net resets every chamber register (7.2 ns
of routing), so the left lane reset needs a copy per chamber. clk_proc on
seed 2 now ends in a matcher reader behind its ring EBR (4.1 ns clock to
output, 7.2 ns routing) with 4% margin, which the engines' share of the die
will take back.

    ERROR: Max frequency for clock         '$glbnet$clk_lane_left': 118.39 MHz (FAIL at 120.00 MHz)

Hold passed on both seeds with a worst slack of 0.347 ns. Router2 took
155 s and 255 s. Seed 1 used 30,248 TRELLIS_COMB (36%), 18,444 TRELLIS_FF (22%) and 69
DP16KD.

Clock crossings, largest routed delay per pair (seed 1, ns):

    clk_lane_left -> clk_proc   4.49     clk_proc -> clk_lane_left   4.44
    clk_lane_left -> clk_sys    3.27     clk_proc -> clk_lane_right  1.72
    clk_lane_right -> clk_proc  1.70     clk_proc -> clk_sys         3.45
    clk_lane_right -> clk_sys   3.13     clk_sys -> clk_lane_left    3.93
    clk_sys -> clk_tx           3.05     clk_sys -> clk_lane_right   3.86
    clk_tx -> clk_sys           1.92     clk_sys -> clk_proc         5.07
    eth_rxc -> clk_sys          1.76     clk_sys -> eth_rxc          2.60

Not run: the engines, seeds 3 and 4, the bitstream.
