Segment engine
==============

An engine serves one region of one chamber at a time. Hits are calibrated
one per cycle into their two tangent candidates and kept in a store of 16
slots. The peak search counts every two-bin window in block RAM as the
candidates arrive, and a scan behind the store keeps the window flags of
every stored candidate for the running best, so the selection can start as
soon as the peak is final. After the last hit the fit runs as a short
program on one multiplier and one accumulator, whose operands and results
sit in small distributed RAMs and one block RAM. The program forms the sums, the coefficients
of the open hits and the exact solution, a dedicated loop walks the sign
combinations, and one divider, two non-restoring steps per cycle, gives the
three quotients in turn. A division starts as soon as the program step that
completes its dividend has added its product, so the program goes on
forming the next dividend meanwhile. Lane 1, which the sum pass and the
walk use, forms a second product for some steps of the program, so that a
wide product or a difference takes one step. The arithmetic is that of the
fit arithmetic section, bit for bit. Nothing is kept from one region to the
next.

The RTL is ``rtl/mdt_engine.v`` with four submodules: ``mdt_engine_ram``
(one table RAM), ``mdt_engine_peak`` (peak search and window flags),
``mdt_engine_peak_bank`` (one block RAM of window chains) and
``mdt_engine_div`` (the rounding divider).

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
hit_d           17     in   d = (t − 32 N) mod 114048. Only bits 10:0 are used.
hit_done        1      in   Pulse. No more hits for this region.
rgn_final       1      in   Pulse. The three flags below are valid in this cycle.
rgn_late        1      in   Quality 1 flag.
rgn_lane_err    1      in   Quality 2 flag.
rgn_unsync      1      in   Quality 7 flag.
res_valid       1      out  Pulse, exactly once per region that saw ``rgn_final``
                            before the next ``rgn_open`` or ``rst_proc``.
res_intercept   16     out  Segment field intercept. Valid from ``res_valid`` and held
                            until the next ``rgn_open`` or ``rst_proc``, as are the four
                            fields below.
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

The engine uses only the low 11 bits of ``hit_d``. The matcher delivers a hit
only when d < W, and W is an 11-bit register, so its bits 16:11 are always
zero (the matcher RTL drives them with constant zeros).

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
and z in bits 14:0 with bit 15 zero. The host port of a RAM that ``tbl_sel``
does not select reads zero (the DP16KD output reset), so the readback is the
OR of the three RAM outputs.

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
0      tube_zt is read at (bank, tube)
1      tube_zt output is registered, tube_y is read at (bank, tube)
2      k = clamp(d − t0, 0, 1023) addresses r(t), M z is multiplied
3      r is read, y − y\ :sub:`ref` is registered
4      base − y\ :sub:`ref` = (y − y\ :sub:`ref`) − mz and e4 + 43200, r S and r U
       are multiplied, the road test
5      3 e4 + 129600 on a multiplier, rs, ru, rs4, and u = 3 e4 + 129600 ± 3
       rs4, then u >> 5
6      (u >> 5) · 10486 on one multiplier for each candidate
7      bins, and the hit is stored if it lies inside the road
=====  ===================================================================

Every hit inside the road is counted. The first 16 are stored, and a region
with more hits gets quality 4 whatever is stored.

The road test, base − y\ :sub:`ref` between −R and R, is taken as 0 ≤
base − y\ :sub:`ref` + R ≤ 2 R, one sum and one compare. Because y\ :sub:`ref`
is taken off y at stage 3, base and e4 need no third operand, and the
stored base is base − y\ :sub:`ref`, whose low 8 bits give x0 − C with
C − y\ :sub:`ref` alone.

Only bits 17:5 of u reach the bin, so e4 and u are formed modulo
2\ :sup:`18`. The constant 129600 is 3 × 43200, and 2 × 43200 is taken off
in the rounding of mz4 (the rounding adds 1 − 86400 instead of 1), so the
stage 4 register holds e4 + 43200 and a multiplier triples it at stage 5.

To keep flip-flops down, tube, d and z wait for the store in a 16-word
ring in block RAM, one 35-bit word per hit, written at stage 2 and read
two cycles before the store. The word passes a register after the RAM.
While hits arrive, the tube comparators take the tube straight from the
RAM into a register of their own, because the RAM's clock-to-output delay
(4.3 ns) in front of them failed timing. The low 8 bits of base wait in
three registers from stage 4.

Hit store
~~~~~~~~~

The store keeps the tube of each hit in registers, because the tube
comparators need all of them at once. The sum pass reads one slot per cycle
from two RAMs written at the store: rs, ru, z and bit 7 of base go to a
DP16KD (36 bits), whose output register is the first stage of the sum pass,
and tube and bits 6:0 of base go to a 16-word distributed RAM read without a
register. d goes to a third RAM, which the tube rule reads. The block RAM is
written only while hits are stored and read only after the selection, so its
ports never collide.

When a hit is stored, 16 tube comparators mark the held hits on the same
tube. This row is kept in a third distributed RAM, and a 16-bit register
marks the slots whose row is not empty, that is the hits with an earlier
hit on their tube. Nothing else is done for repeated tubes at store time.

The same 16 comparators give the tube order in the sum pass, where they are
compared with the tube of the hit being read. The store and the sum pass
never overlap.

Peak search
~~~~~~~~~~~

We number bins as x = bin + 162 (0 to 327) and windows by their lower bin,
so window w holds bins w and w + 1. A candidate at x touches windows x − 1
and x, one even and one odd. Even windows live in one DP16KD and odd
windows in the other, at address w / 2 for an even window and (w + 1) / 2
for an odd one, so a candidate touches one entry in each. Port A of both
banks serves b+ and port B serves b−, which gives the four entries of a hit
in one cycle. When b+ and b− touch the same window, port A counts both and
port B stays idle, so no word is written twice in a cycle.

An entry is 14 bits: valid, an 8-bit region tag, slot and kind (0 for b+).
Every write is a read-before-write, so in the cycle after a store each port
hands back the entry it replaced, which names the candidate that touched
the window last. The entry counts only when it is valid and carries this
region's tag. Each candidate keeps a record per bank, the count of the
window after it and whether a candidate sits in the window's lower bin, in
16-word distributed RAMs. The new record is the record of the previous
candidate plus one (two when b+ and b− share the window). It is written
two cycles after the store, in time for a candidate of the next cycle that
finds it in the same window, so every count is exact when it is formed.

Each candidate offers the better of its two windows. The lower window
x − 1 takes part only with its flag set, and on equal counts the lower
window wins. The key of a window is its count followed by the inverted
place {x, upper}, so one 16-bit compare picks the better of b+ and b−, and
one more decides against the running best. Counts only grow and the last
candidate that touches a window forms its final count, so the best after
the last store is the best of the final counts in any order. A clear sets
the best to count 0 at P = 0.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
0      store: both banks written at the four window addresses
1      previous entries back, region tag compared
2      records read, counts and flags formed, records written
3      better of b+ and b−, compared with the best and taken
4      the peak is final
=====  ==================================================================

The tag register is never reset and moves on with every clear cycle, so
every entry written before a clear carries an older tag. Because the tag
repeats every 256 clears, each clear cycle also writes an invalid word
through port B of both banks at the address given by the tag, and the 256
clears before a tag value returns rewrite every address. The records and
the stored bins are not cleared, because they are only read through an
entry or a slot of the current region.

Window flags
~~~~~~~~~~~~

The bins of every stored hit also go to a 16 by 18 distributed RAM. A scan
runs behind the store, one slot per cycle, and gives each candidate a
2-bit code, its bin less the lower bin of a reference window plus one,
with a near flag when that lies within 0 to 3. The flags of the running
best are then a function of the codes and of one 2-bit shift (the best's
lower bin less the reference, plus one): a candidate is in the window when
its code is the shift or the shift plus one. As long as the best stays
within one bin of the reference, which is the usual case while a track
builds up its peak, no slot is scanned again. When the best moves farther,
the reference moves to it and the scan starts again from slot 0, so a
move in the last cycles of a region costs up to one cycle per stored hit.

For example, with the reference window at x = 200, a candidate at 201 gets
code 2. If the best then moves to the window at 199, the shift is 0 and
the candidate is out of the window, and at 201 the shift is 2 and the
candidate is in it.

The shift and the need for a new scan are registered from the best, one
cycle behind it. That only matters when the last update of the best moved
it to another window, so in the other cases, and with no new scan at the
end, the flags are valid in the cycle in which the peak is final.

Selection
~~~~~~~~~

A hit is in the window when one of its candidates is in bins P or P + 1,
and open when both are. The flags are loaded into the kept and open
registers in the cycle in which the peak is final, and again in every
cycle of a wait state that follows only when the window flags are not yet
valid there. C = y\ :sub:`ref` + ((P + 1) · 8533) >> 7 is formed on the
multiplier of lane 0, which takes P + 1 of the running best while hits
arrive, and it is taken from the lane in the cycle after the selection.
C − y\ :sub:`ref` is kept for the intercept field.

The tube rule keeps, among the window hits on one tube, the one with the
lowest d, and the earliest stored of equals. It runs only when a window hit
has an earlier hit on its tube, in a resolve state that takes such hits
from the last slot down, after one cycle that picks the first of them. The
row of the hit, masked by the window flags, gives the earlier window hits
on its tube. Without any, the hit costs one cycle. Otherwise the hit and
those earlier window hits form a group, whose d are read in slot order one
per cycle while the lowest is kept, and one cycle later every member but
the lowest is dropped and the whole group leaves the list. The next hit and
the next member are chosen a cycle ahead into registers, to keep the
priority encoders away from the RAM reads, so a group of k hits takes
k + 3 cycles. The C product holds during this state.

The sum pass reads its first hit in the next cycle, in which the quality
codes 3 and 4 are also decided. A region that ends there leaves the sum pass
running into sums that are never read.

Sum pass
~~~~~~~~

The kept hits are read one per cycle in slot order, and the others are
skipped. For each kept hit, the open hits with a lower tube are counted to
give the rank of an open hit. An open hit of rank 6 or more becomes a fixed
hit with α = +1. In the same stage a' and x0 are formed twice, once with the
sign of the hit's window candidate (α = +1 for an open hit) and once as for
an enumerated hit (a' from z alone, p = base − C). x0 and p lie within −70
to 71, so they are formed modulo 256 from the low 8 bits of base, rs and C,
one stage later than a' because C is taken from lane 0 only in the cycle
after the selection.
The rank picks one form as the operands go to three multipliers, which give
a'·x0, a'² and x0², summed into Sax0, Saa and Sxx0. The open hits of rank 0
to 5 are written to three 8-word tables of a', p and q, in rank order. From
the first read to the start of the program the pass takes n + 4 cycles for n
kept hits.

Fit program
~~~~~~~~~~~

The rest of the fit is a program of 53 steps. The step word has 36 bits
and is registered from the next program counter. The program is marked to
stay in logic (``rom_style``), because Yosys would otherwise place a 36-bit
ROM in a block RAM, whose 4.1 ns clock-to-output delay in front of the
register file read and the next-step decision failed timing on an earlier
version of this engine (85.9 MHz), and the gate-level smoke test models no
initial contents of a DP16KD.

A step issues one product on lane 0 and says how it enters the 52-bit
accumulator (cleared or added, negated or not, or negated when the open hit
of the step has α = −1) and where the accumulator goes when its sum is
complete. Values wider than 18 bits are multiplied in 15-bit parts, and such
a sum is formed from the top level down, with a step moving the accumulator
up 15 bits before it adds the next level. Operands come from the sums of
the sum pass, a few constants, the open-hit tables, and a 16-word register
file of 33 bits, from which a step takes the low 15 bits, twice the low 15
bits, the bits above them, or the low 18 bits. Results go to the register
file, to a 16-word table X and Y of the open hits (X holds ã, then â, then
ψ, and Y holds p̃, then π, each written over the one it came from), to the
8-word table of L̂, or back to the sum registers Sx, Sax and Sxx. The
register file is kept in two copies of distributed RAM, one for each
operand port. The L̂ table is a DP16KD, because the program writes it and
only the walk reads it, through the RAM's output register at the flip index
delayed by two steps.

While the program runs, lane 1 multiplies operands that follow the step on
lane 0, and a step that clears the accumulator can start it from that
product instead of from 0. Three kinds of step use this:

=====================  ============================  ======================
Step on lane 0         Lane 1                        Accumulator starts at
=====================  ============================  ======================
low part of Saa or     n times the bits above 15     lane 1 product, 15
Sax, times n           of the same sum               bits up
operand a times the    operand a times the bits      lane 1 product, 15
low 15 bits of a       above 15 of the same word     bits up
register file word
n a' or n p            −1 times Sa or Sx0            lane 1 product
=====================  ============================  ======================

So n Saa, n Sax, Caa_h, Ĉ and n Caa take one step each, and ã and p̃ one
step per open hit. Lane 1 takes its operands in the cycle in which the step
issues, like lane 0, so the same read-after-write rules hold.

A product issued in cycle t is accumulated at the end of t + 2, and the
register file is written from the accumulator register at the end of t + 3,
so a step may read a result four cycles after the step that completes it.
The program is ordered so that no step waits. For this, the rounds over the
open hits run over at least three of them, the steps of a padded hit write
nothing, and a few empty steps wait for a result or for the divider. The
shift h comes from Caa as it is written, and Caa_h, â and Ĉ are formed by
scaling with 2\ :sup:`14−2h` or 2\ :sup:`14−h` and taking the sum >>> 14,
saturated to 18 bits, which gives the floors and the saturation of the fit
arithmetic.

Caa is written to the register file as 1 when it is 0, which is what the
solution needs, and Caa_h is then written as 0 (register file word and the
copy that the walk uses), which is what the coefficients need. No step of
the program reads Caa itself before the solution except the one that forms
Caa_h.

========  ====================================================  =========
Steps     Work                                                  Products
========  ====================================================  =========
0 to 1    Caa = n Saa − Sa²                                     2
2 to 3    Cax0 = n Sax0 − Sa Sx0, or Cax of the kept            2
          combination, which starts the slope division
4         wait for Caa                                          0
5         Caa_h                                                 1
6 to 7    ã = n a' − Sa and p̃ = n p − Sx0, each open hit        2 per hit
8 to 9    â = ã >>> h and π = q p̃, each open hit                2 per hit
10        Ĉ                                                     1
11 to 13  ψ = q â and L̂ = Caa_h π − Ĉ ψ, each open hit          3 per hit
14        wait, then the walk
15 to 22  Sx, Sax and Sxx of the kept combination, written      5 + 4 o
          back to the sum registers, then steps 2 to 3
23 to 24  Cxx = n Sxx − Sx²                                     2
25        n Caa                                                 1
26 to 29  numerator of b', which starts the b' division         4
30 to 31  wait for the divider                                  0
32 to 38  K = Caa Cxx − Cax², which starts the chi2 division    7
39 to 49  one open sign, see below                              7
50 to 52  n Caa and Cxx after the walk or the choice            3
========  ====================================================  =========

Without open signs the program runs steps 0 to 3 and goes on at step 23,
because Cax0 is then the Cax of the only combination. With two or more open
signs it runs steps 0 to 14, the walk, steps 15 to 22, steps 2 to 3 once
more, steps 50 to 52 and then steps 26 to 38. Steps 50 to 52 are steps 23
to 25 in another order, because Sxx has just been written at that point.
With one open sign the program runs steps 0 to 3, 39 to 49, 15 to 22, 2 to
3, 50 to 52 and 26 to 38. The three divisions follow each other on one
divider, and from the start of the slope to the chi2 quotient the chain is
22 cycles (8 for the slope, 10 for b' and 6 for chi2, each of the last two
starting in the last cycle of the one before). The steps after the slope
fill it with Cxx, n Caa and the two other dividends. The two empty steps at
30 and 31 hold the chi2 dividend back until the divider has reached the
last cycle of b'.

A step that completes a dividend carries the kind of the division. The
division starts three cycles after the step issues, when the step has added
its product, with the dividend taken from the accumulator and the divisor
from one of two registers (Caa and n Caa) that take a copy of the register
file word as it is written. Nothing after the start changes the divisor, so
the divider does not hold one of its own. The only step that waits for the
lane pipeline is step 14, before the walk, so the cycle of every start is
fixed by the number of open signs, and the program is laid out so that the
divider is idle or in its last cycle at each start. The testbench checks
both (see Verification).

One open sign
~~~~~~~~~~~~~

With one open sign A² and B² are the same for both signs, so the two scores
differ only by 4 L̂ = 4 q (Caa_h p̃ − Ĉ â), and we keep c = 1 exactly when
q > 0 and Caa_h p̃ − Ĉ â > 0 (a tie keeps c = 0, as the walk would). Steps
39 to 47 form ã, Caa_h, p̃, Ĉ and â of the one open hit and then the sum in
brackets, without the rounds over three padded hits and without ψ, π and
L̂. The sign is taken when step 47 has added its product, three cycles
after it issues, and two empty steps keep the first step that needs the
sign (step 16) until then. The program then goes on at step 15 as for more
open signs.

Walk
~~~~

The score of a combination is built from three sums over the open hits
that change by one term per sign flip:

.. code-block:: text

   A = Σ α_j q_j     B = Σ α_j ψ_j     L = Σ α_j L̂_j
   J' = 2 L − Caa_h A² − B² = 2 J − Caa_h Σ q_j² − Σ ψ_j²

Because α² = 1, the pair terms of J are −Caa_h (A² − Σ q²) / 2 −
(B² − Σ ψ²) / 2, so J' differs from 2 J by a constant of the region. The
lowest J' and the lowest J are taken by the same combination, ties
included. J' fits 42 bits.

The walk starts at c = 0 with every open sign +1. A comes from the sum pass,
and B and L are summed by the walk adders while the program writes ψ and L̂.
Each step flips one sign in Gray order and adds twice the open hit's terms
to A, B and L, read from the tables at the flipped index. Each combination
then goes through a four-stage pipeline: A² and the low 17 bits of B
squared on two multipliers, Caa_h times A² >> 2 on the third, and the score.
\|B\| stays below 2\ :sup:`19`, so B is split as h 2\ :sup:`17` + l with h =
B[19:17] signed (−4 to 3) and l = B[16:0], and B² = l² + 2\ :sup:`18` (h l +
2\ :sup:`16` h²). The cross term h l takes a multiplier of its own, and B
needs no magnitude.
A square is 0 or 1 modulo 4, so Caa_h A² is four times that product, plus
Caa_h when A is odd, and A² >> 2 fits the 16 unsigned bits of an operand.
The odd term is added to B² as it is formed. L is updated three steps behind
A and B, from the same flips delayed, so it meets B² in stage 3 without a
delay line. The lowest score is kept with its index c, ties going to the
lower c, in one comparison of score and index together. The index is the
Gray code of the count of scores, so it is not carried through the
pipeline. The score is compared in the stage that forms it. The walk takes
2\ :sup:`o` + 6 cycles. The sums of the kept combination are formed
afterwards by the program from the index, which keeps them out of the walk
pipeline.

Divider
~~~~~~~

The divider forms round(num / den) with halves up. For num ≥ 0 this is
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
divisor is never wider than 33 bits.

Every cycle takes two non-restoring steps on two adders in a row. The
remainder may be negative, and a step adds the divisor to a negative
remainder and subtracts it from any other. The trial value that a step
forms is then the one a restoring step would test, so the sign of each
result is the restoring quotient bit, and no multiple of the divisor and
no restoring multiplexer is needed. In the start cycle the first step
takes the dividend bits above the width of t alone, and a result that is
not negative tells an overflow. The second step brings the next bit down
and gives the top bit of t. The quotient bits are held inverted, so that
the sign of each step reaches its register without a gate.

In the last cycle the quotient is h + b, or ~h + !b for a negative num,
with h = t >> 1 and b the low bit of t, which is one adder with a carry in.
In parallel t is compared with the limits as gates, because the rounded
magnitude exceeds a limit L exactly when t > 2 L (t at or above 4095 or
4097 for the slope, 65535 or 65537 for b' and 511 for chi2). From its start
to the quotient a division takes 8 cycles for the slope, 10 for b' and 6
for chi2. A new division may start in the last cycle of the one before,
because the quotient is formed from registers that the start only
overwrites at the end of that cycle.

The divisor is chosen between the Caa and n Caa registers by a register
that takes the kind of a division one cycle before its start, because the
choice sits in front of both steps of the start cycle.

chi2 is read from the divider's own quotient register, which holds it until
the next region, and ``res_valid`` is asserted together with it.

When Caa is 0, every a' is equal, so Cax is 0 too. Caa is then taken as 1
for the solution, which gives exactly the slope 0, b' = round(Sx / n) and
chi2 = min(255, round(Cxx / 64 n)) of the fit arithmetic, with no separate
path. The walk, or with one open sign the tie rule, has already kept c = 0,
because every L̂ and ψ is 0.

Result
~~~~~~

The intercept field is sat(C − y\ :sub:`ref` + b'). The flags are latched
at ``rgn_final``, and the quality is the highest of 7 (unsynchronized), the
fit's own code (3 or 4), 2 (lane error) and 1 (late hit). Fields are zero
for codes 3 and above, and hits is zero for code 7.

The fields are zero because their registers are, and the outputs have no
gates. Intercept, slope and the divider's quotient are reset when the
selection ends (codes 3 and 4 never divide), and from the first
``rgn_final`` of an unsynchronized region on, intercept, slope, hits and
the quotient are held at zero. That reset is a cycle after the flag is
latched.

A region is reported once. Normally ``res_valid`` comes with the end of
the fit or two cycles after ``rgn_final``, whichever is later. An
unsynchronized region is reported two cycles after its ``rgn_final``, in
the cycle after the fields became zero, even when the selection or the fit
is still running, and the end of that fit sends no second pulse. Its
quality 7 therefore reaches the trigger as soon as the matcher has decided
the flag, where waiting for a fit with open signs (up to 209 cycles) could
miss the release and have the trigger send quality 6.

The five result fields keep the values they have in the cycle of
``res_valid`` until the next ``rgn_open`` or ``rst_proc``, so the trigger
unit may read them later. Nothing changes the result registers, the flags or
the divider's quotient after the pulse. The program has ended by then or,
in an unsynchronized region, only writes registers that are held at zero,
and a second ``rgn_final`` of the same region is not part of the protocol.

``hit_valid``, ``hit_done`` and ``rgn_final`` may still show the slot's
previous region in the cycle of ``rgn_open``. The engine ignores them
there, because the open clears the pipeline and the acceptance and the
flags are latched only outside an open cycle.

Latency
-------

Measured in simulation (Verilator, the engine unit testbench) on a region of
16 hits, 6 of them kept and six signs enumerated, hits on every second
cycle, ``rgn_final`` with the last ``hit_done``. Each interval ends in the
cycle in which the next one begins. Tubes repeat in this region, but no
window hit has an earlier hit on its tube, so the resolve state does not
run, and the last update of the best keeps its window, so the window flags
are valid in the cycle in which the peak is final.

=================================================  ======
Interval                                           Cycles
=================================================  ======
hit_valid to hit stored                            7
last hit stored to the peak final                  4
selection, to the sum pass state                   2
sum pass, 6 kept hits, to the first program step   9
coefficients, o = 6                                53
walk, o = 6                                        70
solution and divisions, to res_valid               54
last hit_valid to res_valid, rgn_final early       199
rgn_final to res_valid, fit already done           2
=================================================  ======

With o = 0 (the same hits 400 LU from their wires) the same measurement
gives 50 cycles from the last hit to ``res_valid``. Of the 28 cycles after
the sum pass, 4 issue the products of Caa and Cax, 2 more pass until the
slope starts, and 22 run from the start of the slope to the chi2 quotient,
with the three divisions one after the other.

The testbench also measures regions on made-up tubes with distinct tubes,
hits on every second cycle and a chosen number of kept hits and open signs,
and prints each change of the engine state after the last hit. A region
whose last update of the best moves it to another window waits one cycle
for the window flags, so regions of one row can differ by a cycle (16 kept
hits with six open signs took 209 cycles in the table and 210 in the
longest-case region below). The table gives the same regions on the
previous version of this architecture, as measured with the same
testbench, and the third architecture's figures from its own document.

=========  ==========  ================  ================  ==================
Kept hits  Open signs  Cycles, this RTL  Previous version  Third architecture
=========  ==========  ================  ================  ==================
6          0           51                51                43
6          1           71                71                55
6          3           111               111               74
6          5           156               156
6          6           199               199               139
16         0           61                61                53
16         1           82                82                65
16         3           121               121               84
16         5           167               167
16         6           209               209               149
=========  ==========  ================  ================  ==================

The third-architecture figures are 37 + n cycles for n kept hits without
open signs, 49 + n with one, 68 + n with three and 149 for 16 kept hits
with six, and the figure for 6 kept hits with six open signs is 149 less
one cycle for each of the ten fewer kept hits. None of them was measured on
the regions of this table.

Every kept hit adds one cycle to the sum pass, and every open sign beyond
two adds seven steps to the coefficients (three open hits are always
scheduled), doubles the walk and adds four steps to the solution. The
longest case is 16 kept hits with six signs enumerated, measured in the
unit testbench with a hit every second cycle (210). With hits on every
cycle it is the same, because the peak search keeps pace with the store.

Some regions take cycles more before the selection. A region waits one
cycle for the window flags when the last update of the best moved it to
another window, and when the best moves more than one bin away from the
reference of the flags after the last store, the scan starts again and
takes one cycle per stored hit, at most 16 (in the unit testbench 2,179 of
5,101 regions waited for the flags, 745 of them more than one cycle, the
longest 15 cycles). When a window hit has an earlier hit on its tube, the
resolve state takes one cycle to start and one for each such hit, and
k + 3 cycles for a group of k window hits on one tube. No region of the
latency table has a new scan or the resolve state.

Resources
---------

Synthesis follows the project's flow (``doc/spec/flow.rst``, "Carry
chains"): ``synth_ecp5 -nowidelut -top mdt_engine`` (Yosys 0.69) up to
``map_gates``, the carry map of ``flow/arith_map.v``, the rest of
``synth_ecp5``, and ``flow/carry_ends.py`` on the netlist. Packing is
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--pack-only``, and the clock figures come from nextpnr-ecp5 0.11 out of
context with ``--freq 107 --placer static``. Packed TRELLIS_COMB is the
figure that decides the fit.

==================  =====================  =====================  ===========================
Resource            This RTL               Previous version       Note
==================  =====================  =====================  ===========================
TRELLIS_COMB        4,273                  4,872                  packed
TRELLIS_FF          2,140                  2,183
LUT4                2,565                  2,984
CCU2C               660                    684                    carry chains
TRELLIS_DPR16X4     62                     84                     distributed RAM, 16 x 4 each
DP16KD              10                     8                      tables 5, window chains 2,
                                                                  hit ring 1, sum pass 1, L̂ 1
MULT18X18D          10                     8                      6 in calibration, 3 lanes,
                                                                  1 for the cross term of B²
clk_proc (MHz)      111.7, 109.9, 109.4    110.1, 117.2, 111.8    seeds 1, 2 and 3
clk_sys (MHz)       187.3, 185.9, 188.3    172.2, 171.6, 165.2    seeds 1, 2 and 3
==================  =====================  =====================  ===========================

The previous version's area was measured again with this flow, and its
clock figures are those of its own record, taken with the stock carry map.
Each change below was measured after it was made, and the engine
testbench passed after each. The latency of every row of the latency table
is the same as the previous version's.

==========================================================  ============  ==========
Change                                                      TRELLIS_COMB  Flip-flops
==========================================================  ============  ==========
previous version                                            4,872         2,183
rs, ru and z of the sum pass and the L̂ table in block RAM   4,761         2,145
y − y\ :sub:`ref` at stage 3, open q of rank 0 as a flag     4,704         2,140
cross term of B² on a multiplier                            4,657         2,140
clears of sums and results as synchronous resets            4,570         2,140
readback as the OR of RAM outputs reset when not selected   4,544         2,138
base delayed in registers                                   4,528         2,162
43200 in the rounding of mz4, 3 e4 on a multiplier          4,495         2,162
zeroed fields in registers, kept-hit register dropped       4,392         2,146
B² from a signed high part                                  4,376         2,148
step restart, P + 1 and chi2 zero as resets or carries      4,351         2,148
bit 7 of base in the block RAM, Caa_h by its power of two   4,328         2,147
store slot from the road count, lane 1 zeroed by reset      4,311         2,140
constant operands as reset values of the lane registers     4,273         2,140
==========================================================  ============  ==========

Most of the gain comes from flip-flop features that the previous version
left unused. A register whose value is cleared or set to a constant in
some state, with that assignment last in its block, maps to the
synchronous reset or set of its flip-flops and takes no LUT. The lane
registers use this for the constants 8533 (the C product), −1 (lane 1
beside n a' and n p) and 0 (lane 1 in the steps that start no sum from
it, so the accumulator takes lane 1's product without a gate). Block
RAMs declared with ``no_rw_check`` avoid the collision logic that Yosys
otherwise adds (the first step gave 4,844 cells without it).

Some changes were tried and not kept: the road compare narrowed to 14
bits (+9 cells), one priority encoder for both choices of the group member
(no change), the A_ZERO operand merged with A_FULL (+32) and the odd term
of Caa_h A² as a register reset (+13). Changes of under about 15 cells are
within the noise of synthesis here.

Twelve engines at 4,273 packed cells come to 51,276, 7,188 fewer than the
previous version.

Verification
------------

The unit testbench was run against this RTL with 3,000 generator regions,
2,000 lever regions, its directed cases and ten latency regions: 5,101
regions compared, none mismatched, and all 5,147 checks passed, the latency
figures above included. The lever regions reach the saturation and score
limits (C-hat saturated in 31,168 of 128,208 scored combinations, \|B\| at
or above 2\ :sup:`17` in 1,002, A² at or above 2\ :sup:`16` in 3,014, Caa
= 0 in 32,000). Every region of the testbench has d below 2,048.

The fit-program check of the testbench (reads of the register file, the
open-hit tables, the sum registers and the shift against the writes still
in the lane pipeline, and at every division start a busy divider or a
divisor still being written) counted 312,136 reads and 15,221 division
starts and no conflict, with the program run for every number of open
signs from 0 to 6.

The testbench checks that the five result fields keep their values in
every cycle from ``res_valid`` until the next ``rgn_open`` or ``rst_proc``
(107,246 cycles checked, none changed).

The peak search has its own testbench (3,000 crowded hit sets in eight
orders each, 24,000 runs, and 1,825 regions after random clears over more
than two turns of the region tag, 24,003 checks passed). It now waits for
the window flags after the peak instead of starting a test, and reports
that 12,514 of its 24,000 runs needed more than one cycle for them, at most
18. A four-state run of the block in Icarus passes, and fails with the bank
contents left unknown. The divider has a testbench of its own, which
compares 300,000 divisions of all three kinds (136,478 saturated, 36,109
exact halves) with round-half-up division and checks the cycle counts.

Faults planted in copies of this RTL and run through the testbench that
must catch them:

============================================  ==================  =======================================
Planted fault                                 Testbench           Result
============================================  ==================  =======================================
result fields driven only with ``res_valid``  engine              103,104 of 107,246 hold cycles changed,
                                                                  no region mismatched
intercept and slope not held at zero in an    engine              53 regions mismatched
unsynchronized region
Caa_h not forced to zero when Caa is zero     engine              238 regions mismatched
high part of B taken unsigned in B²           engine              1,517 regions mismatched
lane 1 operand kept in steps that start no    engine              4,519 regions mismatched
sum from it
tube rule groups the hits on a tube whether   engine              641 regions mismatched
or not they are in the window
window scan never starts again when the best  peak search         23,840 of 24,000 runs mismatched
moves
candidate in the window only at code shift    peak search         19,968 of 24,000 runs mismatched
flags taken while the shift still follows a   peak search         3,107 of 24,000 runs mismatched
best that has just moved
chi2 saturates only from t = 512              divider             153 of 300,000 divisions wrong
every non-restoring step subtracts            divider             154,754 of 300,000 divisions wrong
coefficient rounds over two open hits         engine              16 regions mismatched, and the
                                                                  fit-program check fails
ties of the walk go to the higher c           engine              504 regions mismatched
lower-bin flag not carried along a chain      engine              431 regions mismatched
the same flag fault, a chain head taken       peak search         6,398, 13,774 and 16 checks failed
whatever its tag, no scrub at a clear
bank contents left unknown                    four-state, Icarus  fails
============================================  ==================  =======================================

The last three rows repeat the faults of the peak study on this RTL, the
last two in the peak search's own testbench and four-state run.

Known shortfalls
----------------

* Area is 4,273 packed TRELLIS_COMB per engine, within the 4,300 set for
  one engine by 27 cells, which is about the noise of one synthesis
  change. The engine now takes 10 MULT18X18D and 10 DP16KD, the most
  allowed per engine.
* The rows of the B² split for a high part of −4, −3, 2 and 3 are never
  reached in the testbench (the largest \|B\| is 149,859, below
  2\ :sup:`18`), so only −2 to 1 are exercised. The others rest on the
  range of B. The previous version's magnitude form had the same gap.
* The zeroing of an unsynchronized region's fields starts a cycle after
  the flag is latched, and ``res_valid`` comes with it.
* Latency is above that of the third architecture in every row of the
  latency table, by 8 cycles without open signs, 16 with one, 37 with three
  and 60 with six. The single multiplier lane of the program and the one
  divider set the floor.
* A move of the best by more than one bin after the last store costs up
  to one cycle per stored hit, and a window hit with an earlier hit on its
  tube costs two cycles or more in the resolve state. The latency table has
  neither.
* The engine relies on d < 2,048 from the matcher. A hit with a larger d
  would be calibrated and compared with its low 11 bits.
* With two open signs the coefficient rounds still run over three open
  hits, so such a region takes seven steps more than its own products.
* No test region is known to reach the tie rule for one open sign or its
  case q = 0, because the testbench does not count them.
* A port of a DP16KD that reads a word the other port writes in the same
  cycle gets undefined data on the device. The window chains never use such
  a word, the hit ring reads three words behind its write, and the sum-pass
  and L̂ RAMs are written and read in separate phases (the store before the
  selection, the program before the walk). The simulation model returns the
  old word, so no testbench can show it. Nothing was run on a board.
* No top-level testbench and no place and route of the whole design were
  run with this engine.
