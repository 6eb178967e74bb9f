Hit buffer and matcher
======================

Each chamber has one matcher (``mdt_matcher``). On the lane side it stores
every hit word of the eight lanes in a ring per lane and keeps a pointer
table with one entry per crossing. On the processing side it reads the rings,
picks out the hits of the open regions and hands them to the engine of each
region slot. The matching rule is the one of "Region and hit matching" in the
specification. This section describes how the matcher applies it. The RTL is
``rtl/mdt_matcher.v`` with two submodules, ``mdt_matcher_reader`` (one per
lane) and ``mdt_matcher_ram`` (the rings and the table).

Lane side
---------

A word is taken in a clk_lane cycle in which both ``chr_tick`` and
``word_valid[l]`` are high. The ``stamp`` input is sampled at every tick, and
ticks must be at least two clk_lane cycles apart, as they are on the chamber
character grid (two or three cycles). The words pass one input register and
are written to the ring in the next cycle, with the crossing count that was
stepped in the tick itself. The table entry of a new crossing is formed in
the tick and written in the next cycle too.

Every lane writes its own ring, one EBR of 512 x 36 bits. The ring address
steps through a 9-bit LFSR (x\ :sup:`9` + x\ :sup:`5` + 1, first address 1),
so a ring holds 511 words, which is 42 µs of one lane at its full 12 M
words/s. Ring addresses are only ever compared for equality, on both sides.

=========  ======  ===================================================
Bits       Field   Contents
=========  ======  ===================================================
35:26      tag     Crossing count C of the word's arrival, modulo 1024
25:17      tube    Hit word bits 31:23
16:0       t       Hit word bits 16:0
=========  ======  ===================================================

The crossing count C is a 10-bit counter that advances by one for every
stamp value. When the stamp steps by one, one table entry is written. When it
steps by two (the orbit wrap that skips stamp 3563), two entries with the
same pointers are written in consecutive cycles, so C keeps in step with the
stamp. Any other step, and the first tick after a reset, writes one entry
marked as a break. The stamp arithmetic of the windows is then done on C, in
which it is plain modulo-1024 arithmetic. An entry is formed with the stamp
that follows the previous one. A break entry takes the new stamp and is
written one cycle later, which keeps the stamp input out of the table data
path.

The pointer table has 128 entries of 87 bits in three EBRs, indexed by C
modulo 128. Entry C is written when the stamp changes to the stamp of C, and
C is published to the processing side, Gray coded, in the same clk_lane
cycle. The processing side cannot read the entry before two clk_proc cycles
have passed.

=========  ==========  ===================================================
Bits       Field       Contents
=========  ==========  ===================================================
86         brk         Stamp did not follow the previous one (resync or
                       first entry after a reset)
85         unsync      ``synced`` was low during crossing C - 1
84         err         A ``lane_err`` pulse or a ``lane_dead`` lane during
                       crossing C - 1
83:72      stamp       Stamp of crossing C
71:0       pointers    Write address of lane l in bits 9l+8 to 9l, the first
                       ring address of crossing C
=========  ==========  ===================================================

Processing side
---------------

The loader reads the published entries in order, one per cycle. The entry it
loaded last (C\ :sub:`live`) gives the live limit of every lane, the current
stamp and the error flags. The readers read each ring live up to its limit,
so a word becomes visible once the next crossing has begun on the lane side.
The loader compares its read count with the published count in Gray code.

When ``rgn_open`` arrives, the bcid and the tube range go straight to the
slot's registers, and a five-stage pipeline turns the bcid N into crossing
counts. With q = (S\ :sub:`live` − N − P) mod 3564 taken between −1782 and
1781, the region's crossing is C\ :sub:`T` = C\ :sub:`live` − q, and its
window starts at C\ :sub:`s` = C\ :sub:`T` − L, ends at C\ :sub:`T` + D and
its late window ends at C\ :sub:`T` + D + 2. P is used as it is, without
reducing it modulo 3564 first, because the range fix of the pipeline covers
every 12-bit P. P, L, D and W are latched with the region, so a later change
of the configuration does not affect an open region. The region becomes
active in the sixth cycle. At that moment C\ :sub:`live` becomes the region's
live boundary B, and the region asks for a history pass if C\ :sub:`s` < B.

A hit of slot s must meet all of the following after the merge:

* the tube lies between the region's lowest and highest tube, and below 432;
* bcid ≤ 3563 and d = (t − 32 N) mod 114048 < W;
* the tag lies in [C\ :sub:`s`, C\ :sub:`T` + D), or in
  [C\ :sub:`T` + D, C\ :sub:`T` + D + 2) for a late hit;
* a live word has a tag ≥ B, a history word a tag < B.

The last rule splits every region between live reads and history exactly, so
no word is delivered twice or missed, whatever the order in which the reads
happen. A late hit sets the late flag and a pulse on ``ev_late_hit`` and is
not delivered.

Lane readers
~~~~~~~~~~~~

Each lane has a reader with a two-stage pipeline: the ring read, whose output
register holds the word under test, and the lane's output register. The tube
check against the four open regions is made on the ring output, so the output
register only holds words that match at least one tube range. The pipeline
advances only while the output register is empty, so a lane delivers a
matching word at most every second cycle and never loses one. Live reads and
history reads alternate when both wait.

A history pass serves every region that asked for one before it began. It
starts at the table entry of the oldest C\ :sub:`s` among them and ends at
each lane's live limit at the start of the pass. The start pointers are read
from the table when the region asks, not when the pass begins, so a pass that
waits behind another still finds its entry. A pass never starts further back
than 100 entries, nor before the last break entry.

Live reads stop feeding a region at the end of its late window, so that the
words of later crossings neither load the merge nor keep the region busy.
We do this without a stop address per lane and slot:

* Normally the loader holds at the entry C\ :sub:`T` + D + 2 (see
  Completion), so its live limit is exactly the stop. A lane that reaches
  the live limit while the loader still holds there stops feeding the region.
* Where the loader has moved on (it never holds more than 16 entries behind
  the lane side), any live word of a lane that the window filter finds
  beyond the late window stops that lane for the region. Live words arrive
  in tag order, so every later word lies beyond it too. The two or three
  words the lane reads before the stop arrives still carry the region and
  are dropped by the filter.
* A region whose late window end has already been loaded when it becomes
  active takes no live words at all.

Merge and window filter
~~~~~~~~~~~~~~~~~~~~~~~

One round-robin merge takes one word per cycle from the eight output
registers, together with the slots it matched by tube. A filter per slot then
applies the time, stamp and live/history rules, and the hit leaves on
``hit_valid``, ``hit_tube`` and ``hit_d`` three cycles after the merge. A word
that matches several regions reaches all of them in the same cycle. The live
boundary is kept per slot as B − C\ :sub:`s`, clamped to 0 to 127, so the
live/history rule is a 7-bit comparison with the window position of the tag.

Completion
~~~~~~~~~~

``hit_done`` is sent once entry C\ :sub:`T` + D has been loaded, every lane
has read up to its live limit, no read is in flight, the region's history
pass is over and none of its words is in a pipeline. ``rgn_final`` follows
under the same conditions for entry C\ :sub:`T` + D + 2, at least one cycle
after ``hit_done``. To find such a quiet cycle under full traffic, the loader
holds at the region's last entry until the readers have caught up. It does
not hold while the region waits for history, nor when the lane side is 16 or
more entries ahead, so the table is never overrun. That distance is taken
from a register, one cycle late.

================  ============================================================
Flag              Set when
================  ============================================================
``rgn_late``      A hit matched in the late window
``rgn_lane_err``  An entry in (C\ :sub:`s`, C\ :sub:`T` + D] carries err, so a
                  lane error pulse or a dead lane occurred in a crossing of the
                  window
``rgn_unsync``    No entry was loaded yet at open, the latest entry at open
                  carries unsync, an entry of the window carries unsync or
                  brk, or the chamber lost ``synced`` or the lane side was
                  reset while the region was open
================  ============================================================

``rgn_late`` and ``rgn_lane_err`` show the slot's flag registers directly.
They are valid with ``rgn_final`` and keep their value until the slot opens
again.

A slot must not be opened again before its ``rgn_final``. A region whose
window offset q lies outside ±400 crossings at open is closed at once without
hits or flags. The scheduler releases a slot 64 crossings after the frame, so
such a region could never be served.

Ports
-----

=================  =====  ==========  =============================================
Port               Width  Clock       Use
=================  =====  ==========  =============================================
``chr_tick``       1      clk_lane    Character period, qualifies words and stamp
``word_valid``     8      clk_lane    Lane l completed a word, with ``chr_tick``
``word_data``      256    clk_lane    Word of lane l in bits 32l+31 to 32l
``stamp``          12     clk_lane    Arrival stamp of the words of this tick
``synced``         1      clk_lane    Level, chamber synchronized
``lane_dead``      8      clk_lane    Level per lane
``lane_err``       8      clk_lane    Pulse per lane, code or disparity error
``cfg_*``          --     clk_proc    P, L, D, W, latched at ``rgn_open``
``rgn_open``       1      clk_proc    Pulse with slot, bcid and tube range
``hit_valid``      4      clk_proc    One hit per slot and cycle at most
``hit_tube``       36     clk_proc    Slot s in bits 9s+8 to 9s
``hit_d``          68     clk_proc    Slot s in bits 17s+16 to 17s
``hit_done``       4      clk_proc    Pulse, all used hits of the slot delivered
``rgn_final``      4      clk_proc    Pulse, late window over, flags valid
``rgn_late`` etc.  4      clk_proc    Flags, read with ``rgn_final``
``ev_late_hit``    1      clk_proc    One pulse per late hit, spread over cycles
``ev_format_err``  1      clk_proc    One pulse per word with tube > 431 or
                                      bcid > 3563, counted at its live read
=================  =====  ==========  =============================================

Clock crossings and resets
--------------------------

Three things cross from clk_lane to clk_proc: the rings and the table (both
dual-clock EBRs), the published entry count (10-bit Gray code, two flops) and
``synced`` (two flops). A ring word is always written at least one clk_lane
cycle before the entry that makes it visible.

Each side holds its crossing logic in reset while the other side is in reset.
The processing side follows the lane side's combined reset through two flops,
so it always leaves reset last. Both sides start from ring address 1 and
C = 0, and the first entry after any reset is a break.

================  ==============================================================
Reset             Effect
================  ==============================================================
rst_lane alone    Rings, table, loader, readers, passes and merge restart empty.
                  Open regions end with ``hit_done`` and ``rgn_final`` and carry
                  the unsync flag. A region opened during the reset ends the
                  same way. Words written before the reset are never read.
rst_proc alone    Everything on both sides restarts empty. Open regions are
                  dropped without ``rgn_final``, as the engines are reset too.
                  ``rgn_open`` is ignored during the reset and accepted from the
                  first cycle after it. Until the first entry is loaded, a new
                  region ends at once with the unsync flag.
================  ==============================================================

Sizes and margins
-----------------

A history pass reaches back at most L plus the opening delay of the second
frame on a pretrigger lane, 63 + 18 crossings, plus three crossings of the
open pipeline and loader. That is 84 entries, inside the limit of 100. The
loader stops holding once it trails the lane side by 16 entries, and
otherwise trails by two or three. The testbench checks that it never trails
by more than 27, so a pass start never reaches back beyond 127 entries.

At the full lane rate one lane carries 0.3 words per crossing, so a pass of
84 crossings reads 26 words per lane. Each word takes one cycle, one more if
it matches a tube range, and the live reads (at most 0.15 per cycle) take
every other cycle while both wait. On top of that the merge takes one
candidate per cycle for the whole chamber. For four regions of 60 tubes in
one crossing, L = 63 and 90 % of the full rate, the longest pass measured was
58 cycles (0.73 µs, 29 crossings).

The rings absorb the queueing. A reader falls behind only while the merge is
saturated, and at most by the candidates of the four open regions. The
testbench checks that no reader trails its lane by more than 400 of the 511
words, and this held in every run, the overload runs included.

Results
-------

The results below come from the matcher's unit testbench, which drives random
stamped words on eight lanes (format errors and lane errors included) against
a reference of the window rule, with lane clock 120 MHz and processing clock
80.2 MHz. Every region's hits are compared with the reference as a multiset.
Runs of 1500 to 3000 crossings each. The testbench is kept outside the
repository for now.

==========================================  ==========  ====================
Case                                        Result      Worst measured
==========================================  ==========  ====================
Random regions, L = 24, 90 % rate           84 exact    pass 42 cycles
Random regions, L = 63, 90 % rate           75 exact    pass 52 cycles
Orbit wrap with and without skipped stamp   149 exact
10 % rate                                   80 exact
D = 30, W = 2047                            82 exact    pass 72 cycles
Four regions in one crossing, two of them   24 exact    pass 58 cycles
opened 18 crossings later, L = 63, hits
planted at the earliest crossings of the
window
Same with D = 30                            24 exact    pass 67 cycles
Same with one region over the whole         24 exact    pass 356 cycles
chamber and one over 312 tubes
Random regions, one in 20 over the whole    73 exact    pass 443 cycles
chamber, 90 % rate
Each domain reset alone in mid-traffic,     all pass    no phantom or stale
region opened in the first cycle after                  hit
D = 30, no other traffic, eight words at    8 exact     late flag in all 8
q = −4, six at q = 29 and one each at
q = 30 and 31, regions opened 8 to 29
crossings after N + P
Same at 60 % rate (planted words that       8 exact     late flag in 5
find their lane busy are not sent)
==========================================  ==========  ====================

==========================================  ==================================
Latency                                     Measured
==========================================  ==================================
Word at the matcher input to ``hit_valid``  138 to 352 ns (5.5 to 14.1
(live read, no region over the whole        crossings)
chamber)
Deadline crossing begins at the input to    6.6 mean and 19.1 max at 10 %
``hit_done``, random regions opened 8 to    rate and L = 63, 9.9 mean and 37.2
27 crossings after N + P                    max at 90 % rate and L = 24
                                            (crossings)
Four regions in one crossing, two opened    13.0 mean, 18.0 max, the history
18 crossings later, L = 63, 90 % rate       pass of the late pair ends after
                                            the deadline
==========================================  ==================================

Out of context on the LFE5U-85F, speed grade 8, placed and routed with the
static placer, clk_proc and clk_lane reach the frequencies below (107 MHz and
160 MHz required). Seed 1 misses on clk_proc. Its critical path runs from the
table EBR output (4.1 ns clock to output) through the flags of an entry that
lands in the cycle a region becomes active, into the slot's unsync flag.

=========  ===============  ===============
Seed       clk_proc (MHz)   clk_lane (MHz)
=========  ===============  ===============
1          101.9            164.3
2          110.0            173.9
3          109.0            171.1
4          107.2            172.3
=========  ===============  ===============

Resources of one matcher, from ``synth_ecp5 -nowidelut`` on the unit alone.
Logic cells count a CCU2C as two.

===============  =======  ===========  ==============
Resource         Matcher  Of it, one   Three matchers
                          reader
===============  =======  ===========  ==============
LUT4             1628     80           4884
CCU2C            594      40           1782
Logic cells      2816     160          8448
TRELLIS_FF       1995     80           5985
DP16KD           11       0            33
===============  =======  ===========  ==============

Limits
------

* The unit estimate is 6,000 LUTs for three matchers, and the area target is
  2,000 logic cells per chamber. The matcher uses 2,816. The largest parts
  are the 64 tube-range compares of the readers (80 logic cells per lane,
  640 in all), the eight-to-one merge of 37 bits, the four window filters and
  the region setup and activation.
* The merge takes one candidate per cycle for the whole chamber, and time and
  stamp windows are checked after it. A region over most of the chamber at
  the worst chamber rate therefore saturates it, and its results come late
  (the engine then reports quality 6), but no hit is lost. Most words that
  pass the merge in a history pass are dropped by the time window (for four
  regions of 60 tubes, 88 % of them).
* The live latency above exceeds the three crossings that the latency budget
  allows for pointer crossing, ring read, compare and merge. A history pass
  at L = 63 cannot end within six crossings, since it reads 26 words per lane.
* The stamp must advance while the chamber is not synchronized. If it
  stalls, no entry is written, and open regions end only through the
  ``synced`` input.
