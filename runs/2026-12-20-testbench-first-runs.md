# First runs of the top-level testbench, commits c282079 and 5a2c2f7

The first runs of `make tb-top`, `make tb-gate` and `make tb-coverage`, made
while the RTL was still landing, kept as they were recorded. The figures
describe the tree of the commits named, not a release. Current figures are
in the README.


The RTL was still landing while these runs were made, so the figures below
describe the tree at the time of the run, not a release. From
`make tb-top TB_TOP_JOBS=2` (build 1 min 32 s, 15 tests 5 min 15 s):

====================  ======  ===========  ===========  ======================================
Test                  Frames  Bytes equal  Offset, UI   Outcome
====================  ======  ===========  ===========  ======================================
single_region         3       0            +1.50        quality 6 instead of fitted segments
four_in_one_crossing  12      0            +1.50        quality 6
back_to_back          24      0            +1.50        quality 6
fifth_region          15      3            +1.50        the three quality 5 frames equal
bad_crc               6       0            +1.50        quality 6, no frame for the bad CRC
late_hits             3       0            +1.50        quality 6
dead_lane             6       0            +1.50        quality 6, LANE_DEAD reads 0x2000
max_deadline          3       0            +1.50        quality 3 with 1 or 2 hits
arrival_orders        24      6            +1.50        the six quality 4 (17 hits) frames equal
phase_drift           24      0            +1.10, 1.12  quality 6
reset_sys             3       0            +1.50        DEADLINE read 26 with status 0
reset_proc            3       0            +1.50        PROC_STATUS status 3 after the reset
reset_lane_left       3       3            +1.50        quality 7 frames equal
reset_lane_right      0       0                         no K28.5 on any segment lane
relock                3       0            +1.86        on time within ±2 UI, bytes as
                                                        max_deadline
====================  ======  ===========  ===========  ======================================

Every test failed. The misses come from three places.

* Latency. Every frame leaves 1.5 UI late at the pins (2 to 3 UI after the
  case's S, which leaves out the skew). A run between two RTL changes
  measured +5.50 UI on every frame. The trigger unit counts its 768 UI from
  the IDDRX2F sampling edge, after the DELAYF, while the interface counts
  them from the first bit at the pins, so the tap delay adds to the latency.
* Engines. No test gets a fitted segment, so the engine results are not yet
  checked against the model. Frames with quality 4, 5 and 7 are equal to the
  model bit for bit, including their CRC.
* Right lane reset. The segment lanes send nothing, not even K28.5, while
  the pretrigger receivers retune, and the same holds before their first
  lock.

What the runs do show: the harness's own encoder is understood by every
receiver (all 26 lock, the pretrigger frames are decoded with the right
bunch ID and region, the dead lane is the only one flagged), and its decoder
reads the segment lanes of the design without a code error. The latency
offset follows the lane skew exactly (lane 0 with K = 1.5 UI and lane 1 with
K = 0.5 UI both give +1.50 at the pins), and the 7 ns phase step of the
relock moves it by 0.36 UI (3.36 UI modulo one UI).

`make tb-fourstate` (Icarus) fails. The segment lanes, the RGMII transmit
outputs and the LEDs carry no X or Z, but every SDRAM output and the flash
select and data out are Z for the whole window, because `mdt_sdram` and
`mdt_flash` are still stubs.

`make tb-gate` was run on commit c282079 with uncommitted changes in
progress in ten RTL files (the 8b10b decoder, the engine and its divider,
the Ethernet protocol, the three monitor files, the register file, the
SDRAM controller and the spy). The RTL harness was built from a copy of
`rtl/` taken when the synthesis started, because the tree kept changing.

======================================  =========================================
Step                                    Result
======================================  =========================================
Synthesis with `gate.ys`              About 2 min, 15.6 MB netlist, 107 DP16KD
                                        and 97 MULT18X18D in the whole design
`gate_models.py`                      71 cell types, every one with a model
Verilator front end                     about 17 min and 4.9 GB on one core
C++ at -O0                              5 min 12 s on two cores
`single_region` on the netlist        16 min 45 s on one core
`single_region` on the RTL            32 s on one core
======================================  =========================================

The netlist gave the same log as the RTL, line for line: receivers locked at
595.369 µs, tables active at 154.893 µs, the same register reads, and the
same three segment frames with the same bytes and offsets (+0.50 UI). Both
fail the case on the same frame. Lane 0 carries quality 6 (not finished)
where the model has a fit, the miss that the top-level cases list for this
tree. So the smoke test does not pass yet, but the netlist matches the RTL
on this case. The first C++ build at -O1 was stopped after gcc had spent
5.5 min and 8.1 GB on the largest file, and the target now builds at -O0.

`make tb-coverage TB_TOP_JOBS=2` was run on commit c282079 with a clean
work tree. The build and the 15 tests took 10.5 min together, on a loaded
machine. Two
tests passed (`reset_lane_left` and `reset_lane_right`) and 13 failed,
as in the table above, and the line coverage of `rtl/` came to 76.5%
(3,403 of 4,448 lines), below the 90% release target.

======================  ======  ======  ======
Unit                    Lines   Hit     Cover
======================  ======  ======  ======
Ethernet                791     273     34.5%
Flash                   45      18      40.0%
Spy                     436     234     53.7%
SDRAM                   141     89      63.1%
Registers               299     196     65.6%
Monitors                424     334     78.8%
Lane receiver           602     566     94.0%
Trigger                 485     479     98.8%
Engine                  695     687     98.8%
Matcher                 459     456     99.3%
Top, clocks, resets     71      71      100.0%
Total                   4,448   3,403   76.5%
======================  ======  ======  ======

The largest uncovered blocks all lie on the paths that the harness does not
drive:

======  ==============================  ==================================================
Lines   Where (commit c282079)          What
======  ==============================  ==================================================
368     `mdt_eth_proto.v` 417-913     Packet engine after the frame header, because no
                                        frame is ever received
85      `mdt_spy.v` 560-673           Record builder, because no capture is armed
49      `mdt_eth_rx.v` 111-174        Receive MAC from the preamble on
47      `mdt_regs.v` 370-433          Table reads and the monitor and spy slave accesses
45      `mdt_eth_tx.v` 82-142         Transmit MAC from the frame header on
42      `mdt_sdram.v` 189-236         READ and WRITE commands, because the spy never
                                        writes
34      `mdt_spy.v` 249-291           Hit queues of the record capture
28      `mdt_spy.v` 502-536           Spy registers
27      `mdt_regs.v` 314-350          TABLE_SWAP and the registers after it
20      `mdt_monitor.v` 156-176       Read path of the left lane counters
20      `mdt_monitor.v` 460-482       Request bridge to the domain sides
19      `mdt_flash.v` 62-84           SPI shift, because no flash command is sent
======  ==============================  ==================================================

These are the same units whose own testbenches in `tests/units/` drive
them at their ports, but line coverage is measured here only under the
top-level testbench. The Ethernet path alone holds 518 of the 1,045
uncovered lines, and the Ethernet, spy, SDRAM and flash units together
hold 799. The total needs 601 more lines to reach 90%, so a register
driver over RGMII in the harness and a test that arms a spy capture and
reads it back are the changes that can close the gap. Verilator counts a line as
covered when any of its statements ran, so a line can count without the
engine ever producing a fit.

Ethernet test and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on a copy of commit 5a2c2f7 with the testbench of this
section, because `rtl/` of the work tree was changing at the time.
`eth_single_region` took 2 min 16 s of one core, and `make tb-top
TB_TOP_JOBS=2` took 9 min 55 s with the build, on a machine busy with
other runs.

The ARP reply was taken at 22.0 µs and the echo reply at 24.7 µs, for
requests sent from 20 µs. The 7,211 writes ahead of TABLE_SWAP went out in
60 register requests, and a request of 122 writes took 42.4 µs from its
first byte to the next request. Of that, about 12.2 µs is the request on the wire and 4.4 µs the
reply, which leaves about 21 `clk_sys` cycles per write in the packet
engine and the register file. The tables were active at 2,545 µs (155 µs
with the forced bus) and every receiver was locked and synchronized at
2,548 µs. After the case, 103 frames had been answered and four left
without a reply, as intended, and the last exchange ended at 3,103 µs.

Every reply passed its checks: the ARP and echo replies, the configuration
and identification bursts, the refused accesses, the ten malformed requests
and the malformed spy request, the kept reply of a repeated sequence
number, the reply from the new station address, the busy write against a
pending swap, the time-outs with `rst_proc` held, the raw capture and the
shadow tables. The Ethernet counters read 104, 3, 97, 11, 0, 1, 1 and 4,
exactly what the host had sent, and WORDS and PT_FRAMES matched the case.
The SDRAM model counted no error.

The first run failed with four misses. Lane 0 carried quality 6 where the
model has a fit, the known miss of `single_region`, and the spy record of
chamber 0 held the fitted result, equal to the model, because the engine's
late result still reaches the spy. In all three chambers the recorded hits
were not in arrival order (14 of 17, 12 of 17 and 11 of 14 hits followed a
hit that arrived later), while the record format then asked for arrival
order: the first one or two hits of each record arrived after the
pretrigger frame, and hits of the lookback window, which arrived earlier,
followed them. Every recorded hit was one the case sent, with the right d,
and the counts (17, 17, 14) equalled the hits sent in the region's tubes and
window. The record format now leaves the order free and says that a late
fit reaches the record (review finding R-13), and the order check was
dropped, so the test misses only on the quality 6 of lane 0.

`make tb-coverage TB_TOP_JOBS=2` on the same copy took 10 min 33 s, build
included. The line coverage of `rtl/` came to 96.7% (4,234 of 4,377
lines). A run of the same target on the work tree, without the read of a
second SDRAM row, when it held uncommitted
changes to eight RTL files of the lane receiver, matcher and trigger units,
gave 96.4% (4,385 of 4,548 lines), and `eth_single_region` failed there
on the same four misses.

======================  ======  ======  ======
Unit                    Lines   Hit     Cover
======================  ======  ======  ======
Flash                   45      18      40.0%
Lane receiver           637     605     95.0%
Registers               300     286     95.3%
SDRAM                   151     144     95.4%
Spy                     454     439     96.7%
Monitors                403     391     97.0%
Ethernet                809     790     97.7%
Engine                  569     561     98.6%
Trigger                 479     473     98.7%
Matcher                 459     456     99.3%
Top, clocks, resets     71      71      100.0%
Total                   4,377   4,234   96.7%
======================  ======  ======  ======

======  =======================  ==================================================
Lines   Where (commit 5a2c2f7)   What
======  =======================  ==================================================
27      `mdt_flash.v` 53-84    SPI shift and chip select, because the flash has
                                 no path from the register map
13      `mdt_lane_rx.v`        Realignment on a new comma boundary while
        390-411                  tracking, never needed without a phase step
7       `mdt_eth_proto.v`      Spy read time-out after 65,536 cycles without
        847-858                  a word, which would cost 655 µs of simulation
8       `mdt_regs.v` 410-428   Time-outs of the monitor and spy slaves, which
                                 always answer
6       `mdt_monitor_bank.v`   A function that runs only at elaboration
        50-56
======  =======================  ==================================================
