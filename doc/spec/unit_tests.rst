Unit testbenches
================

Eleven testbenches check single units against references written from the
documents, not from the RTL, and a twelfth checks the cell models of the
gate-level smoke test. The engine's peak search and divider also have
testbenches of their own (``make tb-engine-parts``). ``make tb-engine`` runs the segment engine
against the fixed-point model, and ``make tb-lane`` runs the chamber receiver
on serial lanes against a reference computed from the character streams.
Both print a ``FAIL`` line for every miss, end with ``N passed, N failed``
and exit non-zero on any failure. Build and run outputs go to
``build/tb_engine/`` and ``build/tb_lane/``.

The other nine and the cell model check run in Icarus from
``tests/units/`` and are listed under
`Ethernet, register, matcher, monitor, spy, SDRAM, flash and trigger units`_. They
drive and observe the units at their ports only, so they stay valid while
the units are reworked behind the same ports.

Segment engine
--------------

The harness (``tests/engine/engine_tb.cpp``) drives ``rtl/mdt_engine.v``
through Verilator and links the model library that ``make -C model lib``
builds. ``clk_proc`` runs at 80 MHz and ``clk_sys`` at 100 MHz, each with its
own edges, so table writes can run while regions are processed. Tables are
loaded word by word through the table port and a sample of every RAM is read
back two ``clk_sys`` cycles after its address. Every region is compared with
``engine_fixed`` in all five result fields (intercept, slope_corr, chi2, hits,
quality), and the engine must give exactly one ``res_valid`` pulse for it.

An unsynchronized region (``rgn_unsync`` with its first ``rgn_final``) is
checked against its own timing as well. Its ``res_valid`` must come in the
second cycle after the ``rgn_final`` cycle, with quality 7 and the other four
fields zero in that cycle. Its fit may still be running then, so the harness
watches the region for 400 more cycles, longer than any fit takes, and a
second pulse from the end of the fit fails the region. Every unsynchronized
region of every case gets this check.

The road half-width R is a harness option (``--road``, default 4000 LU,
``TB_ENGINE_ROAD`` in make). The harness drives ``cfg_road`` when the engine
has that port and passes R to the model. While the port is missing, the model
runs without a road so that the other comparisons stay meaningful, and the
check ``engine port cfg_road`` fails, so the target fails until the engine
applies the road.

Cases
~~~~~

==========================  ======================================================
Case                        Stimulus
==========================  ======================================================
Generator regions           3000 regions from the model's generator: one track
                            over the full slope range and 200 kHz per tube
                            background, matched by the region's tube range and
                            W = 1088 bins. Banks 0 and 1 hold the tables of
                            chambers 0 and 2. Half keep the arrival order of the
                            generator, half are shuffled, gaps of 0 to 3 cycles,
                            random late, lane-error and unsynchronized flags, and
                            four ways to end a region (``hit_done`` then
                            ``rgn_final``, both together, ``rgn_final`` alone,
                            ``rgn_final`` 300 cycles late).
Arrival orders              Three hit sets in eight orders each (as built,
                            reversed, descending tube, five shuffles): 17 hits
                            (quality 4), duplicate tubes with an exact repeat,
                            and a tied peak (one column at slope 0, so track and
                            mirror windows hold equal counts). Every order must
                            match the model and the first order.
3 + 3 tracks                Six-hit lines at slopes ±0.3 and ±0.8, eight
                            intercepts each, one hit per layer. The model must
                            select five or six hits from both multilayers.
Open signs                  Column tables (every layer of a column on one y, and
                            in odd columns layers 4 and 5 raised by 300 LU) with
                            hits near their wires: four open signs, four with ten
                            noise hits, and six open signs.
Score limits                2000 regions on made-up tubes (below), 500 of each
                            kind, written into bank 0 before each region. Every
                            one must keep 16 hits with six open signs and fit
                            with quality 0.
Latency                     16 hits with six open signs (8 kept), and 16 hits
                            with none open, one hit every second cycle,
                            ``rgn_final`` with ``hit_done`` right after the last
                            hit.
Longest case                One more region of the first score-limit kind, 16
                            kept with six open signs, hits every second cycle
                            and then back to back.
``rgn_final`` late          Result two cycles after ``rgn_final`` when the fit
                            is done.
Outside the interval        Hits with ``rgn_open`` and after ``hit_done`` must
                            not count. They would change the result if counted.
Road edges                  Runs only when ``cfg_road`` exists. Wire bases at
                            exactly ±R count and at ±(R + 1) do not (17 matched
                            hits, quality 4).
Reset                       ``rst_proc`` for three cycles in mid-region, during
                            the fit and after ``hit_done``, then ``rgn_final`` or
                            ``rgn_open`` in the first cycle after the reset. No
                            result may follow ``rgn_final``, and the next region
                            must match the model.
Traffic in reset            ``rst_proc`` for 24 cycles, and a generator region
                            (``rgn_open``, hits, ``hit_done``, ``rgn_final``)
                            opened in the first, the twelfth or the last reset
                            cycle. In the first case the whole region lies
                            inside the reset (at most 20 hits), and in the last
                            case everything after ``rgn_open`` follows the
                            release. It must give no result. The next region
                            must match the model, and in the first case it
                            opens in the first cycle after the reset, just
                            after a second ``rgn_open`` in the last reset
                            cycle.
Unsynchronized              61 regions with ``rgn_unsync``, on made-up tubes:
                            48 score-limit regions, the ending going round
                            ``hit_done`` then ``rgn_final``, both together and
                            ``rgn_final`` alone, six latency regions (6 or 16
                            kept, none, three or six open), 17 hits, two hits
                            and no hits. Every one of these must end while the
                            selection or the fit runs, as read from the engine
                            state. Four more have ``rgn_final`` 300 cycles
                            late, after the fit.
Reopen                      ``rgn_open`` in mid-region drops the old region.
Shadow bank                 Bank 1 is rewritten with other tables while bank 0
                            regions run (12 regions overlap the writes). Bank 0
                            results are unchanged, and a bank 1 region then uses
                            the new tables.
==========================  ======================================================

Latency is counted from the cycle in which ``hit_valid`` (or ``rgn_final``)
is high to the cycle in which ``res_valid`` is high. The harness reads the
documented figures from the latency section of the engine document and fails
if a figure is missing or differs.

Score limits
~~~~~~~~~~~~

Generator regions never reach the high parts of the combination score, so
a fault there passes them (the generator row of the results table). The
score-limit regions are built from the specification's rules instead of
from a chamber. The made-up table has r(t) = k, so a hit with d = t0 + r
gets exactly the radius r, and each region writes y, z and t0 of its own 16
tubes. Tubes are drawn at random from 0 to 431, so tube order and z are
unrelated, and the hits arrive shuffled with gaps of 0 or 1 cycle. The
number of regions is a harness option (``--lever-regions``,
``TB_ENGINE_LEVER`` in make), and with none the reach checks below fail.

Every hit is placed so that one candidate (both for an open hit) lies 4 to
129 LU above y\ :sub:`ref`, inside bins 0 and 1 with 4 LU to spare. The peak
is then bin 0 and C = y\ :sub:`ref` + 66. A fixed hit has rs of 150 to
1000 LU, which puts its other candidate at least 170 LU outside the window.
An open hit has rs of at most 62 LU and its midpoint at most 62 − rs from
the window centre. The tube y is base plus M z, rounded as the engine does.

=================  ===============================================================
Kind               Hits
=================  ===============================================================
lever_both_ends    Six open hits, three at z = +12800 to +13300 LU and three at
                   the same distance below, q of 56 to 62 LU. Ten fixed hits at
                   z within ±300 LU, x spread over the window. M is random
                   within ±8000.
lever_one_end      Six open hits at one end, z of 10500 to 11500 LU, q of 40 to
                   62 LU. Ten fixed hits within ±1500 LU.
wide_correlated    All 16 hits at z of ±14000 to ±16000 LU, with x at 50 to 62
                   LU from the centre on the side of the sign of z. Open hits
                   have q of 2 to 30 LU. This drives Ĉ into saturation.
flat               M = 0 and one z for every hit, so ru = 0, every a' is equal
                   and Caa = 0. Six open hits with q of 40 to 62 LU.
=================  ===============================================================

The far ends of ``lever_both_ends`` lie beyond 11000 LU on purpose. \|B\| can
only pass 2\ :sup:`17` when Caa is just below 2\ :sup:`2h+16`, which for a
3 + 3 split at ±A' (in units of 16 LU) means 96 A'\ :sup:`2` close to
2\ :sup:`26`, that is A' of 800 to 836 or z of 12800 to 13380 LU. With
the far ends at 11000 LU the largest \|B\| we saw was 116,085.

The harness reads the score terms of each scored combination from the
engine's own registers (``e0_b``, ``e0_a``, ``cax_hat``, ``caa_h`` and
``opens``, made visible by ``--public-flat-rw``) and counts how often each
high part is reached. The score-limit regions must reach \|B\| ≥ 2\ :sup:`17`,
A\ :sup:`2` ≥ 2\ :sup:`16`, a saturated Ĉ and open signs with Caa = 0.
\|B\| must stay below 175,600 and never reach 2\ :sup:`18`. That bound follows
from q ≤ 70 and from the six â\ :sup:`2` summing to less than n 2\ :sup:`16`
(Σ ã\ :sub:`k`\ :sup:`2` = n Caa), so \|B\| ≤ 70 √(6 · 2\ :sup:`20`). The
register names tie the harness to this RTL, and a renamed register breaks
the build rather than the count.

When a region mismatches, the first one is written to
``build/tb_engine/first_mismatch.txt`` with its tables, parameters, hits,
gaps and both results. Made-up tubes are written as ``tube`` lines.
``make tb-engine-replay`` runs it again.

Results
~~~~~~~

Run on the current engine RTL with ``make tb-engine`` (3000 generator
regions, 2000 score-limit regions, road 4000 LU), about 20 s with the
build:

=========================================  ========================================
Check                                      Result
=========================================  ========================================
Regions compared with the model            5162, none mismatched
Score-limit regions                        2000, all keep 16 with six open
Unsynchronized regions                     115, every result two cycles
                                           after ``rgn_final``, one pulse
Checks                                     5325 passed, 0 failed
Latency, 16 hits, 6 kept, six open         139 cycles, as documented
Latency, 16 hits, none open                43 cycles, as documented
Latency, 16 kept, six open                 149 cycles, as documented
Latency, 16 kept, six open, back to back   164 cycles
=========================================  ========================================

An earlier engine took 176 cycles in the longest case against the 174 its
document derived from the schedule, and this check failed on it until the
document gave the measured figure.

The engine before unsynchronized regions were reported at once failed the
unsynchronized check on 99 of the 115 such regions (42 of the 54 generator
regions and 57 of the 61 of their own case). Their ``res_valid`` came 4 to
209 cycles after ``rgn_final``, when the selection or the fit ended, and the
trigger unit sends such a result as not finished (quality 6) whenever it
comes after the release time. The 16 that passed had ``rgn_final`` after
the fit, and the fields and pulse counts were right on all 115. Two faults
planted in copies of the present engine were caught as well. With the end
of the fit allowed to pulse again, 96 regions gave two pulses. With the
divider's quotient no longer held at zero, 110 regions showed a chi2 other
than zero in the result cycle, and the hold check failed too. With every
region of the case ending 300 cycles late, the check that they end while
the engine is busy failed.

Scored combinations and the high parts they reach:

============  ============  ============  ==========  ===========  =======
Regions       Combinations  \|B\| ≥ 2^17  A² ≥ 2^16   Ĉ saturated  Caa = 0
============  ============  ============  ==========  ===========  =======
Generator     3,707         0             0           0            0
Score limits  128,000       1,000         3,006       31,168       32,000
============  ============  ============  ==========  ===========  =======

The largest \|B\| was 22,032 in generator regions and 149,859 in score-limit
regions, and the largest A\ :sup:`2` 11,236 and 135,424.

To see that the score-limit regions catch faults in the score, the harness
was run on copies of the tree with one line of ``rtl/mdt_engine.v`` changed:

=======================================================  ==============================
Change                                                   Result
=======================================================  ==============================
Cross term of B\ :sup:`2`, bit 18 term subtracted        no mismatch
Cross term of B\ :sup:`2`, bit 17 term taken on bit 18   28 mismatched (lever_both_ends)
Caa_h A\ :sup:`2`, bit 16 term taken on bit 17           38 mismatched (3
                                                         lever_both_ends, 35
                                                         lever_one_end)
=======================================================  ==============================

The first change is equivalent. Its term is used only when \|B\| ≥
2\ :sup:`18`, which the bound above rules out, so no input can show it.
The harness without the score-limit regions passed the other two changes
(3104 passed, 0 failed on each).

A fault that lets ``rgn_open`` start a region during ``rst_proc`` shows
only when ``rgn_open`` falls in the last reset cycle, because every later
reset cycle sends the engine back to idle. We planted it in one more copy
(``state <= rgn_open || !rst_proc ? WAIT : IDLE``). Without the
traffic-in-reset case that copy passed all 5119 checks. With it, the case
that opens the region in the last reset cycle fails (5124 passed, 1 failed).

The model selects all six hits of a 3 + 3 track in 30 of the 32 lines. In the
other two (slope ±0.3, intercept 118 mm), the track's candidates fall in bins
−1 and 0 and a mirror candidate of another hit lies in bin −2. The windows at
−2 and −1 then both count six, the tie goes to the lower one, and the track
hit in bin 0 is left out. This follows the specification's tie rule.

Lane receiver
-------------

The testbench (``tests/lane/lane_tb.v``) runs ``rtl/mdt_chamber_rx.v`` with
its eight ``mdt_lane_rx`` and the DELAYF, IDDRX2F and CLKDIVF models under
Verilator with timing. The edge clock runs at 240 MHz and the lane clock comes
from CLKDIVF. Each lane is a serial bit stream at 480 Mb/s read from a code
file. ``tests/lane/lane_case.py`` builds the character streams of a case in
``tests/cases/lane_*/case.json``, encodes them with its own 8b/10b encoder,
and afterwards checks the testbench log against a reference computed from the
same streams. ``make tb-lane`` runs every case and adds up their closing
lines.

``DWELL_BITS`` keeps its default of 9. A good tap needs two commas in its
dwell, and under load a comma comes only every 29 characters (72 cycles), so
``DWELL_BITS`` must be at least 8 with traffic on the lanes. With 6
(25 characters per dwell) most taps were judged bad and two lanes never
aligned.

Stimulus
~~~~~~~~

Markers are placed at the first character boundary at or after bunch 0 of
every orbit, on all lanes, and fall inside hit words wherever a word is being
sent. Between markers each lane sends K28.5 and bursts of one to seven words,
half of them the full seven words before the next comma. Each lane has a
random skew of up to 120 ns (5.8 characters) and a drift of up to ±500 ps
that grows linearly over the run and stays inside the eye.

``lane_chamber`` runs for 21 orbits (1.9 ms), with 124 markers inside words
and 17,792 runs of seven words:

===========================  =====================================================
Event                        Lane and time
===========================  =====================================================
K28.0 inside a word          lane 0, orbit 8
K27.7 inside a word          lane 1, orbit 8
Invalid code group           lanes 2 and 7, orbit 8
Disparity error              lanes 4 and 7, orbit 8
K28.0 between words          lane 6, orbit 8
Marker replaced by K28.5     lane 3, orbits 9 and 10
``rst_lane``, 100 cycles     orbit 11
Lane stuck at zero           lane 5, from orbit 20
===========================  =====================================================

``lane_drift`` runs for 12 orbits at a higher load. Lane 6 drifts by 5 ns
from orbit 7 to the end, so its sampling point crosses eye edges, and no
marker is sent from orbit 10 on.

Reference and checks
~~~~~~~~~~~~~~~~~~~~

The reference assembles words from the character streams by the receiver's
rules: four data characters, K28.1 skipped, K28.5 drops a partial word, any
error character or K27.7 drops it and stops assembly until the next K28.5.
A word's stamp is ``floor(5 i / 6) mod 3564``, with i the index of its last
character from the marker. Checking starts at the second of two marker ticks
in a row at which every lane is live, and again after a reset. From there,
every tick is mapped to a character index, and the testbench checks:

* one ``chr_tick`` per character and the marker tick on the marker character,
  so every live lane reads its marker at the same tick;
* every delivered word and its stamp, and every expected word delivered;
* ``ev_word`` equal to ``word_valid`` in every cycle;
* the dead lanes at every tick: lane 3 from its second missing marker to the
  next marker, lane 5 from the stuck point on, no other lane;
* lane 5 declared dead within 280 cycles of the stop (the 255-cycle miss
  timer and the receive path);
* code and disparity error counts per lane equal to those injected, and no
  realignment;
* after the reset, no tick before the first marker tick, and every lane live
  within one full scan and one orbit (70,400 cycles plus 89.1 µs);
* for the drifting lane, at least one realignment, every drop from the live
  set within 1 µs of a realignment, and its words correct outside the
  80 characters before each drop and the time until it rejoins;
* without markers, every lane dead and ``synced`` low within four cycles of
  ``DEAD_CYCLES`` after the last marker tick, and no tick after that. The
  stamps of the words before that run past 3564 and wrap.

The words of the drifting lane in the 80 characters before a drop are not
checked, because the receiver cuts characters at the old boundary until it has
seen two commas at the new one. In ``lane_drift`` two such words came out
with wrong values, which the lane document allows.

Results
~~~~~~~

===========================================  ===============================
Check                                        Result
===========================================  ===============================
``lane_chamber``, words before the reset     26,793, none wrong or missed
``lane_chamber``, words after the reset      9,949, none wrong or missed
``lane_drift``, words                        23,656, none wrong or missed
Stamps                                       none wrong
Every lane joined after the reset            671.4 µs, limit 675.8 µs
Stuck lane declared dead                     2016 ns, limit 2333 ns
Drifting lane                                5 realignments, 2 drops
Chamber dropped without markers              24,580 cycles (DEAD_CYCLES 24,576)
Checks                                       100 passed, 0 failed
Run time                                     about 60 s with the build
===========================================  ===============================

The rejoin after the reset is within 4.4 µs of its limit, because the scan
takes nearly its full length and then waits for the next marker.

Park point of a single lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/lane/lane_park_tb.v`` runs eight ``mdt_lane_rx`` on one pad, each
with its own tuner and tap mover, and ``make tb-lane`` runs it after the
chamber cases as ``lane_park``. The pad carries K28.5 idles with a pin delay
of 984 ps, which gives a run of 83 good taps from tap 44 and a position
change at tap 127, so the scan ends on a run with both edges and the lane
must park ``floor(83 / 2) + 1`` = 42 taps below tap 127, at tap 85. The
miss count of the lane core has no reset, so the testbench deposits the
values 0 to 7 into ``rx.path.core.miss_count`` of the eight receivers at
time zero, the one place where this bench names the unit's hierarchy.
Every receiver must align within 800 µs, and at the tap that the rule gives
from the pin delay. The edge clock and the stream use a UI of exactly
2083 ps here, because a half period of 2083.33 ps rounds in the simulator
and the eye would drift by about 90 ps over one scan.

Ethernet, register, matcher, monitor, spy, SDRAM, flash and trigger units
-------------------------------------------------------------------------

Each of these testbenches is one Verilog file in ``tests/units/<unit>/``
with its own reference, and ``tests/units/units.mk`` holds one target per
unit. The testbench prints a ``FAIL`` line for every failed check and closes
with ``PASS`` or ``FAILED``. ``tests/units/verdict.py`` then reads the logs
and prints ``PASS tb-<unit>`` or ``FAIL tb-<unit>`` with the failed lines,
and exits non-zero on a failed check, on a log without its closing line
(a crash or a run that never finished) and on a missing log. A missing tool
or source file stops the target with an error.

.. code-block:: text

   make tb-units                  # all ten, two at a time, about 4 minutes
   make tb-spy                    # one unit
   make tb-units-bad              # every unit with its planted fault, expected to fail

Outputs go to ``build/tb_units/<unit>/``, which ``TB_UNITS`` can move.
The testbenches touch no signal inside the unit. Where a unit needs a
partner at its ports (the register file behind the Ethernet unit, the SDRAM
controller behind the spy), the partner is the real RTL, and the memories,
tables and slaves around it are behavioural models in the testbench.

Ethernet unit
~~~~~~~~~~~~~

``tb-eth`` runs ``mdt_eth`` with ``mdt_regs`` behind it, so every request
goes through the register protocol, the bus and the crossings as it does on
the board. The engine and region tables, the monitor and spy slaves and
the spy readout port are models in the testbench. The PHY clock runs at
121.95 MHz against the board's 125 MHz, so the receive FIFO sees a real
rate difference. ``tests/units/eth/frames.py`` writes the stimulus frames and
afterwards checks every reply that the testbench captured on the RGMII
transmit pins.

The frames are ARP for the board and for another address, ICMP echo of 56,
37 and 1472 bytes, the example of the protocol document byte for byte, reads
and writes of the identification, configuration and table windows with
clamping and bursts, bad addresses, a slave that never answers, an unknown
opcode, a repeated sequence number (the cached reply must come back), a
malformed length, an oversized reply, a spy readout and a readout that times
out. Frames with a bad FCS, a receive error, another MAC address or another
UDP port must get no reply. Four 1472-byte echo requests back to back
overflow the receive buffer, and the next request must be answered.

Each reply is checked for its FCS, addresses, IP header checksum, UDP ports
and length, and its whole content. The testbench also checks that a reply
comes for every frame that needs one and none for the others, that the
in-band status raises ``link_up``, and that the event outputs count two FCS
errors and six bad requests.

====================================  =======================================
Reset in mid-traffic                  Outcome checked
====================================  =======================================
``rst_rx`` in a frame                 The frame is dropped, the request right
                                      after it is answered
``rst_tx`` while a reply is sent      The reply is cut on the wire, the next
                                      request is answered
``rst_tx`` while a burst executes     The request is started again and
                                      answered in full
``rst_rx`` while a burst executes     No reply, the next request is answered
``rst_sys`` while a burst executes    No reply, registers and the reply cache
                                      are back at their reset values
====================================  =======================================

Register file
~~~~~~~~~~~~~

``tb-regs`` runs ``mdt_regs`` alone with a processing clock that can stop.
The engine table model gives data only in the second cycle after the
address and garbage otherwise, the monitor slave never answers, and the
processing side is modelled at ``swap_req``, ``swap_ack`` and ``bank``,
with swaps held off while the testbench keeps regions open.

The testbench reads the identification in the first cycle after the system
reset, and checks that the processing domain answers status 3 while it is in
reset, the defaults, the clamping of every configuration register and its
copy to the processing side, the table windows, status 1 for bad addresses,
the monitor timeout (status 3 within 70 cycles) and the refusal of shadow
writes (status 2) while a swap is pending. It then stops the processing clock
(status 3, configuration still written), restarts it at another phase with no
register write and checks the copy, and resets the processing side with a
swap pending and just after a swap. Last comes a system reset alone with an
access in the first cycle after it, and the road register (reset value 4000
and its copy). Then every configuration field is written above its range and
must read back at its limit, with the same value on its ``cfg_*`` output:
ROAD with 8192, 20000, 0xFFFF, 0x12345 and 0xFFFFFFFF (8191 each time),
PT_LATENCY from 3564 (3563), DEADLINE from 31 (30), LOOKBACK from 64 (63)
and MATCH_WINDOW from 2048 (2047), each also with 0xFFFFFFFF and with its
limit itself. ``cfg_road`` is read as zero above the width of the port.

At the ports it checks in every cycle that no table write goes to a set
with a pending swap and that every table write goes to the bank that the
processing side does not use. After each swap and reset, TABLE_SWAP must
read 0 and ACTIVE_BANK must equal the processing side's ``bank``.

Hit matcher
~~~~~~~~~~~

``tb-matcher`` drives ``mdt_matcher`` with stamped words on its eight lane
inputs at 120 MHz, with a character tick every 2.5 cycles and the orbit
wrap of the stamps, and opens regions at 80.2 MHz. With each tick it sends
the step from the stamp of its previous tick, as the chamber receiver does,
and the matcher's own check of the step stops a run on any difference. In
rand_wrap_skip one tick steps by two, and the sync runs have the breaks.
The testbench logs every
word it offers and computes, for each region, the hits it expects (tube
range, match window, q from −L to D − 1) and the late and lane-error flags.
Every hit that comes out must be one of the expected hits, once, inside an
open region. A region whose window does not reach back to a reset must get
exactly the expected hits and flags. Every region must end with ``hit_done``
and then ``rgn_final``.

========================  ========================================================
Run                       Stimulus
========================  ========================================================
rand_nominal              Random regions, L = 24, 90 % lane load, 3000 crossings
rand_l63                  Same with L = 63
rand_wrap                 Start 3500 characters into the orbit, 80 % load
rand_wrap_skip            Start 21000 characters in, so the stamp skips at the wrap
rand_low                  10 % load
rand_d30_w2047            D = 30 and the widest window W = 2047
four_l63, four_l63_d30    Four regions of one crossing, two opened 18 crossings
                          later, hits planted in the first crossings of the window
four_stress               Same with wide regions, up to 24 hits in one region
resets, resets_b          ``rst_lane`` alone and ``rst_proc`` alone in mid-traffic,
                          a region opened in the first cycle after each
wide_overload             One region in 20 over the whole chamber
edge_d30, edge_d30_busy   D = 30, words at q = D − 1, D and D + 1, with no other
                          traffic and at 60 % load
dead_d8                   D = 8, L = 8, lane 3 dead throughout, a region every 80
                          crossings opened 18 crossings after N + P, so after
                          C\ :sub:`T` + D. Every region must carry the lane
                          error flag.
err_run_d8                Same with no dead lane and, for every other region, a
                          lane error in every crossing from q = D − 2 to D + 11
reopen_history            D = 6, L = 63, no random traffic. Region A has all
                          eight lanes at full rate in its tube range from q = −63
                          to −12 (about 125 words) and opens 18 crossings after
                          its N + P. Region B opens on A's slot 68 crossings
                          after A's N + P, with its own N + P 52 crossings after
                          A's and the same tube range, while A's history pass
                          still runs. B must get no hit, and its own
                          ``hit_done``, ``rgn_final`` and flags.
reopen_l24, reopen_l40    Full lane rate, frames every 3 to 22 crossings, each
                          opened 18 crossings after its N + P in the lowest slot
                          whose previous frame is at least 51 crossings older,
                          which is when the trigger frees it. L = 24 with one
                          region in 20 over the whole chamber, and L = 40.
sync_after_end            D = 6, L = 8, 30 % load, words planted at q = −8, −1
                          and 5. The chamber is out of sync from q = −7 until the
                          orbit marker at q = 7, after the window end. Three
                          regions of the frame open 14.8, 16.5 and 18.3
                          crossings after N + P and must carry ``rgn_unsync``. A
                          frame 50 crossings later must be exact.
sync_in_window            Same with the marker at q = 3, inside the window
sync_d14                  Same as sync_after_end with D = 14, so the break entry
                          lies inside the window
sync_before               Out of sync from q = −40 to the marker at q = −20, before
                          the window. No flag, and every region exact.
sync_at_start             Out of sync from q = −30 to the marker at q = −8, so the
                          break entry is C\ :sub:`s` itself. No flag, and every
                          region exact.
sync_twice                Out of sync from q = −5 to a marker off the orbit at
                          q = 2, and again from q = 7 to the orbit marker at
                          q = 10. The latest unsync entry lies after the window
                          end, and the break inside the window must still set
                          the flag.
sync_lost_after           Out of sync from q = 7, after the window end, to the
                          marker at q = 11, before the open. The window then lies
                          before the break entry in C.
sync_rand                 Two orbits, each with a loss of 1 to 60 crossings
                          before its marker. Frames come every 4 to 6 crossings
                          from 70 before the marker to 30 after it and every 30
                          to 49 crossings elsewhere, and each opens 14.8 to 18.3
                          crossings after N + P in a free slot. D = 6 and L = 8
                          in the first orbit, D = 14 and L = 24 in the second.
========================  ========================================================

A ``rgn_open`` on a slot whose region has not given ``rgn_final`` ends that
region. Everything the slot gives up to the cycle in which ``rgn_open`` is
high belongs to the old region, and everything after it to the new one,
which must get exactly its own hits and flags. The old region is checked
only for phantom and duplicate hits among those it got before the open.
With L = 63 at the full lane rate the history passes fall so far behind
that most regions are ended by the next open of their slot, which leaves
little to compare, so the random reopen runs use L = 24 and 40.

In the sync runs the chamber drops out as its receiver does. ``lane_dead``
rises on every lane and ``synced`` falls, and no ``chr_tick`` and no word
comes until the chamber joins at a marker. There ``lane_dead`` falls one
cycle before the marker tick, ``synced`` rises with it and the stamp starts
again at 0, so the first entry after the gap is a break entry. q counts
crossings from N + P here. The testbench keeps its own copy of the pointer
table (C, stamp, brk and unsync of every entry) from what it drives, and
takes C\ :sub:`T` of a region from the latest entry at its open. It expects
``rgn_unsync`` where the chamber was out of sync at any time from the open
to ``rgn_final``, where the latest entry at the open or an entry in
(C\ :sub:`s`, C\ :sub:`T` + D] carries unsync or brk, and where
C\ :sub:`s` lies before the last break entry and that entry is less than 100
entries old at the open. Every region is checked against this, and every
region without the flag must get exactly its hits and flags. A region is not
judged where a loss begins less than 80 ns before its ``rgn_final``, or where
the chamber joins or the entry after a break is written less than 50 ns from
its open, because the outcome then depends on the cycle. This left one region
of sync_rand unjudged, and the random frames never open within two crossings
of a marker. Two markers within one window cannot both lie on the orbit, so
the first marker of sync_twice comes out of step and the stamps after it stay
off until the orbit marker. The first marker of every sync run comes at
crossing 397 (``+g0=3800``), and the orbits before the markers do not skip
stamp 3563.

A word offered while only ``rst_proc`` is high is logged although the lane
side ignores it. This is safe because a region whose window reaches back to
a reset is checked only for phantom and duplicate hits. An earlier version
of this testbench also checked, from inside the unit, how far the pointer
table ran ahead of the loader, the ring read lag and the lane output
register. Those checks were dropped with the move to the ports.

Rate and error monitors
~~~~~~~~~~~~~~~~~~~~~~~

``tb-monitors`` runs ``mdt_monitor`` with a rate gate of 2000 cycles and
reads it through ``mdt_regs``, with the left and right lane clocks, the
processing clock and the system clock all at different rates. Random events
arrive on every event input, and the testbench counts what it sent. Reads
during traffic must never be ahead of the count. After a sparse phase every
counter must equal its count and every spectrum bin must be exact with no
lost hits. After a dense phase, the counted and lost hits of each chamber
must add up to the delivered ones. Unmapped addresses must read zero, and
eight lanes of chamber 1 at one word in ten cycles must read 3200 words per
gate. With the processing clock stopped a read gives status 3 and the other
domains still answer. The left lane reset and the processing reset are each
applied alone in mid-traffic with a read in the first cycle after, and the
counters of the other domains must survive.

The trigger unit reports an event of both pretrigger lanes in one cycle as
two pulses in consecutive cycles. After the sparse phase, eight such pairs of
``ev_sent`` 70 crossings apart must count 16, and then a mixed sequence of
single pulses and pairs must count 173 on SENT, 36 on NO_SLOT and 36 on
NOT_FINISHED.

Spy capture
~~~~~~~~~~~

``tb-spy`` runs ``mdt_spy`` on the real ``mdt_sdram`` and the SDRAM model
below. Seven records are captured from regions with hits on all three
chambers (one hit reaches two slots) and read back through the readout port,
and every word is compared with the record that the testbench built from the
interface document. A processing reset in the middle of a region must leave
that record incomplete and the next two records correct. A flood of hits
must raise overflow. A 300-word raw burst of lane 11 is captured and
checked, and a left lane reset in the middle of a raw burst must stop it
with overflow. The testbench waits for FILL to reach the expected count
(within 100 µs) instead of watching the unit's internal state.

Before that, the first run reads 16 blocks of 256 words over the readout
port, with gaps that move the 15 µs refresh through them, from an area that
the testbench wrote into the SDRAM model, and every word must come back as
written. LANE written with 24, 32, 0x100 and 0xFFFFFFFF must read 23, and
LENGTH must read 1 after 0 and 0x200000 after 0x200001, 0x400000 and
0xFFFFFFFF.

The other runs play regions at the ports cycle by cycle, as the trigger
unit makes them. A frame takes the lowest free slot 11.3 crossings after
it starts, its slot frees at the release 62.3 crossings after it, and the
region opens 15 to 18 crossings after it with three to eight hits per
chamber. An engine changes its result fields in the cycle after its slot is
opened again. Before the capture is armed, the record area is filled with a
pattern, so a word that the capture never wrote is recognized.

==========  ==================================================================
Run         Regions
==========  ==================================================================
late_fits   24 regions 15 to 17 crossings apart, so each slot is taken again
            right after its release. Every fit comes after the release and at
            the latest in the cycle of the slot's next open (a quarter in that
            cycle and a quarter one cycle before it).
load_1 to   40 regions 20 to 60 crossings apart, one seed each. Three in four
load_4      fits come after the region's last hit and before the release, the
            others as in late_fits.
==========  ==================================================================

The capture must not overflow and must start a record for every region.
Record n must hold the header and the hits of region n. Each of its
segments must be region n's result or still the pattern, and a record marked
complete must hold all three of its own segments and the right hit counts.
FILL must equal the number of complete records.

The run ``clock_loss`` stops the bunch clocks as a lost bunch PLL does.
Two regions with all their results give two complete records first. Hits
for slot 3, which is never opened, then bring the records FIFO round to the
RAM row of the first open, and the next open (record 2) goes into that row
at the last ``clk_proc`` edge. ``clk_proc`` and ``clk_lane_left`` stop right
after that edge, and ``rst_proc`` and ``rst_lane_left`` are asserted 62 ns
later. The clocks start again after 3 µs, and the resets end on the third
``clk_proc`` edge. Two more regions follow. The cut region may have a record
with its own header that stays incomplete, or no record at all (STARTED then
stays at 2). Every other record must be complete and correct, and the two
after the loss must take the next numbers. A read of the stale row would
start a record with the header of record 0.

On the spy before the FIFO was mended, the FIFO's own check stopped this
run 43 ns after the clocks stopped (``ERROR mdt_spy_fifo: entry 0 read before
its staged write``), so the log has no closing line and the target fails.
Built with ``-DSYNTHESIS``, without that check, the run failed on record 2,
which held the bcid and slope of record 0. A copy whose records FIFO writes
its RAM at once (``WRITE_STAGE`` 0) gives the cut region an incomplete record
of its own and passes, which exercises the other outcome.

Spy record FIFO
~~~~~~~~~~~~~~~

``tb-spy-fifo`` runs ``mdt_spy_fifo`` as the spy's record FIFO uses it (140
bits, 512 entries, the RAM write staged one cycle). Writes and reads come at
random rates that change in phases, and every entry read is checked in order
against a queue, with full and empty obeyed on both sides. Six resets of
either side or both fall into the traffic, with a write and a read requested
in the first cycle after each. The runs ``board`` (20,000 entries) and
``board_b`` (30,000) take the board's clocks, 80.158 MHz for writes and 100
MHz for reads, and ``slow_read`` reads at 40 MHz. A run fails if the FIFO
never filled, never ran empty or no reset met stored entries.

The run ``clock_loss`` (seed 4) stops ``clk_write`` as a lost bunch clock
does, at the board's clocks. After 1024 writes, so that the RAM holds older
rows, it makes 40 trials. A trial reads in every cycle until at most six
entries are stored, forces a write 1 to 24 write edges later and stops
``clk_write`` high right after that edge. ``rst_write`` follows 50 to 75 ns
after the stop. ``clk_write`` starts again 0.1 to 3.1 µs later at a random
phase, and ``rst_write`` ends a quarter cycle after its third to fifth edge,
with a write and a read requested in the first cycle after it. Traffic then
runs on at random rates for 200 to 1000 checked entries before the next
trial. A read of an entry whose RAM write never happened returns an older
row and fails as read data that differ from the entry written. The run also
fails if a stop edge did not take its write.

The FIFO stops with an ``ERROR`` line of its own when an entry is read while
its write is still staged. Before the mend the write pointer stepped at the
edge of the write, a cycle ahead of the staged RAM write. The first trial of
``clock_loss`` then read the entry of the stop edge 33 ns after the stop and
hit that check, so the run had no closing line. Built with ``-DSYNTHESIS``,
without the check, 39 of the 40 trials read the older row. In the other one
the reset came first, 54 ns after the stop. The same FIFO also hit its check
within 131 ns of ``board`` with the read clock at 250 MHz, 3.1 times the
write clock, and not at 200 MHz.

The mended FIFO publishes the Gray pointer at the edge of the RAM write. In
``clock_loss`` the read side then never sees the entry of the stop edge, and
the reset drops it in all 40 trials. At 250 MHz ``board`` reads every entry
correctly and fails only because a read side that fast never lets the FIFO
fill.

SDRAM controller
~~~~~~~~~~~~~~~~

``tb-sdram`` runs ``mdt_sdram`` against ``tests/units/sdram/sdram_model.v``,
a behavioural SDR SDRAM that keeps rows 0 to 63 and 2048 to 2111 and checks
the mode register, tRP, tRRD, tRCD, tRAS, write recovery, refresh with all
banks closed, known write data and bus contention. Contention shows as a
difference on ``dq`` while the model drives read data. With CAS latency 3
and a burst of two, a PRECHARGE of a bank (or of all banks) must come at
least two cycles after a READ of it. An earlier one is an error of the
model, and the model then leaves the second column of that burst undriven,
as the device does. The controller gets 256 sequential writes and reads, 16
readouts of 256 words with a READ every third cycle as the spy port makes
them, 4096 random accesses and 2100 sequential accesses across rows and
banks, and every read is compared with a reference memory. The refresh gap
must stay within 15.6 µs.

Two more runs (``+trace_mm=0`` and ``+trace_mm=150``) repeat the sequential
accesses and the readouts with the delays of the read path. The model's data
turn invalid at tOH and become valid at tAC after its clock edge, later by
the clock's way out (ODDRX1F 0.74 ns and output pad 1.8 to 2.2 ns), the
board trace both ways and the input pad (0.97 ns), and widened by the setup
(0.305 ns) and hold of the IDDRX1F. The hold of 0.3 ns is assumed. The pin
plan gives no trace length, so the runs take 0 and 150 mm at 6.7 ps/mm.

A system reset is then applied in a stream of writes, with the next write
requested from the first cycle after the reset. No request may be taken
while ``mem_ready`` is low, the two writes taken just before the reset may
be lost, and everything else must read back. The model does not check write
data or the refresh gap from the reset until ``mem_ready``, because the
controller initializes again for 200 µs by design.

Configuration flash
~~~~~~~~~~~~~~~~~~~

``tb-flash`` runs ``mdt_flash`` against a mode 0 SPI flash model that
answers JEDEC ID (0x9F) and READ (0x03), with its own ``USRMCLK`` model that
drives the testbench's clock pin. It checks the ID bytes EF 40 18, the
release of the chip select, four data bytes of a read and the minimum clock
low time. A reset in the middle of a read must release the chip select and
give no response, and an ID command from the first cycle after the reset
must be answered correctly.

Cell models of the gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb-cells`` synthesizes ``tests/units/cells/cells_dut.v`` with
``synth_ecp5``. It holds a 36-bit ``mdt_matcher_ram`` on two clocks,
``mdt_engine_ram`` at 18 and at 9 bits, and signed, unsigned and mixed
18 x 18 products, which give the DP16KD configurations that the whole
design uses (widths 9, 18 and 36, READBEFOREWRITE, asynchronous reset mode)
and three MULT18X18D. ``tests/top/gate_models.py`` writes the cell library
for this netlist as it does for the smoke test, and Icarus runs the netlist
beside its RTL for 20,000 cycles of random writes and reads on two
unrelated clocks. Every output must be equal in every cycle, except the
36-bit read before its first read enable, where the RTL register is still
unknown and the EBR output is zero.

Planted faults
~~~~~~~~~~~~~~

Every testbench has one planted fault, compiled in with ``PLANT_FAULT``.
The faults sit at the unit's ports, so they do not depend on the RTL
behind them. ``make tb-units-bad`` runs all ten and fails when every
one of them failed on a check line of its own testbench. It passes, which
is the alarm, when a planted fault went through or a run did not finish.

=========  ==============================================  ==============================================
Unit       Planted fault                                   First failed check
=========  ==============================================  ==============================================
eth        One bit of reply 5 flipped on the RGMII pins    ``FAIL reply 5: FCS``
regs       ``cfg_road`` seen as 1235 after writing 1234    ``FAIL cfg_road copy``
matcher    The 20th hit of the run is lost                 ``FAIL hit count`` in rand_nominal
monitors   The 30th code error of lane 5 is lost           ``FAIL addr 025 read 1693 ... expected 1694``
spy        Bit 5 of the 22nd word written to the SDRAM     ``FAIL record 0 word 85``
           flipped
spy-fifo   Bit 7 of the 3000th entry flipped at the read   ``FAIL read data differs from the entry
           port                                            written``
sdram      The 20th refresh command never reaches the      ``FAIL refresh gap`` (30.0 µs)
           chip
flash      Bit 0 of the second data byte of a read lost    ``FAIL data 1 56``
cells      Bit 20 of the 36-bit EBR read stuck at zero     ``FAIL read 611148322 611048322``
=========  ==============================================  ==============================================

Results
~~~~~~~

The runs below were made on the tree of commit c282079 with uncommitted
changes in progress in 13 RTL files (the 8b10b decoder, the engine and its
divider, the Ethernet protocol and receive MAC, the three monitor files,
the register file, the SDRAM controller, the spy, and the trigger region
and setup), so they describe that tree and not a release. The times are
for one core each, with the compile.

============  ======  ============================================================
Target        Time    Result
============  ======  ============================================================
tb-eth        35 s    42 frames, 32 replies, every reply and every missing reply
                      as expected, 2 FCS and 6 bad-request events
tb-regs       1 s     0 errors, PROC_STATUS in 7 cycles, DEADLINE reaches
                      ``clk_proc`` 55 ns after the acknowledge
tb-matcher    59 s    14 runs, 716 regions with 1736 hits, 708 checked exactly
                      (commit 7dc7d21), the rest opened near a reset, no
                      phantom, duplicate or missing hit
tb-monitors   95 s    552 reads checked, 3200 words per gate
tb-spy        11 s    9 records and a 300-word raw burst read back with no bad
                      word
tb-sdram      9 s     2567 reads correct, 2.01 and 2.04 cycles per sequential
                      word, refresh gap at most 15.06 µs, write after the reset
                      taken 200.65 µs after it
tb-flash      1 s     ID and read correct before and after the reset
tb-cells      7 s     27,027 read cycles of the netlist equal to the RTL, 6 DP16KD
                      and 3 MULT18X18D
============  ======  ============================================================

The first seven passed in 3 min 29 s one after the other, and ``tb-cells``
was added and run afterwards. ``make tb-units``, as CI runs it, then took
2 min 47 s for all eight on two cores of a loaded machine and passed, with
16 RTL files changed in the work tree. ``make tb-units-bad`` took 5 min 0 s
for all eight, one after the other, and reported ``8 of 8 planted faults
caught`` with the check lines of the table above.

A read of the left lane counters in the first cycle after ``rst_lane_left``
ends, and of a processing counter after ``rst_proc``, gives status 3 with
data 0. The monitor document gives status 3 for a domain that is in reset
or in the first round of a bank, and the testbench prints the status
without checking it.

Trigger unit
------------

``tb-trigger`` runs ``mdt_trigger`` alone from
``tests/units/trigger/trigger_tb.v``. Both pretrigger lanes are driven as bit
streams at 480 Mb/s into the unit's own DELAYF and IDDRX2F, and the six
segment lanes are decoded at the ODDRX2F outputs, all through the cell models
of ``sim/ecp5``. Stand-in engines answer at the result ports, the region
table is written and read at its system port, and ``cfg_valid``,
``cfg_bank`` and ``swap_req`` are driven as the register file drives them.
Every check is taken from the interface document and the trigger section of
this specification, and the testbench reads no signal inside the unit.

The edge clock runs with a half period of one UI (2084 ps) and the lane
clock comes from it through the CLKDIVF model, as on the board. The
processing clock has a half period of 6247 ps and the system clock 5000 ps,
so both drift against the lane clock. The pretrigger streams carry K28.5
between frames. A frame is a K27.7 and nine data bytes with the CRC-8 of the
interface document, and every frame has its own bcid, so that a region or a
segment frame can be traced back to the frame that caused it. The streams
start half a UI after the first edge-clock edge plus a whole-UI phase, and
both pass through a pin delay in ps, which is changed while ``rst_lane`` is
asserted. The tuner then parks on another tap, so each run covers two input
delays.

The testbench sets ``DWELL_BITS`` of the tuners and of the two
simulation-only ``mdt_lane_rx`` copies to 3 with ``defparam``, so a tap scan
takes 53 µs instead of 587 µs. This is the one place where the testbench
names the unit's hierarchy: ``tuner`` (one tuner for both lanes) or
``pt[p].tuner`` (one per lane), and ``pt[p].reference``. Icarus only warns
about a defparam whose instance is missing, so both lanes must align within
12,000 lane cycles (100 µs) of the start and of the lane reset, which only
the short dwell allows.

Stand-in engines
~~~~~~~~~~~~~~~~

Each of the twelve engines takes its region at ``rgn_open`` and answers
according to a mode that the testbench gives per frame and chamber.

========  ==============================================================
Mode      ``res_valid``
========  ==============================================================
normal    30 + 6 c + (frame mod 7) processing cycles after ``rgn_open``
early     In the fourth cycle after ``rgn_open``, the first one the unit
          must take
edge      Two processing cycles before 59 crossings after the frame start
late      790 UI after the frame start, after the release
never     No result
hold      When the scenario lets it go
========  ==============================================================

The result fields are a function of the frame and chamber. The quality codes
0, 1, 2, 3, 4 and 7 all occur, with the fields that the interface document
gives them (zero intercept, slope and χ² for 3, 4 and 7, zero hits for 7).
Like the engines, the stand-ins keep ``res_*`` at their values from
``res_valid`` until the next ``rgn_open`` of their slot, and a processing
reset clears them.

Scenario
~~~~~~~~

=============================  ===================================================
Case                           Stimulus
=============================  ===================================================
Start-up                       ``rst_lane`` released first, the region table
                               written (64 regions, three chambers, both banks)
                               and read back while the lanes tune, then
                               ``cfg_valid``
Single frames                  Four frames on both lanes, slopes 0x7FFF, 0x8000,
                               0 and 0xFFFF
Four in one crossing           Two frames back to back on each lane, the lanes
                               tied, then a fifth. Four more frames near the
                               release of the first two probe the slot boundary.
Dropped frames                 A bad CRC, a bcid of 3564 or more with a good
                               CRC, and two frames cut by a K28.5 after four
                               bytes, the first two each followed back to back by
                               a good frame
K28.1 in a frame               Four frames on each lane with a K28.1 in place of
                               data character 1 + (frame mod 9), each followed
                               back to back by a good frame
Stale result                   Frame A holds its chamber 0 result. Frame B takes
                               A's slot after A's release, and three processing
                               cycles after B's acceptance, before B opens, A's
                               result is given. B's chamber 0 never answers.
Chamber swaps                  Chamber 0 swap requested with two regions open and
                               held ten cycles after the grant, then chambers 1
                               and 2 together with nothing open
Region table swap              Requested in the cycle after a frame is accepted,
                               and a frame after the grant
System reset                   ``cfg_valid`` low for about 17 processing cycles
                               while a region waits, ``cfg_bank`` back to 0, and
                               a table write and read from the first ``clk_sys``
                               edge after ``cfg_valid`` falls
Swap against a waiting region  Four times a frame waits for ``cfg_valid``, which
                               rises 60 lane cycles after the acceptance, and a
                               chamber 1 swap is requested 3, 4, 5 or 6 cycles
                               later, the earliest the register file asks
Processing reset               ``rst_proc`` for ten cycles with frames in every
                               state, results with no open region on all twelve
                               engines in the first cycle after it, a frame that
                               waits for ``cfg_valid``, and a chamber 2 swap
                               three cycles after ``cfg_valid`` returns
Lane reset                     Fillers until the next allocation takes tag 0,
                               then a victim frame in slot 0 with every chamber
                               on hold, and a second frame. ``rst_lane`` for 30
                               cycles with a frame arriving during it, the pin
                               delay changed, and the victim's chamber 0 and 2
                               results in the first processing cycle after the
                               reset. The first frame after the relock takes
                               slot 0 and tag 0, and its chambers 0 and 1 never
                               answer. The victim's chamber 1 result comes three
                               to four cycles after that frame is accepted,
                               before it opens.
Second delay                   The four-in-one-crossing case and a bad CRC
                               again
=============================  ===================================================

Checks
~~~~~~

* Acceptance. Every ``ev_frame`` pulse must belong to a frame that started
  100 to 200 UI earlier, and every ``ev_crc_err`` to one that started 40 to
  200 UI earlier. A good frame sent while its lane was aligned must be
  accepted, and every bad one dropped.
* Latency. The first bit of every segment K27.7 must leave its pin more than
  767 and less than 769 UI after the first bit of its pretrigger K27.7
  reached the pin.
* Segment frames. Every accepted frame gives exactly one frame on each of the
  lanes 3p + c, and a dropped frame, a frame in flight at a lane reset or an
  unknown bcid gives none. Every segment CRC is checked.
* Contents. A frame that found no slot sends quality 5 on all three lanes. A
  chamber whose result came at most 59 crossings after the frame start sends
  the result, and one whose result came 748 UI or more after the frame start,
  or never, sends quality 6. In between either is accepted. Frames in flight
  at the processing reset may send their result or quality 6. Quality 5 and 6
  frames carry only bcid, region and the code.
* Slots. A reference allocates slots in the order of acceptance, lane 0 first
  within a cycle, and frees a slot for frames accepted two or more lane
  cycles after its release. The release cycle is found from the segment
  frame. It starts on the lane clock edge 17 to 20 UI before the segment
  K27.7 leaves the pin (12 UI of selection, encoder and gearbox, 5 UI of the
  ODDRX2F and the K27.7's place in its 4-bit word). A lane reset frees every
  slot. The slot at ``rgn_open`` must be the reference's, and a frame with a
  reference slot must open unless a reset intervened.
* Regions. Every ``rgn_open`` must carry the bcid of an accepted frame that
  has not opened before, its slope, S and U against an integer square root
  and division, and for each chamber the tube range and y\ :sub:`ref` of the
  region table entry in the bank that ``bank[3]`` shows in that cycle. No
  ``rgn_open`` may come during ``rst_proc``, after ``cfg_valid`` has been low
  for more than four cycles (a running lookup may finish), or for a frame
  accepted before a lane reset later than 20 processing cycles after it.
* Swaps. A ``swap_ack`` needs its request, and must not come in a cycle with
  ``rgn_open`` or while an engine of the chamber is open, from its
  ``rgn_open`` to its ``res_valid`` (with one cycle for the grant register).
  A request with nothing open must be granted within four cycles (twelve for
  the region table, whose lookups do not show at the ports), and a granted
  request that stays up must not be granted again. Two cycles after
  ``cfg_valid`` rises, ``bank`` must equal ``cfg_bank``.
* Table port. Read data must be there in the second ``clk_sys`` cycle after
  the address. Addresses 1536 to 2047 read 0 and ignore writes.
* Events. The counts of ``ev_frame``, ``ev_no_slot``, ``ev_not_finished``
  and ``ev_sent`` must equal the accepted frames, the frames without a slot,
  the frames with a quality 6 chamber and the frames sent. While a lane is
  aligned, ``ev_code_err`` must pulse exactly once for every K28.1 sent in a
  frame on it, four times on each lane in the full runs, and never
  otherwise. These pulses and those of ``ev_crc_err`` are what PT_CODE_ERR
  and PT_CRC_ERR count, so the counts stand for the registers.
* Idle stream. Every segment lane must carry a K28.5 within 100 UI of the
  start. A code error must never fall inside a frame, and each lane may show
  at most one per lock of its pretrigger lane. Outside frames only K28.5 may
  appear.
* After each reset the next frame must open and leave on time.
* Coverage. Every run must have frames accepted from two cycles before to
  one cycle after a release and frames accepted two to five cycles after
  one, and a run whose lanes start together must have frames accepted on
  both lanes in one cycle.
* Every wait of the scenario is bounded and fails when it runs out, and a
  run that has not ended after 400 µs of simulated time fails. The CRC-8
  function must give 0xF4 for ``123456789``, and the encoder the codes of
  K28.5 and D21.5.

Runs
~~~~

==================  ====================================================  ======
Run                 Options                                               Build
==================  ====================================================  ======
``delay_0_1400``    Phase 0, pin delay 0 ps, then 1400 ps                 full
``delay_700_2000``  Phase 1, lane 1 a further 3 UI late, pin delay        fast
                    700 ps, then 2000 ps, ``cfg_valid`` back in the
                    first cycle after the processing reset
``unstable``        The single frames, then two frames whose engines      fast
                    invert their result fields one cycle after
                    ``res_valid`` and one more (reported, not judged)
==================  ====================================================  ======

The full build keeps the unit's simulation checks (its receivers against
``mdt_lane_rx``, its encode table against ``mdt_8b10b_enc`` and, in the work
tree, its check that engine results hold still). The fast build defines
``SYNTHESIS``, which leaves them out and halves the run time. Lane 1 is
offset in the second run so that one frame is accepted exactly two cycles
after a release, the first cycle in which the slot is free.

The unstable run is the start of the scenario (``+short=1``) and breaks the
engine property on purpose, so what the unit sends there says which copy of
the result it uses. The make target prints the count of segments that
carried the value at ``res_valid`` and of those that carried the changed
value.

Results
~~~~~~~

The runs below were made with the trigger RTL of commit 7741d70, copied out of the
repository, and took 55 s, 18 s and 9 s on one core each, the first two side
by side.

===========================================  ===============  ===============
Figure                                       delay_0_1400     delay_700_2000
===========================================  ===============  ===============
Frames sent, accepted, dropped               56, 50, 5        55, 49, 5
Segment frames, latency, CRC and contents    144              141
Latency, offset from 768 UI                  −0.17 to +0.50   −0.46 to +0.16
Results, quality 5, quality 6, either        105, 18, 9, 12   105, 15, 9, 12
Slots checked at ``rgn_open``                42               42
Frames near a release, busy and free         12 and 4         10 and 5
Accepted exactly two cycles after a release  none             one
Frames accepted on both lanes in one cycle   5                2
Acceptance after the frame start             135 to 138 UI    135 to 138 UI
``rgn_open`` after the frame start           215 to 263 UI    213 to 263 UI
Failed checks                                2                1
===========================================  ===============  ===============

The ``rgn_open`` figures leave out the frames that waited for ``cfg_valid``.
In both runs the first frame after each reset opened and left on time, every
segment lane showed one code error against two locks of its pretrigger lane,
and all event counts matched. The unstable run sent the value at
``res_valid`` on all six segments.

The failed checks are a fault of the unit. In both runs one of the four
chamber 1 swaps against a waiting region is granted in the cycle that raises
``rgn_open`` for that region, and in ``delay_0_1400`` so is the chamber 2
swap after the processing reset:

.. code-block:: text

   FAIL swap granted while a region is open: set 1, rgn_open 1, at 77481541 ps
   FAIL swap granted while a region is open: set 2, rgn_open 1, at 87451753 ps

``swap_ack``, the new ``bank`` and ``rgn_open`` are high in the same cycle,
so the engine of that region takes the new bank. The trigger section allows a
grant only when no ``rgn_open`` is being raised, and the interface document
gives a region opened in the cycle of a swap the bank that was active before
it. The unit counts ``rgn_open`` as busy only in the cycle after it rises, so
the grant can fall in the same edge. This happens whenever the register file
asks for a pending swap as soon as it may, three cycles after ``cfg_valid``
rises, while a region waits in the FIFO, which is the case after a
processing or system reset.

``make tb-trigger`` on the work tree with the trigger's area work in
progress (one tuner for both lanes, results read from the engine outputs at
release) took 88 s and failed the same checks. Its unstable run sent the
changed value on all six segments, since the fast build leaves out the
unit's own check of the engine property.

We also found that a release cycle starts 17 or 19 UI before the segment
K27.7 leaves the pin in these runs (K27.7 in bit 0 or 2 of its word), not the
20 UI that the trigger section gives, so the slot reference takes the range
of 17 to 20 UI from the fixed-latency table instead.

Planted fault and changed copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``PLANT_FAULT`` the testbench sees segment lane 2 one lane cycle late
from its twelfth frame on. ``make tb-trigger-bad`` failed as expected, first
on

.. code-block:: text

   FAIL latency: frame 33 lane 2 left 1609890 ps after its pretrigger frame, 4.50 UI off 768

Each change below, made in a copy of the committed RTL, was run with
``delay_700_2000`` in the fast build and failed checks that the unchanged RTL
passes. The table gives the first of them.

===========================================  ================================================
Change                                       First new failed check
===========================================  ================================================
``IO_UI`` −7 in place of −8                  Latency, 1.16 UI late
CRC match ignored in the frame receiver      Bad frame accepted
Lane 0 leaves slot 0 to lane 1 in a tie      Slot, frame 43 got slot 1, expected 0
A released slot frees one cycle later        No ``rgn_open`` for the frame two cycles after
                                             the release
Chamber 0 swap ignores its open engines      Swap granted while a region is open
Region table looked up in bank 0 always      Region table entry
Result tag not compared at release           Segment contents of the stale-result case
Engines kept open through a lane reset       Segment contents of the first frame after the
                                             lane reset
FIFO read side blind to the write reset      Phantom region, frame opened a second time
Segment disparity reset by ``rst_lane``      Idle stream, 13 code errors against 2 locks
Low tube read back in place of the high one  Table readback
===========================================  ================================================

Not checked
~~~~~~~~~~~

* The tap that the tuner chose is not visible at the ports. Four pin delays
  and two phases were run, and the latency offsets above show that the taps
  differed, but the taps themselves are not checked or reported.
* Only one frame is accepted exactly in the first free cycle after a
  release, and only in ``delay_700_2000``.
* The swap of set 3 is checked for its outcome at ``rgn_open`` and for a
  grant within twelve quiet cycles, because a running lookup is not visible.
* The unit has no system reset. ``cfg_valid`` and ``cfg_bank`` stand in for
  it, and the region table is neither cleared nor expected to be.
* The first processing cycle after ``rst_lane`` is taken from the lane
  clock, while the unit learns of that reset through its synchronizers.
* A lane reset while a segment frame is on the wire, a pretrigger lane that
  loses alignment with frames queued, code errors on a pretrigger lane other
  than the K28.1 in a frame, disparity errors, and jitter.
* ``delay_700_2000`` and the unstable run are built without the unit's own
  simulation checks, and every run tunes with 8 cycles a tap instead of 512.

Not covered
-----------

* Open hits with q above 62 LU. The score-limit regions keep 4 LU of
  margin to the bin edges, so the last few LU of q up to 70 are not driven.
* Late, lane-error and unsynchronized flags in the score-limit regions,
  which are covered by the generator regions.
* The 14-entry give-up of a joining lane, and the 20-cycle join wait at its
  limit (skews stay below 6 characters).
* The spy tap of the chamber receiver.
* The pretrigger use of ``mdt_lane_rx`` and its ``chr_start`` timing.
* Jitter. Every bit edge is placed exactly, so the eye is a full UI wide.
* The register protocol over UDP is exercised only with the register file
  and table models of ``tb-eth``, never with the real tables, monitors or
  spy behind it.
* ``tb-regs`` models the processing side of a swap, so the hold-off while
  regions are open is the model's, not the engines'.
* ``tb-monitors`` and ``tb-spy`` drive the event and hit inputs with random
  pulses, not with the traffic of real lanes and engines.
* ``tb-sdram`` checks the timing rules above at the command level, with
  setup and hold at the pins for the read data only and no CAS latency
  other than 3.
* ``tb-flash`` covers two commands and no page program or erase.

