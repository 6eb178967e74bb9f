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
candidates enter the candidate array nine cycles after ``hit_valid``.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
0      tube_y and tube_zt are read at (bank, tube)
1      RAM outputs are registered
2      k = clamp(d − t0, 0, 1023) addresses r(t), M z is multiplied
3      r is read, mz is rounded and base = y − mz is formed
4      r S and r U are multiplied, z + 8 is formed
5      rs, ru, b+, b−, and a' for α = +1, α = −1 and an open sign
6      b · 15729 as two partial sums of shifts
7      the bins of b+ and b− and each bin ± 1 are registered
8      candidates are compared with the held ones and stored
=====  ===================================================================

Candidates and peak
~~~~~~~~~~~~~~~~~~~

The array holds 16 hits with both candidates each. A hit past the sixteenth
is counted in the matched-hit count but not stored, because the region will
carry quality 4. With each new pair (bins u and v) every held candidate is
compared with u − 1, u, u + 1, v − 1, v and v + 1. Four cycles later the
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
hits: the window test (with the first half of C), the duplicate rule (with
the rest of C), the count of open hits on lower tubes, the open-hit rank,
and the fitter operands. An open hit of rank 6 or more becomes a fixed hit
with α = +1. A region with more than 16 matched
hits gets quality 4 and a region with fewer than three selected hits gets
quality 3, with no fit in either case.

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
--package CABGA554 --speed 8 --freq 107 --placer static``) on seeds 1, 2
and 3.

==================  ==============  ===========================================
Resource            One engine      Note
==================  ==============  ===========================================
LUT4                18,338
CCU2C               3,006           two LUT4 each, carry chains
TRELLIS_FF          10,573
DP16KD              5               tube_y 1, tube_zt 2, radius 2
MULT18X18D          11              3 in calibration, 8 shared in the fitter
clk_proc            104.5 MHz       seed 1 (98.2 seed 2, 107.05 seed 3)
clk_sys             160.1 MHz       seed 1 (168.6 seed 2, 161.5 seed 3)
==================  ==============  ===========================================

The fitter alone (``-top mdt_engine_fit``) is 11,114 LUT4, 2,159 CCU2C and
6,177 flip-flops, so calibration, the candidate array, the peak and the
selection take the other 7,224 LUT4, 847 CCU2C and 4,396 flip-flops.
Counting a CCU2C as two LUT4, one engine uses 24,350 LUT4, and twelve
would not fit the 83,640 of the device. The requirements' estimate for the
three engine units comes to about 2,600 LUTs per engine, so the engine is
about nine times over it. The widest structures are the 16-slot register
array with its per-slot comparators and multiplexers, the operand
multiplexers of the eight shared multipliers, and the four enumerators with
six 40-bit fields each. No finer breakdown was measured.

Only seed 3 meets 107 MHz on clk_proc. On seed 1 the critical path
(9.57 ns) runs from the fitter's step counter through the slot multiplexer
of the sums and the operand multiplexer into an operand register of a
multiplier. The next endpoints are the enumerator scores (9.50 ns), the
duplicate rule in selection (9.33 ns) and the clock enables of the
enumerator fields (9.30 ns). On every seed the 80 MHz processing clock
itself (12.5 ns) is met with at least 2.3 ns to spare.

Verification
------------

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
* Out of context, clk_proc meets 107 MHz on one seed of three (98.2 to
  107.05 MHz).
* ``clk_sys`` and ``clk_proc`` were simulated at fixed periods only, and the
  table port was not exercised while the processing side reads the same
  bank.
