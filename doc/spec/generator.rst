Event generator and physics study
=================================

The model's event generator produces what one chamber sends to the board:
the hits of a muon track, the tube background and the character streams of
the chamber multiplexer, with the arrival stamps the board will give them.
The physics study runs the fixed-point engine and a double-precision run of
the same seeded method on these events, and the stimulus writer turns short
runs of the generator into testbench cases. The code is in
``model/src/geometry.*``, ``generator.*``, ``lanes.*`` and
``seeded_double.*``, and in ``model/tools/study.cpp``, ``stimulus.cpp`` and
``check_cases.cpp``.

The figures taken from the reference document, *Hardware Implementation of
a Fast Algorithm for the Reconstruction of Muon Tracks in ATLAS Muon
Drift-Tube Chambers for the First-Level Muon Trigger at the HL-LHC*, are
marked with its section. Everything else is our own choice.

Chamber
-------

==========================  ==================  ==========================================
Parameter                   Value               Source
==========================  ==================  ==========================================
Tube diameter               30 mm               reference, "The ATLAS muon spectrometer
                                                at the HL-LHC"
Tubes                       432                 reference, "Data flow"
Multilayers                 2                   reference, "A fast and lightweight segment
                                                reconstruction algorithm"
Layers per multilayer       3                   ours
Tubes per layer             72                  ours
Tube pitch along y          30 mm               ours
Layer pitch along z         26.0 mm             ours
Multilayer spacing          170 mm              ours, middle layer to middle layer
Maximum drift time          750 ns              reference, "Latency estimates"
Maximum drift radius        14.6 mm             ours
==========================  ==================  ==========================================

Tube ``n`` sits in column ``c = n / 6`` and layer ``l = n mod 6``, so the
tubes are numbered along y, six to a column, and a range of tube numbers is
a band in y across all six layers. That is what makes the region table's
tube range work. Layers 0 to 2 form the multilayer at negative z. The wire
of a tube is at

.. code-block:: text

   y = 30 (c − 35.5) ± 7.5 mm     (+ for the middle layer of a multilayer, − otherwise)
   z = ∓85 + 26 (l mod 3 − 1) mm  (− for layers 0 to 2, + for layers 3 to 5)

with the origin at the middle of the chamber. For example, tube 0 is at
y = −1072.5 mm, z = −111 mm and tube 431 at y = 1057.5 mm, z = 111 mm.

The drift radius follows our own parametrization
r(t) = 14.6 mm · (1.6 x − 0.6 x²) with x = t / 750 ns, clamped to the range
0 to 1. The drift velocity falls from 31 µm/ns at the wire to 7.8 µm/ns at the
wall, and the inverse is solved in closed form. The tube t0 is the time of
flight (20 ns) plus a cable delay of 4 ns per group of eight columns, 1.5 ns
per layer and 3 ns per chamber, rounded to whole TDC bins. It spans 26 to
84 bins (20 to 66 ns).

The tables are quantized into the specification's formats: y and z rounded
to the nearest LU, t0 in whole bins, and r(t) entry k set to r(k · 0.78125 ns)
rounded to LU. The r(t) table reaches its end value of 973 LU at index 960.
All three chambers share the geometry and r(t) and differ only in t0.

Regions
~~~~~~~

A steep track crosses more columns than a flat one, so a region's width
follows the pretrigger slope. The 256 region numbers are four slope classes
of 64 positions. Region ``64 k + p`` is centred on column ``p + 4``, and its
width is that of class k in the table below. Its reference position
y\ :sub:`ref` is the centre column's y without the half-tube offset. The
pretrigger picks the position from the track's intercept at z = 0 and the
class from m̄, and the regions at the chamber ends are clamped to columns 0
and 71.

=====  ===============  =======  =====
Class  abs(m̄)           Columns  Tubes
=====  ===============  =======  =====
0      below 0.30       5        30
1      0.30 to 0.50     7        42
2      0.50 to 0.65     7        42
3      0.65 and above   9        54
=====  ===============  =======  =====

For example, a track at y = −800 mm with m̄ = 0.55 gets region 133: class 2,
centre column 9, tubes 36 to 77 and y\ :sub:`ref` = −795 mm (−53000 LU). The
physics study reports, per class, how many tracks have every hit inside
their region.

Events
------

Times are kept on one timeline. The collision of crossing n is at 25 n ns,
and crossing 0 is bunch 0 of an orbit. A hit word carries the leading edge
in whole TDC bins of 0.78125 ns (reference, "Data flow") modulo the orbit.

A track has a slope drawn uniformly from 0.13 to 0.80 (the endcap range)
and an intercept at z = 0 drawn uniformly within ±900 mm in the study
(±600 mm in the testbench cases). Every tube whose wire lies closer than
14.6 mm to the line gives a hit, except that 2% of them are dropped as
inefficiency. The radius is smeared by 100 µm (Gaussian) and the leading
edge is the collision time plus the tube's t0 plus the drift time of the
smeared radius. The pretrigger slope is the true slope plus a 4 mrad
Gaussian error (reference, "A fast and lightweight segment reconstruction
algorithm"), rounded to the frame's 2\ :sup:`−14` LSB, and the region is
chosen from the true intercept plus a 10 mm Gaussian error.

The background is a Poisson process over the whole chamber, uniform over
the 432 tubes and in time, at 200 kHz per tube (reference, "Data flow"),
that is 86.4 M hits/s. The worst chamber rate of 2.8 Gb/s (same section) is
87.5 M hits/s, or 202.5 kHz per tube.

The generator leaves out tube dead time, so a background hit never masks a
track hit, and it has no delta rays, afterpulses or second tracks. The random
numbers come from our own xoshiro256** generator and our own Gaussian and
exponential draws, so a seed gives the same events with every C++ library.

Multiplexer and lanes
---------------------

A hit is ready at the board's pins 1077 ns after its leading edge, which is
the reference's 561 ns of digitization and multiplexing plus 516 ns of
fibre (reference, "Latency estimates"). Hits wait in one queue for the
chamber's eight lanes and leave in the order they became ready. Each hit
takes the lane that can start it earliest, at the first character boundary
at or after its ready time, with the lowest lane number winning a tie. A
word is four data characters, most significant byte first. A lane that has
sent seven words back to back must send a K28.5 before the next word.

The orbit marker K28.1 is sent on all eight lanes at the first character
boundary at or after the start of bunch 0. It takes one character slot, so a
word that is in flight at that moment is stretched by one character. The
chamber's character grid has its own phase (0 to 9 UI) against the bunch
clock, and we place it so that the marker reaches the pins at bunch 0. In
other words the multiplexer's orbit is taken to be delayed by the fibre,
and the stamps count crossings of arrival at the pins. A different offset
only changes P.

The arrival stamp of a word follows the interface document:
``s = floor(5 i / 6) mod 3564``, where i counts characters from the marker to
the word's last character.

With seven words in 29 characters, one lane carries 11.59 M words/s and a
chamber 92.7 M words/s, so the background alone loads the lanes to 93.2% at
200 kHz per tube and 94.4% at 2.8 Gb/s.

Without queueing, a track hit reaches the pins between 1160 ns (t0 of 20 ns,
no drift) and 1975 ns (t0 of 66 ns, 750 ns of drift) after its collision.
Against P = 60 crossings that is q = −14 to +19, so the nominal deadline of
26 crossings leaves 175 ns for the queue.

Double-precision run
--------------------

``seeded_double`` takes the same ``EngineInput`` as ``engine_fixed``, so it
sees the same matched hits and the same calibrated radii (the r(t) entry of
``clamp(d − t0, 0, 1023)`` times 15 µm), but it computes in double precision
in millimetres.

* m̄ = M / 2\ :sup:`14` and s = √(1 + m̄²).
* b± = (y − m̄ z) ± r s, in bins of exactly 1 mm (floor).
* The peak is the candidate whose bin and the next hold the most
  candidates, ties going to the lowest bin.
* A hit with one candidate in the window is selected with that sign, a hit
  with both stays open, and of two selected hits in one tube the lower d is
  kept. Fewer than three selected hits give no fit, and more than 16 matched
  hits give the overflow result.
* Every combination of the open signs is fitted, with no limit on their
  number. The fit is an unweighted least-squares line x = b + a δ through
  x\ :sub:`k` = y\ :sub:`k` − m̄ z\ :sub:`k` + α\ :sub:`k` r\ :sub:`k` s and
  a\ :sub:`k` = z\ :sub:`k` − α\ :sub:`k` r\ :sub:`k` m̄ / s for every hit,
  open ones included. The combination with the lowest χ² is kept, and on a
  tie the first one in the order of enumeration (open hit j in ascending tube
  order takes α = −1 when bit j of the combination number is set).

The result is the intercept b at z = 0 in the chamber frame and the slope
correction δ.

Physics study
-------------

``model/tools/study`` runs the generator at 200 kHz per tube and at
2.8 Gb/s, with one pretrigger every 100 crossings. It simulates the
background and the queue continuously in blocks of 100 tracks, so the queue
is never emptied between events. Every region takes the words from 80
crossings before to 80 crossings after N + P, which covers the lookback and
the late band. The 2.8 Gb/s run is used for the deadline figures only.

The comparison is made at 200 kHz per tube with the reset configuration
(P = 60, D = 26, L = 24, W = 1088). A track counts when at least six of its
own hits are among the region's matched hits. Of these, regions with more
than 16 matched hits are counted and left out, because both runs give the
overflow result and there is no intercept to compare. On every other track
the fixed-point engine agrees when it selects exactly the hit set of the
double run and its segment intercept (y\ :sub:`ref` plus the intercept field,
so after rounding to LU) is within 30 µm of the double intercept. A track on
which either run has no fit counts as a disagreement. The target is at least
98% agreement.

The deadline figures count the track hits in the region's tube range that
arrive at q ≥ D, at D = 26 and D = 30, per hit and per track (a track with at
least one such hit). The tool exits with an error if the agreement is below
98% or if any figure cannot be computed.

.. code-block:: text

   make -C model study        # 200,000 tracks, seed 20261, about 40 s, in CI
   make -C model study-full   # 2,000,000 tracks, seed 20261, about 6 min, outside CI

Results
~~~~~~~

From ``make -C model study`` (200,000 tracks, seed 20261).

The agreement is 98.35% against the target of 98%, and its binomial
uncertainty is 0.03%.

=====================================================  ==========
Figure at 200 kHz per tube, D = 26                     Value
=====================================================  ==========
Regions                                                200,000
Regions above 16 matched hits                          15.0%
Tracks with six or more matched hits                   174,987
Of these, above 16 matched hits (left out)             29,251
Compared                                               145,736
No fit in the fixed-point engine (counted as failed)   37
No fit in the double run (counted as failed)           39
Same hits                                              98.51%
Same hits and intercept within 30 µm                   98.35%
=====================================================  ==========

On tracks with the same hits, the fixed-point result minus the double result
is distributed as follows. The intercept spread is mostly the rounding of the
segment's intercept field to 15 µm.

==============================  =======  =======  =======  =======  =======
Quantile                        0.01     0.10     0.50     0.90     0.99
==============================  =======  =======  =======  =======  =======
Intercept, µm                   −9.7     −6.3     0.0      6.4      9.8
Slope correction, mrad          −0.088   −0.048   0.000    0.048    0.088
==============================  =======  =======  =======  =======  =======

We printed the first 25 disagreements of a 5,000-track run. In nearly all of
them the hit that one run selects and the other does not has a candidate
within about 20 µm of a bin edge. The engine's bins are 0.99998 mm wide
(``bin(b) = (b · 15729) >>> 20``), so its edges drift from the 1 mm grid by up
to 20 µm at a 1 m intercept, and positions rounded to LU move a candidate by up to
7.5 µm. These are the 1.5% of tracks with different hits.

Regions above 16 matched hits get no segment, and their share grows with the
region width. "Every hit inside" is the share of tracks whose hits all lie in
their region's tube range.

=============  ======  =======  =================  ======================
Slope class    Tubes   Regions  Every hit inside   Regions above 16 hits
=============  ======  =======  =================  ======================
0              30      50,623   99.93%             1.1%
1              42      59,726   99.99%             10.1%
2              42      45,137   98.93%             13.8%
3              54      44,514   99.95%             38.7%
=============  ======  =======  =================  ======================

A track crosses two tubes of a layer where it passes within reach of both
wires, which needs 14.6 mm · √(1 + m²) above half the 30 mm pitch, so
m > 0.23. At m = 0.8 that happens in a quarter of the layers, and a steep
track brings about 7.5 hits of its own. A 54-tube region adds 9.2 background
hits on average (0.17 per tube in the 850 ns window), so the mean is already
close to 17.
This overflow is a property of the 16-hit limit at 200 kHz per tube, not of
the engine arithmetic.

The queue and the deadline, from the same run:

=================  ======  ======  ======  ======  =======
Queue wait, ns     0.50    0.90    0.99    0.999   0.9999
=================  ======  ======  ======  ======  =======
200 kHz per tube   84      292     586     868     1143
2.8 Gb/s           123     421     848     1244    1622
=================  ======  ======  ======  ======  =======

The wait runs from the hit's ready time to the start of its first character,
in 1 ns bins over every word of the run.

=================  ==========  ==========  ==========  ============  ============
Rate               Track hits  Late, D 26  Late, D 30  Tracks, D 26  Tracks, D 30
=================  ==========  ==========  ==========  ============  ============
200 kHz per tube   1,277,505   1.86%       0.85%       6.3%          2.9%
2.8 Gb/s           1,277,232   4.85%       2.81%       13.2%         7.7%
=================  ==========  ==========  ==========  ============  ============

"Late" is the share of track hits in the region's tubes that reach the pins
at q ≥ D, and "Tracks" is the share of tracks that lose at least one hit that
way. No track hit arrived before the lookback (q < −24). A late hit makes the
segment lose that hit, and if it lands in the two-crossing late band it also
sets quality 1.

The full run (``make -C model study-full``, 2,000,000 tracks, seed 20261,
6 minutes) agrees with these figures to within their statistics. It gives
98.37% agreement on 1,455,932 compared tracks, 98.53% with the same hits,
15.1% of regions above 16 matched hits, and late track hits at D = 26 of
1.89% (200 kHz per tube) and 4.78% (2.8 Gb/s).

Testbench cases
---------------

``make -C model cases`` runs ``model/tools/stimulus`` and rewrites
``tests/cases/``. Each case is a folder of four plain-text files. Lines
starting with ``#`` are comments, and every file says that it was generated.

Time is counted in UI (2.083 ns) from the start of the case. Bunch 0 of an
orbit starts at ``bunch0_ui`` and every crossing lasts 12 UI, so the
crossings before it are bunches 3264 to 3563 of the previous orbit. The
bunch clock's rising edge is at the start of every crossing.

``case.txt``
   ``bunch0_ui`` (3600, which leaves 300 crossings for delay tuning and
   alignment before the first orbit marker), ``end_ui`` (the time by which
   every expected frame has been sent) and ``frames`` (the number of
   expected frames).

``registers.txt``
   Register writes in the order they must be made, before the first
   pretrigger frame. A line holds a word address and one or more data words,
   all in hex, and the data words go to consecutive addresses. The file sets
   PT_LATENCY, DEADLINE, LOOKBACK and MATCH_WINDOW, writes the full region,
   tube and r(t) tables of all three chambers into the shadow banks and ends
   with TABLE_SWAP = 0xF. The testbench must wait until TABLE_SWAP reads 0
   before the first pretrigger frame arrives.

``lanes.txt``
   One block per lane. Lanes 0 to 23 are the chamber lanes (chamber c, lane
   l is 8 c + l) and lanes 24 and 25 are pretrigger lanes 0 and 1. A block
   starts with ``lane N start S skew K``. S is the time in UI at which the
   first character starts, and K is an extra delay of the whole stream at the
   pins, in UI (0 to 2.5, in steps of 0.25). The eight lanes of a chamber
   share S, and the receiver must remove K by deskewing on the orbit marker.
   The characters follow, each a three-digit hex value with bit 8 set for a
   control character (``1bc`` K28.5, ``13c`` K28.1, ``1fb`` K27.7, ``0a3`` the
   data byte 0xA3), and ``v*n`` stands for n copies of v. Each character lasts
   10 UI. Outside its listed characters a lane sends K28.5. ``lane N dead``
   marks a lane that never carries a signal and is held at a constant level.
   A header may end with ``step J U``, and then character J of the block and
   every later one arrive U UI later (1 to 9), as after a slip of the
   multiplexer. The line holds its level over the gap.

``expected.txt``
   ``frame L S b0 ... b8`` for every segment frame, in order of S and then
   lane. L is the output lane (3 p + c), S the time in UI at which the first
   bit of its K27.7 leaves, which is exactly 768 UI after the first bit of
   its pretrigger frame, and b0 to b8 the nine bytes after K27.7 in hex. The
   fields after ``|`` (bcid, region, intercept, slope_corr, chi2, hits,
   quality) are for reading only.

The pretrigger frame of a collision in crossing N (counted from bunch 0)
starts at the first character boundary of its lane at or after
``bunch0_ui + 12 (N + 60)``, or right after the previous frame on that lane. The expected frames come from ``match_region`` and ``engine_fixed``
with the slot rules of the specification: a good frame takes the lowest
slot that is free when the frame ends, and a slot is busy until 768 UI after
its frame started. A frame with a bad CRC produces nothing, a frame without
a slot produces quality 5, and a chamber with a dead lane sends quality 2
on every fitted segment. A chamber whose lanes step is out of sync from the
first stepped character to the next orbit marker. Its words that end in that
time are lost, and a region whose window or late band overlaps it sends
quality 7 in that chamber. A lane has one header and so at most one step,
which leaves one slip per chamber in a case. No case has a frame end within
100 UI of a slot's release, so the cases hold whether a slot frees when its
segment frames start or when they end.

=====================  =====================================================================
Case                   Contents
=====================  =====================================================================
single_region          One region at crossing 40 with 200 kHz per tube background.
four_in_one_crossing   Four regions at crossing 40, two frames on each pretrigger lane.
                       Their track hits are ready at q = −24, the start of the lookback,
                       and reach the pins from q = −24 to about −14 because they queue.
back_to_back           Regions at crossings 40 and 48 on both lanes, with frames back to
                       back, then again at 114 and 122 on the freed slots.
fifth_region           Four regions at crossing 40 and a fifth at 60, which gets quality 5.
bad_crc                A frame with a corrupted CRC on lane 1 at crossing 40, between good
                       frames at crossing 40 (lane 0) and 60 (lane 1).
late_hits              Chamber 0 has track hits at q = D and D + 1 (quality 1). Chamber 1
                       has one at q = D + 2, which is ignored.
dead_lane              Lane 5 of chamber 1 is dead. Its words are lost and chamber 1 sends
                       quality 2.
max_deadline           D = 30, no background. Each chamber has 16 matched hits with three
                       open signs (the track passes through the wires of layers 0 to 2).
                       Eight of them, one per lane, arrive at q = 29, the rest at q = −4.
arrival_orders         One hit set (a track, a second hit in one of its tubes and three
                       more hits) behind regions at crossings 40, 80, 120 and 160 in four
                       arrival orders, a 17-hit set at 200 and 240, and at 280 and 320 two
                       parallel three-hit tracks 40 mm apart whose windows tie, so the
                       lower one is fitted. The segments of each set are the same apart
                       from bcid.
rejoin_after_window    D = 6 and L = 8, no background, one region on pretrigger lane 0 whose
                       frame starts 7 crossings before bunch 0. The track hits of chamber 2
                       arrive at q = −8 and those of chambers 0 and 1 at q = −4. One crossing
                       into the window all eight lanes of chamber 2 step by 3 UI, so the
                       chamber realigns and rejoins at the marker of bunch 0, 6.7 crossings
                       after the frame start and after the window end. Chamber 2 sends
                       quality 7.
rejoin_in_window       D = 14 and L = 8, no background, one region on pretrigger lane 0
                       whose frame starts 10 crossings before bunch 0, with pretrigger
                       slope 0. The track is flat and passes through a wire of layer 0, so
                       the wires of layers 0, 2, 3 and 5 give radii near zero and leave
                       their signs open (four hits and four open signs in chamber 2). The
                       track hits of chamber 2 arrive at q = −8 and those of chambers 0
                       and 1 at q = −4. Two crossings after the frame start all eight lanes
                       of chamber 2 step by 3 UI, and the chamber rejoins at the marker of
                       bunch 0, so both fall inside the window. Chamber 2 sends quality 7,
                       which outranks the 6 of an engine that finishes after the release
                       time.
=====================  =====================================================================

The writer draws each case again with the next seed until the expected
frames have the intended qualities (for example three open signs and 16
matched hits in ``max_deadline``, or a tie reported by the double run and an
intercept within 2 mm of the lower track in ``arrival_orders``), and fails if
200 draws do not give them. In a chamber out of sync the writer counts the
open signs that its hits would leave in sync. Cases with background can
carry quality 1 where a background hit falls in the late band.

``model/tools/check_cases`` reads a case back from its files alone. It
decodes the chamber lanes into words and stamps, the pretrigger lanes into
frames, loads the tables from the register writes, recomputes every segment
and compares it with ``expected.txt``. It fails when a frame differs, when one
is missing or extra, and when a file does not parse. It uses the model's
own ``match_region`` and ``engine_fixed``, so it checks the streams, the
stamps, the table writes and the slot rules of a case, not the engine.

.. code-block:: text

   make -C model check-cases

Known gaps
~~~~~~~~~~

No case has drifting clocks, resets or a bunch-clock loss, and no region is
opened before its chamber has seen an orbit marker (quality 7).

The expected frames come from ``engine_fixed``, so the cases must be written
again with ``make -C model cases`` whenever the engine changes, and
``check-cases`` fails until they are. The slot rules in ``check_cases`` are a
second copy of those in the writer, written by the same hand, so they do
not check the specification's slot rules independently.
