# Defects at the board's pins, clock constraints at 40.079 MHz

One round of RTL and constraint changes for one layout run. Each defect was
mended at its cause, and each has a test in the project's own testbenches
that failed on the RTL before the mend (commit eb85703) and passes after it
(commit 85c6b07, the RTL that was placed and routed in
runs/pnr-85c6b07). The lines below are the first failing lines of those
runs on eb85703.

| Defect | Mend | Test, and its failure before the mend |
|---|---|---|
| A slot taken again at its release while the matcher still served its previous region: that region's words reached the new one | `rgn_open` on a busy slot ends the old region at once, drops its words in the readers, merge and filter, and takes it out of the history pass (rtl/mdt_matcher.v, rtl/mdt_matcher_reader.v) | matcher runs reopen_history, reopen_l24, reopen_l40: `FAIL phantom or duplicated hit (region 1 slot 0: got 2 hits, expected 0)` |
| PRECHARGE one cycle after a READ when a refresh fell due, so the second column was not driven | every path that closes a row waits until READ + 2 (rtl/mdt_sdram.v) | tb-sdram: `ERROR SDRAM model: precharge cuts a read burst`, `FAIL read zzzz90b9 expected dcef90b9` (4 of 16 readouts) |
| Read capture at the falling edge at READ + 4.5 with 0.19 ns of setup less the board flights | rising edge at READ + 5 (Q0); budget with the clock's way out and the data's way back (doc/spec/spy.rst) | tb-sdram at 150 mm: `FAIL read xxxxxxxx expected 12153524` |
| Lane with its own tap mover lost its park move when a miss tick came in the cycle after park_load | miss count held at zero outside hunting and tracking (rtl/mdt_lane_rx.v) | tb-lane, lane_park: `FAIL lane_park: miss count 0 at power-up, aligned at tap 127, expected 85` |
| Quality 2 lost when the latest err entry lay after the window end of a late-opening region | per-entry ages of the latest err and unsync entries, window end entry read again at activation (rtl/mdt_matcher.v) | matcher runs dead_d8, err_run_d8: `FAIL lane error flag (region 0: lane_err 0 expected 1)`, every region |
| Spy stopped with overflow when an open met a pending result, and took a result of the open cycle into the new record | pending result of the opening slot dropped, results in the open cycle and the three after ignored, record left incomplete (rtl/mdt_spy.v) | tb-spy late_fits: `FAIL overflow, STATUS 0000000c`, `FAIL 4 records started for 24 regions` |
| SENT, NO_SLOT and NOT_FINISHED lost the second of two pulses in consecutive cycles | two-bit pending counts for these and for the engine result counters (rtl/mdt_monitor_bank.v, rtl/mdt_monitor.v) | tb-monitors: SENT 10 of 16 for the pairs, 123 of 173, NO_SLOT 26 of 36, NOT_FINISHED 27 of 36 |
| ROAD above 8191 kept unclamped, engines used its low 13 bits | 13-bit field clamped to 8191 (rtl/mdt_regs.v, rtl/mdt_regs_proc.v); spy LANE clamped for any value above 23 | tb-regs: `FAIL read 0x00106: status 0 data 00002000, want 0 00001fff`; tb-spy: LANE 32 read 0 |
| K28.1 on a pretrigger lane not a code error | removed from the known control characters of the pretrigger receiver (rtl/mdt_trigger.v) | tb-trigger: `FAIL code errors of pretrigger lane 0: 0, expected 4, one per K28.1 in a frame` |
| Bunch clock constrained at 40.000 MHz | 40.079 MHz, derived clocks 240.474, 120.237 and 80.158 MHz (constraints/mdt_top.lpf, flow/pincheck.py) | the pin check's planted case now writes 80.000 MHz for clk_proc and is rejected |

The chamber receivers' shared tap mover has no give-up, and a forced miss
count of 7 with a miss tick after park_load left chamber lane 0 parked at
the right tap before and after the mend.

## Layout run

The synthesized RTL of 85c6b07 was placed and routed on seeds 1 to 4 side
by side, against clocks derived from the 40.079 MHz bunch clock
(runs/pnr-85c6b07). Seed 4 routed after 7,653 s with every clock met
(clk_proc 82.27 MHz against 80.158, clk_lane_left 124.53 against 120.237)
and hold passing, and its bitstream was packed. Seed 2 routed after
13,092 s with clk_lane_left at 102.55 and clk_proc at 78.58 MHz, seed 3
after 14,256 s with clk_lane_left at 112.32 MHz, and seed 1 was still
routing when the round was committed. The whole-design figures of
f53c087 (seed 3, clk_proc 76.98 MHz against 80) came from another
placement, so the gain is not a consequence of the mends. The quality 2
mend cost timing: its unsync age register, reset on a break entry, takes
the matcher's stamp compare into its input, and it ends the critical
clk_lane_left path on seeds 3 and 4 (112.32 MHz on seed 3, 6.6% short).

## Checks

On a clean clone of commit e8ba69f with an empty HOME, `.ci/run` ended
with 19 passed and 0 failed in 25 minutes; the top-level cases passed with
the 83 listed late frames, and the planted-fault run with M010 listed:

    mutants                  PASS                            343 s  build/checks/mutants.log
        listed miss M010: Planted fault M010 (the fit pipeline's third stage ...
    19 passed, 0 failed

`make tb-coverage` on 85c6b07 gave 96.6% of the RTL lines
(runs/coverage-85c6b07). The gate-level smoke test and the full physics
study were not run in this round.

## Read timing of the SDRAM

The margins of doc/spec/spy.rst, with R the sum of the clock and DQ flights
(0 to 2.0 ns for traces of 0 to 150 mm):

| Sampling edge | Setup margin | Hold margin |
|---|---|---|
| 45 ns, falling, Q1 (before) | 0.19 − R ns | 5.78 + R ns |
| 50 ns, rising, Q0 (now) | 5.19 − R ns | 0.78 + R ns |
| 55 ns, falling, Q1 | 10.19 − R ns | −4.22 + R ns |

The speed-8 figures come from the Trellis timing database, which has a
single corner, so a part faster than its smallest figures takes the
difference off the 0.78 ns read hold margin. The SDRAM figures, the trace
range, the 0.2 ns skew and the route to the output enables are assumed. A
scratch sweep of the total read delay in the SDRAM model passed from 2.6 to
9.2 ns and failed at 2.4 and 9.4 ns. The model checks bus contention once a
cycle, so a short overlap at a read-to-write turnaround with long traces
would not show; the budget gives 9 ns of turnaround.

## Area

`synth_ecp5 -nowidelut` of each unit alone, before and after:

| Unit | Logic cells before | After | Flip-flops before | After |
|---|---|---|---|---|
| Matcher (packed) | 3,282 | 3,526 | 1,784 | 1,815 |
| Monitors (LUT4) | 1,787 | 1,811 | 1,938 | 1,965 |
| Register file (LUT4) | 612 | 610 | 495 | 486 |
| SDRAM controller (LUT4) | 189 | 190 | 159 | 160 |
| Spy (LUT4) | 1,859 | 1,841 | 840 | 852 |

The whole design packs into 78,222 of 83,640 logic cells (93.5%, against
77,435 at f53c087), 42,060 flip-flops, 192 DP16KD and 121 MULT18X18D.

## Known misses by item

tests/known_misses.txt had listed the whole top-level check and the whole
planted-fault run, so any new failure inside them passed CI. Entries now
name items (`check:item`), and each check reads its own:
the harness passes a frame of tests/top/late_frames.txt only when it leaves
on time in exactly the quality 6 form of the expected frame, and fails on
any other miss, on a listed frame that leaves good and on a listed frame
not seen. The planted-fault run passes only M010 uncaught, and fails if
M010 is caught.

With the 83 listed frames, `make tb-top` on 85c6b07 gave `16 passed, 0
failed`, the same 83 frames late as on eb85703. In a copy of the tree with
byte 6 of every segment frame (intercept bits 11:4) rotated by two bit
places in the frame builder (rtl/mdt_trigger_tx.v),
`python3 tests/run_checks.py top-cases` gave

    MISS lane 1 S=5572 bytes 02 85 70 e4 3f 77 08 30 53 expected 02 85 70 39 3f 77 08 30 ca
    lane 2 S=5572   offset  +0.50 UI ( +2.00 from S)  02 85 70 00 00 00 00 06 c7  late| 40 87 920 -114 3 6 0
    | 5 passed, 11 failed
    top-cases                FAIL (exit 2)
    listed miss late-frames: The frames of tests/top/late_frames.txt leave with quality 6 ...
    0 passed, 1 failed

so the wrong frames fail CI while the listed late frames still pass as
listed. The five tests that passed carry late frames only.

A first planted copy swapped two intercept bits where the trigger fetches
the engine results. Every test with a fitted frame then lost all its frames,
with no message in the log: the trigger's own simulation check (a segment
lane sent a result that its engine did not report) had ended the
simulation with `$finish`, and its message was lost because the harness's
test processes did not flush their output before exiting. The harness now
flushes it and reports a test whose simulation was stopped by `$finish`
as a miss of its own.
