Segment engine
==============

An engine serves one region of one chamber at a time. Hits are calibrated
one per cycle into their two tangent candidates and kept in a store of 16
slots, and the peak search keeps pace with the arrivals. After the last hit
the engine works serially on three shared 18 x 18 multipliers: one pass over
the stored hits for the sums, the coefficients of the open hits, one sign
combination per cycle for the score, and the exact solution with two
dividers. With at most one open sign the walk over the sign combinations is
left out, because the choice is then known from the coefficients. Values
that only wait for a later pipeline stage are held in small distributed RAMs
rather than in chains of registers. The arithmetic is that of the fit
arithmetic section, bit for bit. Nothing is kept from one region to the
next.

The RTL is ``rtl/mdt_engine.v`` with two submodules, ``mdt_engine_ram`` (one
table RAM) and ``mdt_engine_div`` (the rounding divider, used twice).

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
cfg_road        13     in   R, LU, latched with ``rgn_open``.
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
that interval, and all inputs while ``rst_proc`` is asserted, are ignored.
``rst_proc`` has the same effect as ``rgn_open`` without opening a region,
so no result follows until the next ``rgn_open``.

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
the three RAMs onto five DP16KD. Readback words carry the fields in their
interface positions and zero elsewhere, so word 1 reads back t0 in bits 26:16
and z in bits 14:0 with bit 15 zero.

Operation
---------

Calibration
~~~~~~~~~~~

A hit goes through seven registered stages and is stored seven cycles after
``hit_valid``. Rounded shifts are taken as ((p >> (s − 1)) + 1) >> 1, which
equals (p + 2\ :sup:`s−1`) >> s and needs a carry chain only over the bits
kept.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
0      tube_y and tube_zt are read at (bank, tube)
1      RAM outputs are registered
2      k = clamp(d − t0, 0, 1023) addresses r(t), M z is multiplied
3      r is read, base = y − mz and e4 = 4 y − mz4 − 4 y\ :sub:`ref`
4      r S and r U are multiplied, 3 e4 + 129600 is formed, the road test
5      rs, ru, rs4, and u = 3 e4 + 129600 ± 3 rs4, then u >> 5
6      (u >> 5) · 10486 on one multiplier for each candidate
7      bins, and the hit is stored if it lies inside the road
=====  ===================================================================

Tube and d are written to a 16-word distributed RAM in cycle 0, z in cycle
2 and base in cycle 4, each at a write address that advances every cycle.
They are read back a fixed number of addresses behind it into the stage 7
registers, so only the values computed in a stage are registered there.
Once the peak search is over no hit is in the pipeline, and the r S and r U
multipliers serve the coefficients (see below).

Every hit inside the road is counted. The first 16 are stored, and a region
with more hits gets quality 4 whatever is stored.

Hit store
~~~~~~~~~

The store keeps tube, d and the two bins of each hit in registers, because
the comparators need them all at once. Tube, ru, z and the low eight bits
of base and rs go to a 16-word distributed RAM that the sum pass reads one
slot per cycle. Eight bits are enough there, because the sum pass only forms
x = base ± rs − C and p = base − C, which lie within −70 to 71 for a kept
hit, and q = rs, which is below 71 for an open hit.

When a hit is stored, it is compared with every held hit once by tube and
once by d. Two rows of bits are written for the new slot only: which earlier
hits beat it (same tube, d lower or equal) and which earlier hits it beats
(same tube, d lower). The pair (i, j) with j stored later is read from row j,
so the duplicate rule needs no other comparison and no bit is ever written
from another slot's store.

Peak search
~~~~~~~~~~~

The peak search walks the stored candidates in storage order, one per
cycle. For candidate bin c, 32 subtractors form the offset of every held
candidate from c − 1. An offset of 0 or 1 puts the candidate in the window
of bin c − 1 and an offset of 1 or 2 in that of bin c, which gives the
window counts of bins c − 1 and c over all candidates stored so far. The
pair with the higher count (ties to the lower bin, and bin c − 1 only if it
holds a candidate) is compared with the running best. Counts only grow, and
the last evaluation of every bin happens after the last candidate that can
change its count, so the running best equals the full search in every
arrival order. With one hit every cycle the walk falls behind by up to 16
cycles, and with one hit every second cycle it keeps pace.

When the walk has caught up, the b+ candidate of a hit is issued in the
cycle the hit is stored, straight from the calibration pipeline. The peak is
taken while the last pick is still being compared with the running best, so
the comparators hold the peak six cycles after the last hit is stored.

Selection
~~~~~~~~~

The same comparators, loaded with the peak P, give the window test for all
candidates in one cycle. A hit is kept when one of its candidates is in bins
P or P + 1 and no kept-window hit on its tube beats it. It is open when both
are. The kept and open flags are registered in the cycle after the
comparators. The sum pass reads its first hit in the next cycle, in which
the quality codes 3 and 4 are also decided. A region that ends there leaves
the sum pass running into sums that are never read.

C − y\ :sub:`ref` = ((P + 1)·8533) >>> 7 is registered in the cycle of the
first read, because (P + 1)·8533 is multiplied on shared lane 0, which is
free from the cycle after the peak is known. The sum pass takes only the low
eight bits of C, and the intercept field is formed from C − y\ :sub:`ref`
and b'.

Sum pass
~~~~~~~~

The kept hits are read one per cycle in slot order, and the others are
skipped. For each kept hit, the open hits with a lower tube are counted (16
tube comparators) to give the rank of an open hit. An open hit of rank 6 or
more becomes a fixed hit with α = +1. In the same stage a' and x0 are formed
twice, once with the sign of the hit's window candidate (α = +1 for an open
hit) and once as for an enumerated hit (a' from z alone, p = base − C). The
rank picks one of them as the operands go to the three multipliers, which
give a'·x0, a'² and x0², summed into Sax0, Saa and Sxx0. The open hits of
rank 0 to 5 are written to a six-entry table of a', p and q, in rank order.
From the first read to the first coefficient step the pass takes n + 4
cycles for n kept hits.

Coefficients
~~~~~~~~~~~~

The same three multipliers then work through a fixed schedule that depends
only on the number o of enumerated open hits. A product is used two cycles
after its operands are chosen. Sa·Sx0 and Sa² are issued already in the
last cycle of the sum pass, because Sa and Sx0 are complete one cycle
before the sums of products. n times the bits above bit 15 of Saa and Sax0
is multiplied on the r S and r U multipliers of the calibration, which are
idle by then, so that n·Saa and n·Sax0 need one step on the shared lanes.
These products follow the sums by one cycle. The multiplier inputs are
switched by a register that follows the state one cycle late, which is
harmless because no hit is in the calibration pipeline at either switch.

=============  ========================================================
Steps          Products and results
=============  ========================================================
0              n·Saa and n·Sax0 (low parts), giving Caa and Cax0 (step 2)
3 to 5         h, then Caa_h and Cax0 >>> h, then Ĉ
1 to o         n·a', n·p and q·a' per open hit, giving ã and p̃
from 4         q·â, q·p̃ and q·p per open hit, giving ψ, π and p·q
from 7         Caa_h·π, Ĉ·ψ and q² per open hit, giving L̂
=============  ========================================================

The second group starts at max(4, o + 1) and the third three steps or o
steps later, whichever is later.

Without open signs only step 0 is needed. The solution starts at step 1
and takes Caa and Cax0 in the cycle they are formed, and a Caa of 0 is
replaced by 1 as it is written. With one open sign the coefficients stop
at step 10, the first step in which L̂ of that hit is known.

Enumeration
~~~~~~~~~~~

The score of a combination is built from three sums over the open hits
that change by one term per sign flip:

.. code-block:: text

   A = Σ α_j q_j     B = Σ α_j ψ_j     L = Σ α_j L̂_j
   J' = 2 L − Caa_h A² − B² = 2 J − Caa_h Σ q_j² − Σ ψ_j²

Because α² = 1, the pair terms of J are −Caa_h (A² − Σ q²) / 2 −
(B² − Σ ψ²) / 2, so J' differs from 2 J by a constant of the region. The
lowest J' and the lowest J are taken by the same combination, ties
included. J' fits 42 bits.

With one open sign the walk is skipped. A² and B² are then the same for
both signs, so the two scores differ only by 4 L̂, and we keep c = 1 exactly
when L̂ > 0 (a tie keeps c = 0, as the walk would). The three sums for the
solution are those of c = 0, negated for c = 1.

The sums of c = 0 (every open sign +1) are collected on the walk's own
adders and registers as the terms come out: A in the sum pass, Σ q a' with
ã, B and Σ p q with ψ, and L one cycle after L̂. With one open sign the
solution takes them from there.

With two or more open signs the walk visits the combinations in Gray
order, starting at c = 0. Each step flips one sign and adds twice the open
hit's terms to A, B, L and to two more sums, Σ α q a' and Σ α p q, which
the solution needs. Each combination then goes through a six-stage
pipeline: A² and the low 17 bits of \|B\| squared on two multipliers, Caa_h
times the low 16 bits of A² on the third (A² is below 2\ :sup:`18`, so its
top bits are added by shifts), and the score.

Every walk step writes its index c with A, Σ α q a' and Σ α p q to a
16-word distributed RAM, and L to a second one, at an address that advances
every cycle. The score stage reads L four addresses behind and the choice
reads the rest six addresses behind, so only the squares and the score
travel through pipeline registers. The lowest score is kept with its index
c, ties going to the lower c, together with the three sums read for it. The
enumeration takes 2\ :sup:`o` + 8 cycles.

Solution
~~~~~~~~

For the kept combination, Sx = Sx0 + A, Sax = Sax0 + Σ α q a' and
Sxx = Sxx0 + Σ q² + 2 Σ α p q. With one open sign and c = 1 the three sums
are subtracted instead of added, as a + ~b + 1 on the same adders. Six steps
on the three multipliers form Cxx, Cax, n·Caa, Sx·Caa, Sa·Cax, Caa·Cxx and
Cax², with wide operands split into 15-bit low parts. The operands are
placed on the lanes so that each lane input sees as few different sources
as the schedule allows. K is collected as three partial sums, one for the
products of each weight (2\ :sup:`30`, 2\ :sup:`15` and 1), and these are
added in the cycle after the last step, which is before chi2 can start.

Two dividers serve the three quotients. The slope starts as soon as Cax is
known, and chi2 follows it on the same divider with no gap. b' has the
second divider, because its numerator is ready while the slope is still
running.

A divider forms round(num / den) with halves up. For num ≥ 0 this is
(t + 1) >> 1 with t = floor(2 num / den), and for num < 0 it is the
negative of (t + 1) >> 1 with t = floor((2 \|num\| − 1) / den). Both
dividends are num with its bits inverted by its sign and the sign appended
as a new low bit, so no adder is needed in front of the division. For
example num = −5 and den = 2 give the dividend 9, t = 4 and the quotient
−2, which is round(−2.5) with the half going up.

==========  ==================  ========  ==========  ==============
Quotient    Dividend            Divisor   Bits of t   Limits
==========  ==================  ========  ==========  ==============
slope       2\ :sup:`12` Cax    Caa       13          −2048, 2047
b'          2 num               n Caa     17          −32768, 32767
chi2        K >> 5              n Caa     9           0, 255
==========  ==================  ========  ==========  ==============

For chi2, K >> 5 over n Caa gives the same t as 2 K over 64 n Caa, so the
divisor is never wider than 33 bits. The divisor is not copied into the
divider. It is read from the engine's Caa and n Caa registers, which do not
change during a division.

In the start cycle the dividend bits above the width of t, with the next bit
appended, are compared with one and two times the divisor. The second
comparison tells an overflow, and the first gives the top bit of t. Every
further cycle brings two bits down against one, two and three times the
divisor, and three times the divisor is the only value formed at the start.
In the last cycle the quotient is h + b, or ~h + !b for a negative num, with
h = t >> 1 and b the low bit of t, which is one adder with a carry in. In
parallel t is compared with twice the limit, because the rounded magnitude
exceeds a limit L exactly when t > 2 L. From its start to the quotient a
division takes 8 cycles for the slope, 10 for b' and 6 for chi2.

=====================  ===================  ===================
Division               Start, o ≥ 1         Start, no open sign
=====================  ===================  ===================
slope                  solution step 5      solution step 2
b'                     solution step 8      solution step 6
chi2                   slope done           slope done
=====================  ===================  ===================

Without open signs Cax equals Cax0, which is written to Cax when it is
formed, so the slope needs no solution products
and Sa·Cax is multiplied in step 2 in place of n·Sax, which brings b'
forward. chi2 is read from the divider's own quotient register, which
holds it until the next region. ``res_valid`` is therefore asserted together
with the chi2 quotient when b' is already done, and otherwise in the cycle
after the b' quotient.

When Caa is 0, every a' is equal, so Cax is 0 too. We then take Caa as 1
for the solution, which gives exactly the slope 0, b' = round(Sx / n) and
chi2 = min(255, round(Cxx / 64 n)) of the fit arithmetic, with no separate
path. The enumeration, or with one open sign the tie rule, has already kept
c = 0, because every L̂ and ψ is 0.

Result
~~~~~~

The intercept field is sat(C + b' − y\ :sub:`ref`). The flags are latched
at ``rgn_final``, and the quality is the highest of 7 (unsynchronized), the
fit's own code (3 or 4), 2 (lane error) and 1 (late hit). Fields are zero
for codes 3 and above, and hits is zero for code 7.

Latency
-------

Measured in simulation (Verilator, ``tests/engine``) on a region of 16 hits,
6 of them kept and six signs enumerated, hits on every second cycle,
``rgn_final`` with the last ``hit_done``. Each interval ends in the cycle in
which the next one begins.

=================================================  ======
Interval                                           Cycles
=================================================  ======
hit_valid to hit stored                            7
last hit stored to peak in the comparators         6
selection, to the first read of the sum pass       2
sum pass, 6 kept hits                              10
coefficients, o = 6                                23
enumeration, o = 6                                 72
solution and divisions, to res_valid               19
last hit_valid to res_valid, rgn_final early       139
rgn_final to res_valid, fit already done           2
=================================================  ======

With o = 0 (the same hits 400 LU from their wires) the same measurement
gives 43 cycles from the last hit to ``res_valid``, because the coefficients
take 1 cycle, the enumeration none and the solution 17. With one open sign
the coefficients take 11 cycles and the solution 19, again with no
enumeration. With two or more the coefficients take 23 cycles for o = 6, and
the enumeration 2\ :sup:`o` + 8.

Every kept hit adds one cycle to the sum pass. We ran the 3,000 generator
regions once more with a hit every second cycle and took the worst latency
from the last hit for each number n of kept hits. It came to 37 + n cycles
without open signs (45 for 8 kept hits), 49 + n with one, 63 + n with two
and 68 + n with three. That run used a copy of the unit testbench with the
measuring loop added, which is not committed.

These per-n figures were taken on an earlier version of the RTL, before the
divider, the delay RAMs and the operand placement described above. A copy of
the unit testbench that prints the latency of every generator region was run
on that version and on the present one, and each of the 3,000 regions took
the same number of cycles from the last hit to ``res_valid`` in both, for
every number of open signs and kept hits. The three figures that the
testbench checks were measured on the present RTL.

The longest case is 16 kept hits with six signs enumerated, measured in the
unit testbench with a hit every second cycle (149). With hits on every cycle
the peak search adds up to 15 more cycles behind the last hit, 164 in the
same testbench.

Resources
---------

Synthesis is ``synth_ecp5 -nowidelut -top mdt_engine`` (Yosys 0.69), and
the clock figures come from nextpnr-ecp5 0.11 out of context (``--85k
--package CABGA554 --speed 8 --freq 107 --placer static``). Logic cells
are LUT4 + 2 CCU2C + 3 TRELLIS_DPR16X4, because a distributed RAM cell packs
into three logic cells.

==================  ==============  ===========================================
Resource            One engine      Note
==================  ==============  ===========================================
LUT4                3,492
CCU2C               1,381           two logic cells each, carry chains
TRELLIS_DPR16X4     115             distributed RAM, 16 x 4 each
Logic cells         6,599
TRELLIS_FF          3,693
DP16KD              5               tube_y 1, tube_zt 2, radius 2
MULT18X18D          8               5 in calibration, 3 shared lanes
clk_proc            123.8 MHz       seed 1 (117.7 seed 2, 119.4 seed 3)
clk_sys             167.3 MHz       seed 1 (170.7 seed 2, 170.7 seed 3)
==================  ==============  ===========================================

After packing, nextpnr reports 7,668 TRELLIS_COMB cells and 115
TRELLIS_RAMW. Synthesized on its own with all three quotient kinds, one
divider takes 374 LUT4, 89 CCU2C and 128 flip-flops (552 logic cells). In
the engine the b' divider has a constant kind, so part of that goes away.

Measured by replacing one block at a time with a trivial one in a scratch
copy of an earlier version of this RTL, the largest parts are the 32 bin
subtractors of the peak search (about 420 logic cells and the 288
flip-flops of the bins), the 16 drift-time comparators of the duplicate rule
(about 240 logic cells and 255 flip-flops), the keep and open logic of the
duplicate rule (about 190 logic cells and 240 flip-flops of beat rows) and
the operand selection of the three shared lanes. Twelve engines at 6,599
logic cells come to 79,188, so they still do not fit the device beside the
other units.

Verification
------------

The unit testbench (``make tb-engine``) was run against this RTL with 3,000
generator regions, 2,000 lever regions and its directed cases: 5,092 regions
compared, none mismatched, and all 5,125 checks passed, the latency figures
above included. The walk and the high parts of the score are exercised by
the lever regions and by the generator regions with two or more open signs.
The four-state run of the top level (``make tb-fourstate``) passes with this
RTL. The write addresses of the delay RAMs are reset by ``rst_proc`` for
that run only, because uninitialized addresses would stay unknown there.

Ten faults were planted in copies of this RTL and run through the same
testbench:

============================================================  =================
Planted fault                                                 Mismatched
============================================================  =================
rounding carry of a negative quotient left out                3,375 regions
chi2 dividend taken as K >> 6 in place of K >> 5              85 regions
walk sums read five addresses behind in place of six          2,027 regions
base read three addresses behind in place of two              4,993 regions
window test accepting an offset of 3                          466 regions
overflow of the quotient ignored                              7 regions
n·Saa high part from bits 23:14 of Saa                        4,700 regions
Σ q a' of c = 0 summed from the q·p products                  2,478 regions
low bits of C from bits 15:8 of (P + 1)·8533                  4,900 regions
positive b' limit taken at t ≥ 65536 in place of 65535        none
============================================================  =================

The last one passed: no test region has a b' quotient at exactly t = 65535,
where the rounded value 32768 must saturate to 32767, so that boundary of
the divider is not checked.

Known shortfalls
----------------

* Latency meets the 45 cycles of the board budget only without open signs
  and with at most 8 kept hits. One open sign takes 49 + n cycles, and the
  longest case 149.
* Area is 6,599 logic cells and 3,693 flip-flops per engine, against the
  goal of 3,300 and 2,400, so twelve engines do not fit the device.
* The tie rule for one open sign is not covered by a test region. No region
  of the testbench has one open sign with a tie that changes the result (a
  region with all wires at one z, where Caa = 0, would have one).
* The positive saturation boundary of b' is not reached by a test region.
