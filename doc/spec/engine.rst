Segment engine
==============

An engine serves one region of one chamber at a time. It calibrates every
matched hit into its two tangent candidates, tracks the best two-bin window
while hits arrive, selects the hits and signs at the peak, and fits the
open-sign combinations with the integer arithmetic of the fit arithmetic
section. The result leaves once, after the fit is done and ``rgn_final`` has
come. Nothing is kept from one region to the next.

The RTL is ``rtl/mdt_engine.v`` with three submodules: ``mdt_engine_ram``
(one table RAM), ``mdt_engine_fit`` (sums, score, enumeration and solution)
and ``mdt_engine_div`` (rounding divider).

Ports
-----

All ports except the table port are in ``clk_proc``.

==============  =====  ===  ============================================================
Port            Bits   Dir  Use
==============  =====  ===  ============================================================
clk_proc        1      in   Processing clock, 80 MHz.
rst_proc        1      in   Synchronous reset, same effect as ``rgn_open`` without a
                            region.
rgn_open        1      in   Pulse. Drops all state of the previous region, including a
                            result not yet sent, and latches the region parameters.
rgn_bank        1      in   Table bank used for the whole region.
rgn_slope       16     in   M, signed.
rgn_s           17     in   S.
rgn_u           16     in   U, signed.
rgn_yref        18     in   y\ :sub:`ref`, signed, LU.
hit_valid       1      in   One matched hit, at most one per cycle.
hit_tube        9      in   Tube number.
hit_d           17     in   d = (t − 32 N) mod 114048.
hit_done        1      in   Pulse. No more hits for this region.
rgn_final       1      in   Pulse. The three flags below are valid in this cycle.
rgn_late        1      in   Quality 1 flag.
rgn_lane_err    1      in   Quality 2 flag.
rgn_unsync      1      in   Quality 7 flag.
cfg_road        13     in   Road half-width R in LU, 0 to 8191. Static, taken at
                            ``rgn_open``.
res_valid       1      out  Pulse, exactly once per region that saw ``rgn_final``
                            before the next ``rgn_open`` or ``rst_proc``.
res_intercept   16     out  Segment field intercept, valid with ``res_valid``.
res_slope       12     out  Segment field slope_corr.
res_chi2        8      out  Segment field chi2.
res_hits        5      out  Segment field hits.
res_quality     3      out  0 to 4, or 7.
clk_sys         1      in   Table port clock.
tbl_we          1      in   Table write.
tbl_sel         2      in   0 tube word 0, 1 tube word 1, 2 r(t), 3 none (reads 0).
tbl_bank        1      in   Bank written or read.
tbl_addr        10     in   Tube (bits 8:0, bit 9 ignored) or r(t) index.
tbl_wdata       32     in   Table word in the layout of the interface document.
tbl_rdata       32     out  Readback, two ``clk_sys`` cycles after the address.
==============  =====  ===  ============================================================

Hits are taken from the cycle after ``rgn_open`` up to and including the
cycle of ``hit_done`` or ``rgn_final``, whichever comes first. Hits outside
that interval, and all inputs while ``rst_proc`` is asserted, are ignored. ``rst_proc`` has the
same effect as ``rgn_open`` without opening a region, so no result follows
until the next ``rgn_open``.

Tables
------

Each engine holds its chamber's tables in three dual-clock RAMs, each with
both banks. The processing side reads, and the system side writes and reads
back through the second port. A readback of an address written in the same
``clk_sys`` cycle returns the old word.

=========  ============  ==================  ========================
RAM        Words x bits  Address             Contents
=========  ============  ==================  ========================
tube_y     1024 x 18     bank, tube          y
tube_zt    1024 x 26     bank, tube          t0 (25:15), z (14:0)
radius     2048 x 10     bank, r(t) index    r
=========  ============  ==================  ========================

The tube table is split into y and (t0, z) because the host writes the two
tube words separately, and a split by word needs no byte enables. Yosys maps
the three RAMs onto five DP16KD (``mapping memory ... via $__DP16KD_`` for
each of them in the synthesis log).

Readback words carry the fields in their interface positions and zero
elsewhere, so word 1 reads back t0 in bits 26:16 and z in bits 14:0 with bit
15 zero.

Operation
---------

Calibration
~~~~~~~~~~~

A hit goes through eight registered stages, one hit per cycle, and its two
candidates enter the candidate array nine cycles after ``hit_valid``. The
fit works on rs and base in LU, while the bins come from the fine terms at
LU/4 (rs4, mz4 and e4 of the units table).

=====  ===================================================================
Cycle  Work
=====  ===================================================================
0      tube_y and tube_zt are read at (bank, tube)
1      RAM outputs are registered
2      k = clamp(d − t0, 0, 1023) addresses r(t), M z is multiplied,
       4 y + 43200 − 4 y\ :sub:`ref` is formed
3      r is read, mz and mz4 are rounded, base = y − mz and
       e4 + 43200 are formed
4      r S and r U are multiplied, z + 8 is formed, base is tested
       against the road
5      rs, rs4, ru, b+, b−, e4 ± rs4 + 43200, and a' for α = +1,
       α = −1 and an open sign
6      u = 3 (e4 ± rs4 + 43200), then (u >> 5) · 10486 as two partial
       sums of shifts
7      the bins of both candidates and each bin ± 1 are registered
8      a hit inside the road is counted, its candidates are compared
       with the held ones and stored
=====  ===================================================================

At ``rgn_open`` the engine latches y\ :sub:`ref` − R, y\ :sub:`ref` + R and
43200 − 4 y\ :sub:`ref`, so the road test is two comparisons of base and
the fine offset needs no subtraction of its own. A hit outside the road
still runs through the pipeline, but at cycle 8 it is neither counted nor
stored, so it can neither take a slot nor push the region to quality 4.

The −162 of the bin rule is folded into the second partial sum as
−162 · 2\ :sup:`18`, which leaves the truncating shift exact. Bins are
9-bit signed. Inside the road e4 lies within ±(4 R + 2) and rs4 is at most
9150 (r = 1023 and m̄ = ±2), so e4 ± rs4 lies within ±41,916. Then u is positive, u >> 5 stays
below 8,192, and every bin lies between −158 and 157, with room for bin + 1
and bin − 1. The bins of a hit outside the road can be anything, because
they are never used.

For example, with y\ :sub:`ref` = 31000 and a hit whose base is 31135,
e4 + 43200 is 43740. A candidate with rs4 = 1000 has u = 134220,
u >> 5 = 4194, and bin (4194 · 10486) >> 18 − 162 = 167 − 162 = 5.

Candidates and peak
~~~~~~~~~~~~~~~~~~~

The array holds 16 hits with both candidates each. A hit inside the road
past the sixteenth is counted in the matched-hit count but not stored,
because the region will carry quality 4. With each new pair (bins u and v)
every held candidate is compared with u − 1, u, u + 1, v − 1, v and v + 1. Four cycles later the
engine knows the window counts of bins u, u − 1, v and v − 1, which are the
only bins whose count can change. A bin's count depends only on the bin and
never falls, so the best (count, bin) pair is kept in a register and
compared with those four only. The result equals the full search over all
candidates, in every arrival order.

At the same time the new hit is compared with the held ones by tube and d.
Two 16 x 16 bit masks record which hit beats which under the duplicate-tube
rule (lower d, or the earlier copy of the same hit) and which has the lower
tube. Selection needs no further comparison of tubes.

Selection
~~~~~~~~~

When the hits are over and the pipeline is empty, five cycles select the
hits: the window test (with the two partial products of C), the duplicate
rule (with their sum shifted and added to y\ :sub:`ref`), the count of open
hits on lower tubes, the open-hit rank, and the fitter operands. An open hit
of rank 6 or more becomes a fixed hit with α = +1. A region with more than
16 hits inside the road gets quality 4 and a region with fewer than three
selected hits gets quality 3, with no fit in either case.

Fitter
~~~~~~

The fitter shares eight 18 x 18 multipliers between all its products under
a fixed schedule. The operands are registered in front of each multiplier,
because a MULT18X18D without its own registers takes 6.5 ns, so a product is
used two steps after its operands are chosen.

========  ====================================================================
Steps     Work
========  ====================================================================
0 to 5    Sums Sa, Saa, Sx0 and Sax0, four hits per step. The open hits are
          copied into six registers in rank order.
4 to 8    n a', n p, Sa², Sa Sx0, n Saa, n Sax0 and all q\ :sub:`i` q\ :sub:`j`,
          giving ã and p̃ (steps 6 to 8), Caa and Cax0 (step 8).
9 to 11   h (step 9), then Caa_h and â (step 10) and Ĉ (step 11). The
          priority encoder, the barrel shifter and the saturation take a
          step each.
9 to 18   π, ψ, L̂ (step 16) and Q̂ (step 18), 42 products over eight steps.
19        Enumeration starts. Sxx0 and the open-hit products of the
          solution use the idle multipliers in steps 19 to 25.
========  ====================================================================

Four enumerators each hold a score and the six local fields
h\ :sub:`i` = L̂\ :sub:`i` + Σ α\ :sub:`k` Q̂\ :sub:`ik` of their
current combination. Enumerator e gives open hits 4 and 5 the signs of its
bits 0 and 1. All four first switch the open hits on one per step (o steps,
adding the hit's field to the score and its Q̂ column to the other fields),
then walk the signs of open hits 0 to 3 in Gray order (2\ :sup:`min(o,4)` − 1
steps, each adding twice the field with its new sign). Every combination
visited is compared with the enumerator's best, ties going to the lower
index, and the four bests are merged in two more steps. With o below 5 the
extra enumerators repeat combinations already visited, which is harmless.

The kept combination is then solved exactly. Its Sx, Sax and Sxx are formed
by additions, and the multipliers give Cxx, Cax, K, n Caa and the
numerator of b' in three rounds. Three restoring dividers give slope (12
quotient bits), b' (16) and chi2 (8). Each takes three cycles to form
2 num + den, its magnitude and the saturation check, then one quotient bit
per cycle.

Result
~~~~~~

The intercept field is sat(C + b' − y\ :sub:`ref`). The flags are latched
at ``rgn_final``, and the quality is the highest of 7 (unsynchronized), the
fit's own code (3 or 4), 2 (lane error) and 1 (late hit). Fields are zero
for codes 3 and above, and hits is zero for code 7.

Latency
-------

Measured in simulation with Icarus on a region of 16 hits (12 near their
wires, six signs enumerated, four noise hits), hits on every second cycle:

===============================================  ======
Interval                                         Cycles
===============================================  ======
hit_valid to candidate stored                    9
last candidate stored to final peak              5
peak to fitter start (selection)                 6
fitter start to enumeration start                20
enumeration, o = 6 (6 switch-on, 15 flip steps)  22
merge and solution to divider start              15
dividers (b' is the longest) to fit done         22
fit done to res_valid                            2
last hit_valid to res_valid, rgn_final early     101
rgn_final to res_valid, fit already done         2
===============================================  ======

The fit therefore ends 90 cycles after the last candidate in the worst case,
against the 32 cycles of the latency budget, so the target is not met. With
o = 0 (six hits, ten noise hits) the same measurement gives 82 cycles from
the last hit to ``res_valid``, because the enumeration takes one step.

Resources
---------

Synthesis is ``synth_ecp5 -nowidelut -top mdt_engine`` (Yosys 0.69), and
the clock figures come from nextpnr-ecp5 0.11 out of context (``--85k
--package CABGA554 --speed 8 --freq 107 --placer static``).

==================  ==============  ===========================================
Resource            One engine      Note
==================  ==============  ===========================================
LUT4                16,780
CCU2C               3,080           two LUT4 each, carry chains
TRELLIS_FF          10,458
DP16KD              5               tube_y 1, tube_zt 2, radius 2
MULT18X18D          11              3 in calibration, 8 shared in the fitter
clk_proc            94.18 MHz       seed 1 (99.50 seed 2)
clk_sys             171.09 MHz      seed 1 (153.40 seed 2)
==================  ==============  ===========================================

The fitter alone (``-top mdt_engine_fit``) is 11,053 LUT4, 2,157 CCU2C and
6,177 flip-flops, so calibration, the candidate array, the peak and the
selection take the other 5,727 LUT4, 923 CCU2C and 4,281 flip-flops.
Counting a CCU2C as two LUT4, one engine uses 22,940 LUT4, and twelve
would not fit the 83,640 of the device. The requirements' estimate for the
three engine units comes to about 2,600 LUTs per engine, so the engine is
about nine times over it. The widest structures are the 16-slot register
array with its per-slot comparators and multiplexers, the operand
multiplexers of the eight shared multipliers, and the four enumerators with
six 40-bit fields each. No finer breakdown was measured.

Against the previous version (13-bit bins of 0.99998 mm and no road, with
18,338 LUT4, 3,006 CCU2C and 10,573 flip-flops from the same command), the
engine has 1,558 fewer LUT4 and 115 fewer flip-flops, and 74 more CCU2C.
Most of the saving is in the candidate comparators, which now compare 9-bit
bins. The fitter's logic did not change, but its own count moved from
11,114 to 11,053 LUT4 when its loop variables were renamed. We did not look
into why.

Seeds 1 and 2 miss 107 MHz on clk_proc. On seed 1 the critical path
(10.62 ns, of which 9.04 ns is routing) runs from the fitter's step counter
through the operand selection and the fitter's clock enables into an
enumerator field and the reset of ``walk_negate``. On seed 2 (10.05 ns,
8.47 ns routing) it runs from the same counter to the reset of
``walk_last``. Both lie in the fitter and not in the road or the bins. The
80 MHz processing clock itself (12.5 ns) is met on both seeds.
Before the road and the exact bins were added, the same command gave
104.5, 98.2 and 107.05 MHz on seeds 1, 2 and 3, with the critical path
also in the fitter. Seed 3 was not rerun on the current RTL.

Verification
------------

The current RTL is checked by the unit testbench (``make tb-engine``, in
``tests/engine/``), which runs the engine in Verilator with ``cfg_road``
driven and compares every region with ``engine_fixed``. The results are
below. The rows other than R = 4000 were run with the testbench binary
directly (``--road R --regions 1000``).

=========  ==============================  =================================
R (LU)     Regions compared, mismatched    Other checks of the testbench
=========  ==============================  =================================
4000       3,083, 0                        all pass (3,104 passed, 0 failed)
8191       1,084, 0                        all pass
1000       1,086, 0                        3 fail (see below)
0          1,090, 0                        4 fail (see below)
=========  ==============================  =================================

The checks that fail at R = 1000 and R = 0 are the testbench's fixed
scenarios (the 17-hit overflow case, the two latency cases and, at R = 0,
the 3 + 3 tracks), whose hits then lie partly outside the road, so the model
itself no longer gives the scenario. No region differed from the model.
The comparison was seen to fail: with the two partial sums of the bin
subtracted instead of added, 3,002 of the 3,083 regions mismatched.

The Icarus runs described next were made before the road and the exact
bins were added, against the model of that time. They were not repeated.

The RTL was simulated with Icarus against two references: a Python
transcription of the fit arithmetic and of the specification's selection
rules, kept outside the repository, and the C++ model (``engine_fixed`` in
``model/src/fixed.cpp``). The regions are random: tracks over slopes from
−0.9 to 0.9 with noise hits, duplicate tubes, repeated hits, overflow
regions, tube columns that leave four to six signs open, columns that leave
twelve hits open (so the six-open rule applies), the three flags, and
regions cut short by ``rst_proc`` or by the next ``rgn_open``, either while
hits arrive or while the fit runs. The final RTL gave no mismatch with
either reference over 1,500 regions from six seeds (168 of them cut short,
49 during the fit), and no ``res_valid`` outside a finished region. A run
weighted toward cut-short fits (200 regions, 122 cut short during the fit)
also matched both references. Earlier versions passed a further 3,500
regions against both references.

The fit is cleared by ``rgn_open`` and ``rst_proc``. Before that clear was
added, the weighted run gave 11 mismatches in 200 regions, because a divider
of the abandoned fit could finish inside the next region's fit.

A separate testbench wrote and read back all 4,096 table words (both banks
of the three tables, tube addresses 0 to 511) with reads on every cycle,
and every word came back in its interface layout two ``clk_sys`` cycles
after its address.

The comparison was seen to fail on planted faults: rounding replaced by the
floor in the divider gave 144 mismatches in 200 regions, and a result pulse
on every cycle after ``rgn_final`` was counted as 598 extra results. The
committed unit testbench is separate work.

Known shortfalls
----------------

* Worst-case fit latency is 90 cycles from the last candidate, against 32.
* Logic is about nine times the engine's share of the requirements' LUT
  estimate, so twelve engines do not fit the device.
* Out of context, clk_proc misses 107 MHz (94.18 and 99.50 MHz on seeds 1
  and 2, the only seeds run on the current RTL).
* The testbench's fixed scenarios need R of about 4000. At R = 1000 and
  R = 0 some of them no longer give their scenario, although every region
  still matches the model.
* ``clk_sys`` and ``clk_proc`` were simulated at fixed periods only, and the
  table port was not exercised while the processing side reads the same
  bank.
