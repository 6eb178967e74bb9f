Fit arithmetic
==============

The fitter works only on integers. It takes the selected hits of a region,
forms exact least-squares sums, picks one combination of the open signs with
a block-floating score, and then solves the kept combination exactly with
rounded divisions. Every quantity below is an exact integer unless a shift or
a rounding is written out, and the widths given are wide enough for every
input the tables and the region parameters can hold, so nothing wraps.

Notation:

* ``v >>> s`` is an arithmetic shift right, so it rounds toward minus infinity.
* ``round(N / D)`` for D > 0 is ``floor((2 N + D) / (2 D))``, that is, the
  nearest integer with halves going up (toward plus infinity).
* ``sat(v, lo, hi)`` clamps v to the range lo to hi.
* ``bitlen(v)`` for v ≥ 0 is the number of bits of v, with ``bitlen(0) = 0``.

Hit values
----------

The selection gives every selected hit k either a fixed sign α\ :sub:`k`
(+1 for b+, −1 for b−) or an open sign. The tube table and r(t) give y, z and
r, and calibration gives base, rs and mz as in the specification's format
table. C is the window reference of the specification's peak section.

=========  ======  ============================================  ==============
Quantity   Width   Definition                                    Range
=========  ======  ============================================  ==============
ru         s11     (r U + 2\ :sup:`14`) >>> 15                   −1023 to 1023
x          s8      base + α rs − C, fixed sign                   −70 to 71
a          s16     z − α ru, fixed sign, or z for an open sign   ±17407
a'         s12     (a + 8) >>> 4, the lever arm in units of      −1088 to 1088
                   16 LU
p          s8      base − C, open sign only                      −70 to 71
q          u7      rs, open sign only                            0 to 70
=========  ======  ============================================  ==============

The range of x follows from the window. A candidate in bin P or P + 1 lies
between 66.6655 P and 66.6655 (P + 2) LU, and C is within one LU of
66.6641 (P + 1). The two bin widths differ by 0.0015 LU, which adds up to
5 LU at the largest bins an s19 candidate can reach. A sweep over every s19
candidate gave x from −70 to 71. An open hit has both x = p + q and
x = p − q in that range, so q is at most 70 and p lies between −70 + q and
71 − q.

The lever arm is rounded to 16 LU (240 µm) because the fit only needs it to
a fraction of a millimetre. The largest rounding error, 8 LU, moves a point
by 8 LU times the slope correction, which is below 0.5 µm for a 4 mrad
correction.

Order of hits and combinations
------------------------------

The selected hits are taken in ascending tube order (the duplicate-tube rule
has already left at most one hit per tube), so nothing below depends on the
order in which hits arrived. The open hits are numbered j = 0 to o − 1 in
ascending tube order.

If more than six hits are open, the six of the lowest tubes stay open and
every further open hit gets α = +1. From then on it is a fixed hit, with
x = base + rs − C and a = z − ru.

A combination is an index c from 0 to 2\ :sup:`o` − 1. Bit j of c gives the
sign of open hit j: 0 means α\ :sub:`j` = +1 and 1 means α\ :sub:`j` = −1.
So c = 0 takes b+ for every open hit, and o = 0 leaves the single
combination c = 0. With six open hits there are 64 combinations, and every
one of them is scored.

Sums
----

For the sums, each open hit stands at its midpoint p with its lever arm a'.
The n selected hits give

======  ======  ========================================================
Sum     Width   Definition, over all selected hits k
======  ======  ========================================================
n       u5      number of selected hits, 3 to 16
Sa      s16     Σ a'\ :sub:`k`
Saa     u25     Σ a'\ :sub:`k`\ :sup:`2`
Sx0     s12     Σ x0\ :sub:`k`, with x0 = x for a fixed hit, p for an open hit
Sax0    s22     Σ a'\ :sub:`k` x0\ :sub:`k`
Sxx0    u17     Σ x0\ :sub:`k`\ :sup:`2`
======  ======  ========================================================

and from them the centred sums, which do not depend on the open signs:

======  ======  ========================================================
Sum     Width   Definition
======  ======  ========================================================
Caa     u29     n Saa − Sa\ :sup:`2`, at most 3.03·10\ :sup:`8`
Cax0    s26     n Sax0 − Sa Sx0
======  ======  ========================================================

A combination c moves every open hit from p to p + α q, so its own sums are

========  ======  ======================================================
Sum       Width   Definition
========  ======  ======================================================
Sx        s12     Sx0 + Σ\ :sub:`j` α\ :sub:`j` q\ :sub:`j`
Sax       s22     Sax0 + Σ\ :sub:`j` α\ :sub:`j` q\ :sub:`j` a'\ :sub:`j`
Sxx       u17     Sxx0 + Σ\ :sub:`j` (2 α\ :sub:`j` p\ :sub:`j` q\ :sub:`j`
                  + q\ :sub:`j`\ :sup:`2`)
Cxx       u21     n Sxx − Sx\ :sup:`2`, at most 1.29·10\ :sup:`6`
Cax       s26     n Sax − Sa Sx, at most 1.98·10\ :sup:`7` in magnitude
K         u49     Caa Cxx − Cax\ :sup:`2`, never negative
========  ======  ======================================================

K equals n Caa χ², where χ² is the sum of squared residuals of the fit in
LU\ :sup:`2` (with a' as the lever arm). Every sum fits a signed 64-bit
integer in a software model.

Choice of the combination
-------------------------

Caa is the same for every combination, so the combination with the lowest χ²
is the one with the lowest K. K is a quadratic form in the open signs,

.. code-block:: text

   K(c) = K0 + 2 Σ_j α_j L_j + 2 Σ_{i<j} α_i α_j Q_ij
   L_j  = q_j (Caa p̃_j − Cax0 ã_j)
   Q_ij = −q_i q_j (Caa + ã_i ã_j)
   ã_j  = n a'_j − Sa        (s17)
   p̃_j  = n p_j − Sx0        (s13)

with K0 the same for every combination. Exact coefficients need products
of up to 48 bits, so the fitter scores the combinations with the same form
built from shortened operands that fit the 18-bit multipliers. The shift is
chosen from Caa for each region.

======  ======  ===================================================================
Value   Width   Definition
======  ======  ===================================================================
h       u3      max(0, ceil((bitlen(Caa) − 16) / 2)), from 0 to 7
Caa_h   u16     Caa >> 2h, below 2\ :sup:`16`
â_j     s11     ã\ :sub:`j` >>> h, from −1024 to 1023
Ĉ       s18     sat(Cax0 >>> h, −2\ :sup:`17`, 2\ :sup:`17` − 1)
ψ_j     s18     q\ :sub:`j` â\ :sub:`j`, at most 71680 in magnitude
π_j     s18     q\ :sub:`j` p̃\ :sub:`j`, at most 74554 in magnitude
κ_ij    u13     q\ :sub:`i` q\ :sub:`j`
L̂_j     s35     Caa_h π\ :sub:`j` − Ĉ ψ\ :sub:`j`
Q̂_ij    s34     −(Caa_h κ\ :sub:`ij` + ψ\ :sub:`i` ψ\ :sub:`j`), for i < j
J(c)    s39     Σ\ :sub:`j` α\ :sub:`j` L̂\ :sub:`j`
                + Σ\ :sub:`i<j` α\ :sub:`i` α\ :sub:`j` Q̂\ :sub:`ij`
======  ======  ===================================================================

The kept combination is the one with the lowest J. Where several
combinations have the same J, the one with the lowest index c is kept.

The bound on â holds because ã\ :sub:`j`\ :sup:`2` is one of the terms of
n Caa = Σ ã\ :sub:`k`\ :sup:`2`, so \|ã\ :sub:`j`\| ≤ 4 √Caa. The bound on π
uses \|p̃\ :sub:`j`\| ≤ 15 (141 − q\ :sub:`j`). Ĉ saturates only when the
x spread is close to the full window and fully correlated with a long lever
arm, and the saturation is part of the definition.

J is K / 2\ :sup:`2h+1` up to a constant and up to the shortening of Caa,
ã and Cax0 to about 16 significant bits, so it can order two combinations
differently from K only when their χ² are nearly equal. The choice is still
fully defined by the integers above. When Caa is 0 (every a' equal), every
L̂ and Q̂ is 0 and c = 0 is kept.

Solution of the kept combination
--------------------------------

The kept combination is solved exactly from its own sums Sx, Sax, Sxx, Cax,
Cxx and K of the sums section. With the lever arm in units of 16 LU, the
slope correction is δ = Cax / (16 Caa) and the intercept relative to C is
b' = (Sx Caa − Sa Cax) / (n Caa), in LU at a' = 0, which is the chamber
middle.

For Caa > 0:

===========  ======  ================================================================
Value        Width   Definition
===========  ======  ================================================================
slope        s12     sat(round(2\ :sup:`11` Cax / Caa), −2048, 2047)
b'           s16     sat(round((Sx Caa − Sa Cax) / (n Caa)), −32768, 32767)
chi2         u8      min(255, round(K / (64 n Caa)))
===========  ======  ================================================================

For Caa = 0 the fit has no lever arm. The slope is 0,
b' = round(Sx / n), and chi2 = min(255, round(Cxx / (64 n))), with Sx and
Cxx of the combination c = 0.

Segment fields
--------------

===========  ==========================================================
Field        Value
===========  ==========================================================
intercept    sat(C + b' − y\ :sub:`ref`, −32768, 32767), in LU
slope_corr   slope
chi2         chi2, in units of 64 LU\ :sup:`2`
hits         n
===========  ==========================================================

Note that b' is saturated before C is added. A real track has \|b'\| below
72 LU, so the first saturation only matters for degenerate hit sets, but it
is part of the definition and the RTL quotient is only that wide.

Example
-------

Five selected hits with C = 1200 and y\ :sub:`ref` = 1000, two of them open:

====  ======  ====  ====  ===  ======  =====  ====
Tube  z       ru    base  rs   Sign    a'     x0
====  ======  ====  ====  ===  ======  =====  ====
10    −8000   20    1190  25   +1      −501   15
40    −5000   18    1245  30   −1      −311   15
75    −2000   5     1203  2    open 0  −125   3
300   4000    15    1222  40   +1      249    62
330   7000    12    1175  13   open 1  438    −25
====  ======  ====  ====  ===  ======  =====  ====

The sums are Sa = −250, Saa = 617192, Sx0 = 70, Sax0 = −8067, Sxx0 = 4928,
Caa = 3023460 and Cax0 = −22835. The open hits have ã = (−375, 2440) and
p̃ = (−55, −195). Caa has 22 bits, so h = 3, Caa_h = 47241, â = (−47, 305)
and Ĉ = −2855. Then ψ = (−94, 3965), π = (−110, −2535),
L̂ = (−5464880, −108435860) and Q̂\ :sub:`01` = −855556.

===  ============  =====  ======  =====  ===========
c    J             Sx     Cax     Cxx    K
===  ============  =====  ======  =====  ===========
0    −114756296    85     8135    15090  45557833175
1    −102115424    81     9635    15634  47175940415
2    103826536     59     −55305  25334  73537692615
3    113045184     55     −53805  25670  74717240175
===  ============  =====  ======  =====  ===========

Combination 0 is kept (both open hits on b+). It gives slope = 6,
b' = 17, chi2 = 47 and an intercept field of 1200 + 17 − 1000 = 217.
