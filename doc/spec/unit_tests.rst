Unit testbenches
================

Two testbenches check single units against references written from the
documents, not from the RTL. ``make tb-engine`` runs the segment engine
against the fixed-point model, and ``make tb-lane`` runs the chamber receiver
on serial lanes against a reference computed from the character streams.
Each prints a ``FAIL`` line for every miss, ends with ``N passed, N failed``
and exits non-zero on any failure. Build and run outputs go to
``build/tbunit/``.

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
Latency                     16 hits with six open signs, and 16 hits with none
                            open, one hit every second cycle, ``rgn_final`` with
                            ``hit_done`` right after the last hit.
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

When a region mismatches, the first one is written to
``build/tbunit/engine/first_mismatch.txt`` with its tables, parameters, hits,
gaps and both results. ``make tb-engine-replay`` runs it again.

Results
~~~~~~~

The last run was made on an engine RTL that has no ``cfg_road`` and still
bins candidates by the first rule, (b · 15729) >>> 20, while the
specification and the model now bin at LU/4 on exact 1 mm bins from
y\ :sub:`ref`. Every mismatch below comes from that difference.

=========================================  ========================================
Check                                      Result
=========================================  ========================================
Regions compared with the model            3083, 40 mismatched
Generator regions                          3000, 38 mismatched
Generator regions by model quality         2414 fitted, 1 too few, 531 overflow
3 + 3 tracks                               32, 2 mismatched, all select both
                                           multilayers
Directed cases (orders, open signs,        all match
reset, shadow bank, outside interval)
Latency, 16 hits, six open                 101 cycles, as documented
Latency, 16 hits, none open                82 cycles, as documented
``rgn_final`` to ``res_valid``, fit done   2 cycles, as documented
``cfg_road`` port                          missing, fails
Run time                                   about 30 s with the build
=========================================  ========================================

On the RTL of the first binning rule, with the model of that rule, all 3083
regions matched. The overflow count is high because the road is off. With the
road, most of these regions fall to 16 hits or fewer.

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

* The engine road itself, until the engine has ``cfg_road``.
* The 14-entry give-up of a joining lane, and the 20-cycle join wait at its
  limit (skews stay below 6 characters).
* The spy tap of the chamber receiver.
* The pretrigger use of ``mdt_lane_rx`` and its ``chr_start`` timing.
* Jitter. Every bit edge is placed exactly, so the eye is a full UI wide.
