Unit testbenches
================

Two testbenches check single units against references written from the
documents, not from the RTL. ``make tb-engine`` runs the segment engine
against the fixed-point model, and ``make tb-lane`` runs the chamber receiver
on serial lanes against a reference computed from the character streams.
Each prints a ``FAIL`` line for every miss, ends with ``N passed, N failed``
and exits non-zero on any failure. Build and run outputs go to
``build/tb_engine/`` and ``build/tb_lane/``.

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
Regions compared with the model            5092, none mismatched
Score-limit regions                        2000, all keep 16 with six open
Checks                                     5125 passed, 0 failed
Latency, 16 hits, 6 kept, six open         139 cycles, as documented
Latency, 16 hits, none open                43 cycles, as documented
Latency, 16 kept, six open                 149 cycles, as documented
Latency, 16 kept, six open, back to back   164 cycles
=========================================  ========================================

An earlier engine took 176 cycles in the longest case against the 174 its
document derived from the schedule, and this check failed on it until the
document gave the measured figure.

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
