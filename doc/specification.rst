Segment-trigger board specification
===================================

The board finds, for every pretrigger region, the straight track segment in
each of three drift-tube chambers and sends it to the sector combiner exactly
64 crossings after the region's pretrigger frame started. This document gives
the algorithm as the RTL computes it, every number format, the timing and the
behaviour at resets. The pins, frames and registers are in the interface
document, and the C++ model in ``model/`` computes the same numbers bit for
bit.

Units and formats
-----------------

Lengths use one unit, LU = 15 µm, so radii, wire positions and intercepts
add without scaling. Times use the TDC's 0.78125 ns bin. Angles are slopes
dy/dz.

==================  ========  ===========  =========================================
Quantity            Symbol    Format       Notes
==================  ========  ===========  =========================================
Hit time            t         u17, bins    32 bcid + fine, below 114048
Region crossing     N         u12          From the pretrigger frame
Pretrigger slope    M         s16          m̄ = M / 2\ :sup:`14`
√(1+m̄²)             S         u17          S / 2\ :sup:`15`
m̄ / √(1+m̄²)         U         s16          U / 2\ :sup:`15`
Tube t0             t0        u11, bins    Tube table
Wire position       y, z      s18, s15 LU  Tube table, chamber frame
Hit offset          d         u17, bins    (t − 32 N) mod 114048
r(t) index          k         u10          clamp(d − t0, 0, 1023)
Radius              r         u10 LU       r(t) table
r·√(1+m̄²)           rs        u12 LU       (r S + 2\ :sup:`14`) >> 15
m̄·z                 mz        s17 LU       (M z + 2\ :sup:`13`) >>> 14
Wire base           base      s19 LU       y − mz
Candidates          b+, b−    s19 LU       base + rs, base − rs
Fine radius term    rs4       u14, LU/4    (r S + 2\ :sup:`12`) >> 13
Fine m̄·z            mz4       s19, LU/4    (M z + 2\ :sup:`11`) >>> 12
Fine offset         e4        s17, LU/4    4 y − mz4 − 4 y\ :sub:`ref`
Candidate bin       bin       s9           see below, 1 mm bins from y\ :sub:`ref`
==================  ========  ===========  =========================================

``>>>`` is an arithmetic shift, so it rounds toward minus infinity.

The candidates are binned at a quarter of an LU, on a grid of exact 1 mm bins
that starts at the region's reference position. For a candidate e4 ± rs4,
with u = 3 (e4 ± rs4 + 43200),

.. code-block:: text

   bin = (((u >> 5) · 10486) >> 18) − 162

which is floor((b − y\ :sub:`ref`) / 1 mm) of the candidate taken at LU/4
precision. The multiplication by 10486 / 2\ :sup:`18` is an exact division by
25 for the u >> 5 values the road allows (below 8192), because the road keeps
every matched hit within R ≤ 8191 LU of y\ :sub:`ref`. The fine terms serve
only the binning, and the fit uses rs and base in LU. A first version binned
b in LU with a multiplier for 1/66.667, whose 0.99998 mm bins drift 20 µm from
the 1 mm grid over a metre. In the physics study (200,000 tracks, seed 20261)
it chose the same hits as the double-precision run on 97.9% of tracks, and
most differences had a candidate at a bin edge. Exact bins at LU/4 give
99.2%, of which 0.5 points are lost to regions above 16 hits. S is the
integer square root, rounded down, of 2\ :sup:`30` + 4 M², and U is
M · 2\ :sup:`16` / S rounded toward zero. The scheduler computes S and U once
per region and hands them to the engines with the region.

Region and hit matching
-----------------------

A region of chamber c takes the hit words whose tube lies between the
region's lowest and highest tube and whose offset d is below the match
window W. Which words are looked at is set by their arrival stamp s (see the
interface document) against the region's crossing N, the pretrigger latency
P, the lookback L and the deadline D. With q = (s − N − P) mod 3564 taken in
the range −1782 to 1781:

* −L ≤ q < D: the word is used.
* D ≤ q < D + 2: the word is not used. It sets the late flag when its tube
  is in range and d < W; the road is not applied to it.
* otherwise the word is not looked at.

The tube range is a band across all six layers, so for a steep track it
holds many more tubes than the track crosses. The engine therefore applies a
road that follows the pretrigger slope: after calibration, a hit is matched
only if its wire base (y − m̄ z) lies within R of the region's reference,
that is −R ≤ base − y\ :sub:`ref` ≤ R, with R the ROAD register in LU
(0 to 8191). A hit
outside the road is dropped before it is counted, so it can neither fill the
candidate array nor cause an overflow. With 30 mm tubes, a 60 mm road is
about four columns of tubes per layer, which at 200 kHz per tube and an
850 ns window holds about four background hits beside a track's six.

Every matched hit is counted. None is ever removed, whatever the order of
arrival.

Tangent candidates and the peak
-------------------------------

Each matched hit gives two candidates, b+ and b−. Every candidate counts the
candidates of the region, its own included, whose bin is its own bin or the
next one up. The peak is the candidate with the highest count, and ties go to
the lowest bin. Its bin P opens the two-bin peak window, bins P and P + 1.
The reference value of the window is C = y\ :sub:`ref` + (((P + 1) · 8533) >>> 7),
in LU, close to the window's middle.

A region with more than 16 matched hits gets no peak and no fit (quality 4).

Selection and signs
-------------------

A hit with exactly one candidate in the window is selected with that sign,
α = +1 for b+ and α = −1 for b−. A hit with both candidates in the window is
selected with its sign open. A hit with neither is not selected. Where two
selected hits share a tube, the one with the lower d is kept, and two hits
with equal tube and equal d are the same hit.

If fewer than three hits are selected, the segment carries quality 3.

Both candidates of a hit lie in a window two bins wide only when 2 rs is
below 2 mm, so an open hit passes within 1 mm of its wire. Wires of one layer
are 30 mm apart, so one layer can hold at most one open hit, and a chamber of
two multilayers with three layers each leaves at most six open signs, 64
combinations. The fitter tries all of them. If a tube table places wires so
that more than six signs stay open, the six open hits of the lowest tubes
are enumerated and the others take α = +1.

Fit
---

Each selected hit k contributes a point (a\ :sub:`k`, x\ :sub:`k`) to a
straight-line least-squares fit x = b' + a δ with unit weights:

* x\ :sub:`k` = base\ :sub:`k` + α\ :sub:`k` rs\ :sub:`k` − C, which is the
  chosen candidate relative to the window reference;
* a\ :sub:`k` = z\ :sub:`k` − α\ :sub:`k` ru\ :sub:`k` for a hit with a fixed
  sign, where ru\ :sub:`k` = (r\ :sub:`k` U + 2\ :sup:`14`) >>> 15;
* a\ :sub:`k` = z\ :sub:`k` for a hit with an open sign.

This is the seeded method's linearization x + w δ − b = 0 with a = −w. For an
open hit the term α r u is below 1 mm, so its contribution to x through δ is
below 4 µm for a 4 mrad slope error, and leaving it out makes the design of
the fit the same for every combination of open signs.

The fitter evaluates χ² for every combination of the open signs, keeps the
lowest, and solves the kept combination for b' and δ. The intercept is
b = C + b'. The exact integer arithmetic, its widths and its roundings, and
the rule for equal χ², are given in the section on fit arithmetic.

Segment fields
~~~~~~~~~~~~~~

* intercept: b − y\ :sub:`ref`, rounded to LU, saturated to s16;
* slope_corr: δ in units of 2\ :sup:`−15`, rounded, saturated to s12;
* chi2: χ² in units of 64 LU², rounded, saturated at 255;
* hits: the number of selected hits.

Slots
-----

There are four slots, and a slot is one engine in each chamber. A pretrigger
frame with a good CRC takes the lowest free slot. The slot stays busy from
the frame's acceptance until its release time, 768 UI after the frame start,
when its three segment frames start. A frame accepted after that time can
take the slot, so at most four regions are open within any 64 crossings. Where frames end in the same lane-clock cycle on both lanes, lane 0
takes its slot first. A frame that finds no free slot still produces its
three segment frames at the fixed time, with quality 5.

Latency
-------

Every segment frame leaves its pin 768 UI after the first bit of its
pretrigger frame reached the board's pins. The trigger unit counts the 768 UI
in the right lane clock from the character position of the K27.7, corrected
by the tuned input delay, so the exit time is within one UI of 768 for every
delay tap. A processing cycle is half a crossing (80 MHz against 40 MHz).

The chain in between was measured in the top-level testbench, case
single_region (D = 26, L = 24), in crossings from the pretrigger frame start
at the pins, for the three chambers of one region, with a probe on the
matcher's and engines' ports:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Crossings
   * - Frame received, CRC checked and accepted
     - 11.5
   * - Region opens in the matchers and engines (table, S and U)
     - about 17.7
   * - History pass of the matchers ends
     - 31.1 to 33.1
   * - Hit deadline at the pins
     - 26
   * - Last matched hit reaches the engine
     - 33.1 to 36.1
   * - hit_done, the matcher has delivered every used hit
     - 34.6 to 36.6
   * - rgn_final, the late band is over
     - 38.1 to 39.6
   * - Engine result, 51 cycles after the last hit with no open sign
     - about 59 to 62
   * - Result at the frame builder
     - about 0.5 later
   * - Release, 13.5 UI before the bit leaves the pin
     - 62.9

A result therefore has to leave its engine by about 62 crossings. The
chain up to hit_done was measured with the third engine architecture, and
the result path since the trigger reads the held engine outputs is about 1.5
crossings shorter than when it was measured (one processing and three lane
cycles). The engine in rtl/ now is the fourth architecture, which its own
testbench measures at 51 cycles (25.5 crossings) from the last hit to the
result with no open sign and six kept hits, 61 with sixteen, 71 and 82 with
one open sign, and 209 cycles in the longest case of 16 kept hits and six
open signs. In single_region two of the three chambers now make their
release, and every region with an open sign misses. With several regions
open at once the matchers' history passes run one after another through the
chamber's single merge, and in the case of four regions in one crossing a
hit can still reach its engine up to 39.6 crossings after its deadline. The
plan assumed 3 crossings for the matcher, 10 for the opening of a region and
16 for the fit, and neither the matcher nor the engine meets that yet. The
fixed latency itself holds in every case, because the frame always leaves
at its release, with quality 6 when the result is late.

Resets and clock loss
---------------------

The clocks, the resets of each domain and every clock crossing are given in
the clock and reset plan. Configuration and the active table banks live in
the system domain, which a loss of the bunch clock never resets, and the
processing domain receives a fresh copy after every release of its reset, so
a relock needs no register writes. A reset of one domain alone leaves the
crossings reset from both sides until both have left reset, and no port
accepts a transfer while the logic behind it is in reset.

Units
-----

The sections below describe each unit as built, with its ports, latency and
resources.

.. include:: spec/lane.rst

.. include:: spec/matcher.rst

.. include:: spec/engine.rst

.. include:: spec/fit_arithmetic.rst

.. include:: spec/trigger.rst

.. include:: spec/registers.rst

.. include:: spec/ethernet.rst

.. include:: spec/monitors.rst

.. include:: spec/model.rst

.. include:: spec/generator.rst

.. include:: spec/unit_tests.rst

.. include:: spec/testbench.rst

.. include:: spec/flow.rst
