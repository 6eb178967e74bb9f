Bit-exact model
===============

The C++ model in ``model/src`` computes what the matchers and the segment
engines produce, bit for bit, from the formulas of the specification and of
the fit arithmetic. It is the reference for the top-level testbench and the
fixed-point side of the physics study. Products and sums are formed in
64-bit integers and every shift and rounding is written out as the
documents define it, so nothing wraps in the model even where the RTL uses
the narrowest width the documents allow.

The model has three entry points, declared in ``fixed.h``.

=================  ==========================================  ==============================
Function           Takes                                       Returns
=================  ==========================================  ==============================
``region_setup``   pretrigger slope M                          S and U of the region
``match_region``   stamped words of one chamber, pretrigger,   matched hits in arrival order,
                   region entry, configuration                 late flag
``engine_fixed``   matched hits, region, tables, flags         segment and the fit details
=================  ==========================================  ==============================

``fixed.cpp`` holds matching, calibration, the peak and the selection.
``fixed_fit.cpp`` holds the fit, and ``fixed_fit.h`` is private to the model
and its tests.

Matching
--------

``match_region`` walks the words in the order they were delivered. A word
with a tube above 431 or a bcid above 3563 is dropped first, whatever its
stamp. The arrival offset q = (s − N − P) mod 3564 is folded into −1782 to
1781 before it is compared with −L and D, so a region whose lookback reaches
back across the orbit marker sees the words stamped just before it. The hit
offset d is taken modulo 114048 in the same way. A word in the late band
(D ≤ q < D + 2) sets the late flag only if it would otherwise have matched,
that is, its tube is in range and d is below W. The road of the specification
needs the calibrated base, so it is applied in the engine, not here.

Engine
------

``engine_fixed`` follows the specification step by step:

#. calibration of every matched hit (r, rs, ru, mz, base, b+ and b−), and
   the bin of each candidate from the fine terms rs4, mz4 and e4 at LU/4;
#. the road, which drops every hit with base − y\ :sub:`ref` outside −R to R
   (``EngineInput::road``) before anything is counted;
#. the count of every candidate over its own bin and the next, and the peak
   with ties to the lowest bin;
#. the window reference C, which includes y\ :sub:`ref`, and the selection,
   with the duplicate-tube rule;
#. the fit of the selected hits in ascending tube order.

The quality code is decided in this order, so the highest code that applies
is the one sent.

=======  ======================================  ==========================================
Code     Condition                               Fields
=======  ======================================  ==========================================
7        ``unsynced`` set                        all zero, nothing selected
4        more than 16 hits inside the road       hits = that count up to 31, no selection
3        fewer than three hits selected          hits = selected count
2        ``lane_error`` set                      fitted
1        ``late`` set                            fitted
0        otherwise                               fitted
=======  ======================================  ==========================================

A region with no hit inside the road has no candidates and gets quality 3
with zero hits. Where two hits of one tube with equal d are both in the window,
the one that arrived first is the one listed in ``selected``. The segment is
the same in either case.

A tube number of 512 or more in ``EngineInput::hits`` cannot come from the
matcher and makes ``engine_fixed`` throw ``std::out_of_range``.

Fit
---

``fit_points`` takes the selected hits relative to C and returns the kept
combination together with the integers that decide it (h, J, Caa, Cax, Cxx
and K), so the unit tests can compare them with the worked example of the
fit arithmetic. More than six open hits never reach it: the engine marks
every open hit past the sixth, in tube order, as a fixed hit with α = +1.

Outputs for the physics study
-----------------------------

==================  ===========================================================
Field               Contents
==================  ===========================================================
``selected``        Indices into ``EngineInput::hits``, ascending tube.
``sign``            α of every selected hit as fitted, open ones from the kept
                    combination.
``open``            The hit was fitted as an open hit. An open hit past the
                    sixth is reported as not open, because it was fitted with a
                    fixed sign.
``intercept_mm``    C + b' in mm, chamber frame, with b' the exact quotient
                    (Sx Caa − Sa Cax) / (n Caa) before rounding and saturation.
                    For Caa = 0 it is C + Sx / n.
``slope_corr``      δ = Cax / (16 Caa) as a plain slope, before rounding and
                    saturation, 0 when Caa = 0.
==================  ===========================================================

Both unrounded values use the rounded lever arm a', because that is the fit
the RTL solves. They are filled only when a fit was made (quality 0 to 2).

Readings of the documents
-------------------------

We implemented the following points where the documents leave a choice:

* The ``open`` flag of an open hit past the sixth reads as not open, as
  described above. The fit arithmetic calls it a fixed hit from then on.
* The late flag is set by the matcher, which does not calibrate, so a late
  word sets it whether or not it would have passed the road.
* For Caa = 0 the fit arithmetic gives b' = round(Sx / n) without the s16
  saturation of the general case. Sx is at most s12, so the two readings
  agree.
* The window reference C enters both x and the intercept, so C + b' does not
  depend on which integer reference is used. Our tests cannot tell a model
  with C taken at bin P from one with C at bin P + 1, nor one that leaves
  y\ :sub:`ref` out of C, and only the widths of x and b' in the RTL depend
  on it.
* The specification lists the candidate bin as s8. With R = 8191 and the
  largest rs (r = 1023 LU at M = −32768) the offsets reach ±41916 LU/4, so
  the bins run from −158 to 157 and need nine bits. The model keeps them in
  32 bits.

Unit tests
----------

The tests are in ``model/tests``. ``make test`` in ``model/`` builds them
into one runner, ``model_tests``, which prints one line per case and ends
with ``N passed, N failed``. Its exit status is non-zero if any case fails
or if no case ran, and an argument restricts the run to the cases whose name
contains it. The whole run takes about 1 s.

The geometry of the tests is built by hand in ``chamber.h``: six layers of
72 tubes, 30 mm apart along y, layers 26 mm apart, multilayer middles 200 mm
apart, odd layers shifted by 15 mm and the origin at the chamber middle.
Every t0 is 100 bins and r(t) is the identity up to 973 LU, so a hit at
radius r LU has d = 100 + r. Unless a case says otherwise, y\ :sub:`ref` is 0
and the road is 8191 LU, the largest the specification allows. The
three-plus-three tracks take y\ :sub:`ref` on the nearest 50 mm step of
their intercept, so the track at −151.7 mm stays inside the road. Noise hits
go into the three middle columns, whose bases lie inside the road for slopes
up to 0.5. Only ``engine_road_keeps_track`` sets a road of 65535 LU, as a
stand-in for no road at all.

============================================  ===================================================
Case                                          What must hold
============================================  ===================================================
``setup_slope_zero``                          S = 32768 and U = 0 at M = 0.
``setup_extremes``                            S and U at M = −32768, 32767, 1 and −1.
``setup_against_double``                      S and U within one LSB of a double sqrt.
``setup_every_slope``                         All 65536 slopes: S is the floor of the root, U
                                              the quotient truncated toward zero.
``match_arrival_edges``                       q = −L − 1, −L, D − 1, D, D + 1 and D + 2 with the
                                              nominal D and L: used, late or ignored.
``match_edges_at_limits``                     Every q from −70 to 40 with D = 30 and L = 63.
``match_late_needs_a_match``                  A late word outside the tubes or W, or with a
                                              format error, leaves the late flag clear.
``match_tube_range_and_window``               Both tube limits included, d = W − 1 in, d = W out.
``match_format_errors``                       Tubes 432 and 511, bcids 3564 and 4095 never match.
``match_reserved_bits_ignored``               Bits 22:17 set still match.
``match_hit_time_wraps``                      N = 3563, hits at bunch 3563 and across 0.
``match_stamp_wraps``                         N + P = 3567, stamps on both sides of 0.
``match_both_wraps``                          Hit time and stamp wrap in one region.
``match_keeps_arrival_order``                 Matched hits keep the order of the words.
``engine_three_plus_three``                   6-hit tracks at m̄ = ±0.3 and ±0.8, also with a
                                              2 mrad slope error: all six hits of both
                                              multilayers selected, signs as the track,
                                              intercept within 1 LU and slope correction within
                                              5 LSB of the truth.
``engine_order_with_overflow``                17 hits give quality 4 in 43 arrival orders, and
                                              without the last hit they get a fit.
``engine_order_with_duplicate_tubes``         A repeated hit and a later hit in a track tube:
                                              the lower d is kept in 43 arrival orders.
``engine_order_with_tied_peaks``              Two 3-hit tracks of equal count: the lower bin
                                              wins, in either placement and 43 arrival orders.
``engine_quality_codes``                      Codes 0 to 4 and 7, their precedence and fields.
``engine_known_answers``                      22 hit sets against segments worked out
                                              separately from the documents, all bases
                                              within 8191 LU of y\ :sub:`ref`: eight
                                              general tracks, a candidate 1 LU/4 below, on
                                              and above the edges 3 and 6 mm from
                                              y\ :sub:`ref` on both sides, bases at the
                                              road limit with the largest rs, and a
                                              saturated intercept.
``engine_road_edges``                         base − y\ :sub:`ref` = ±R is inside the road and
                                              ±(R + 1) is not, seen through the overflow of a
                                              region with 16 other hits. R = 0 keeps only
                                              base = y\ :sub:`ref`.
``engine_road_keeps_track``                   A track at m̄ = 0.8 with 14 background hits a few
                                              columns away fits with the 60 mm road, in 43
                                              arrival orders, and overflows without it.
``bin_rule_is_exact``                         The bin rule equals floor(3 x / 800), the exact
                                              1 mm bin of an offset x in LU/4, for every x
                                              within ±41916 LU/4, with u >> 5 below 8192.
``bin_engine_every_offset``                   Through the engine, every offset within
                                              ±4 · 8191 LU/4 lands in its exact bin (see
                                              below).
``bin_engine_minus_candidates``               The same for a b− at every offset from
                                              −41914 to +30975 LU/4.
``fit_four_open_signs``                       Four open hits with signs − + + −.
``fit_six_open_signs``                        Six open hits with signs + − − + − +.
``fit_seven_open_signs``                      The seventh open hit is fitted as b+.
``fit_document_example``                      The worked example of the fit arithmetic.
``fit_equal_score_keeps_lowest_combination``  Equal J keeps the lowest combination.
``fit_without_lever_arm``                     Caa = 0.
``fit_score_operand_saturation``              Cax0 >>> h saturates at 2\ :sup:`17` − 1.
``fit_saturation``                            Slope at 2047 and −2048, chi2 at 255.
``fit_widths``                                20000 random and extreme hit sets stay within the
                                              documented widths of Caa, Cax, Cxx, K and J.
============================================  ===================================================

In the open-sign cases the wires are moved to within 0.5 mm of a track at
m̄ = 0.3. The intercept is 4999.6 LU and y\ :sub:`ref` is 4800 LU (72 mm),
so the track lies 3 mm above y\ :sub:`ref`, in the middle of the window of
bins 2 and 3, and both candidates of every open hit fall in the window. The
test also checks, in double precision over every combination, that the true
signs give the lowest χ² by a wide margin, so a fitter that keeps any other
combination fails.

The engine cannot report a bin, so ``bin_engine_every_offset`` observes it
through the selection. Two anchor hits with r = 0 put four candidates in bin
A, and a probe hit with r = 0 puts two at offset x. At M = 1024 a z of 0, 2,
6 or 10 gives mz4 of 0 to 3, so every LU/4 offset is reached with an integer
y. The probe is selected only when its bin is within one of A, so three runs
with A at e − 2, e and e + 2, where e = floor(3 x / 800), pin the bin to e.
Anchors must themselves lie inside the road, so near ±122 bins only two of
the three runs are made.

Offsets beyond ±4 · 8191 LU/4 need r > 0. ``bin_engine_minus_candidates``
works at M = −32768, where mz4 is exactly −8 z, so e4 = 4 (base −
y\ :sub:`ref`) and the choice of r sets the offset of b− to the LU/4. Two
anchors put their b− in bin A and the probe puts its b− at x. The probe is
fitted with α = −1 only when its bin is within one of A, because a tie
between the b− group and the b+ group goes to the lower bin. The same does
not work for b+, which loses such a tie. Positive offsets above
4 · 8191 LU/4 (bins 123 to 157) are therefore checked by
``bin_rule_is_exact`` only, and the engine is not seen to bin them.

Every case was seen to fail on a copy of the model with one deliberate
fault, for example a tie rule flipped to the highest bin, a lookback one
crossing short, the late band three crossings wide, or the duplicate rule
keeping the later hit. The bin checks were seen to fail as follows.

=============================================  ===========================================
Fault                                          Cases that fail
=============================================  ===========================================
bias 43201 in the model                        ``bin_engine_every_offset``,
                                               ``bin_engine_minus_candidates``,
                                               ``engine_known_answers``
multiplier 10485 in the model                  ``bin_engine_every_offset``,
                                               ``bin_engine_minus_candidates``,
                                               ``engine_known_answers``
bias 43201 in the rule of the test             ``bin_rule_is_exact``
multiplier 10485 in the rule of the test       ``bin_rule_is_exact``
y\ :sub:`ref` left out of C in the model       none, as explained above
C at bin P instead of P + 1 in the model       none, as explained above
intercept not saturated in the model           ``engine_known_answers``
=============================================  ===========================================

A multiplier of 10487 is not a fault inside the road, because it first
differs from a division by 25 at u >> 5 = 8474.

The list of 61 faults used on the first version of the tests was run again
on the present ones. Four no longer match the code: the old bin constant,
replaced by the faults above, the low edge of C, redone above, and two
truncations of rs and ru written for an earlier version of the calibration.
Each of the other 57 makes at least one case fail.
