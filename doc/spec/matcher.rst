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
``word_valid[l]`` are high. The ``stamp`` and ``stamp_step`` inputs are sampled at every tick, and
ticks must be at least two clk_lane cycles apart, as they are on the chamber
character grid (two or three cycles). The words are written to the ring in
the next cycle, with the crossing count that was stepped in the tick itself.
The ring data is taken straight from ``word_data``, so ``word_data`` must hold
a word from its tick until the next tick, as the chamber receiver does. In
simulation the matcher prints an ``ERROR`` line when the word of a lane
changes in the cycle after its tick. The table entry of a new crossing is
formed in the tick and written in the next cycle too.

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
which it is plain modulo-1024 arithmetic. The step comes from the chamber
receiver with the stamp (``stamp_step``), so the matcher never compares
stamps on the lane side. In simulation it checks the step against the
stamps of the two ticks and stops with an ``ERROR`` line when they differ.
An entry is formed with the stamp that follows the previous one. A break
entry takes the new stamp and is written one cycle later, which keeps the
stamp input out of the table data path.

The pointer table has 128 entries of 101 bits in three EBRs, indexed by C
modulo 128. Entry C is written when the stamp changes to the stamp of C, and
C is published to the processing side, Gray coded, in the same clk_lane
cycle. The processing side cannot read the entry before two clk_proc cycles
have passed.

=========  ==========  ===================================================
Bits       Field       Contents
=========  ==========  ===================================================
100:94     unsync age  Entries back from C to the latest entry with unsync
                       or brk, saturated at 127
93:87      err age     Entries back from C to the latest entry with err,
                       saturated at 127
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
slot's registers, and a three-stage pipeline turns the bcid N into crossing
counts. With q = (S\ :sub:`live` − N − P) mod 3564 taken between −1782 and
1781, the region's crossing is C\ :sub:`T` = C\ :sub:`live` − q, and its
window starts at C\ :sub:`s` = C\ :sub:`T` − L, ends at C\ :sub:`T` + D and
its late window ends at C\ :sub:`T` + D + 2. P is used as it is, without
reducing it modulo 3564 first, because the range fix of the pipeline covers
every 12-bit P. P, L, D and W are latched with the region, so a later change
of the configuration does not affect an open region. The region becomes
active in the fourth cycle. At that moment C\ :sub:`live` becomes the region's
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
register only holds words that match at least one tube range. Both bounds of
a slot are checked in one 20-bit carry chain, tube − lo below and hi − tube
above it. The borrow of the lower check runs on into the upper one, which is
harmless because a word below the range fails anyway, and one chain per slot
costs fewer logic cells than two. The pipeline
advances only while the output register is empty, so a lane delivers a
matching word at most every second cycle and never loses one. Live reads and
history reads alternate when both wait.

History words get a second check on the ring output, against the bcid. A
pass reads every word since its oldest window start, and in a pass most of
the words that match a tube range lie outside the time window, so we keep
them out of the merge. Where every region of the pass has the same bcid
block N / 4 and that block is at most 858, a history word passes only if
bcid / 4 lies between N / 4 and N / 4 + 31, which holds every bcid from N
to N + 124. A word of the window has d < 2048, so bcid − N ≤ 63, and no
window of a block up to 858 reaches past bcid 3563, so the check never drops
a word that the filter would take. Otherwise every history word passes, as
before. The bcid test is split at bit 5 of the block into two 5-bit
equalities and one 5-bit compare, so no 10-bit subtraction follows the ring
output. The tube and bcid checks are registered apart in the output register
and combined behind it. A pass counts as running until its last word has had
this check, so the next pass cannot change the block under it.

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
registers, together with the slots it matched by tube. The arbiter registers
its one-hot pick, and the word is selected from the winning reader in the
next cycle, straight into the first filter stage. A reader loads its next
word only in the cycle after the take, so its output register still holds
the taken word then. This keeps the 37-bit word select off the arbiter path
without adding a cycle. A filter per slot then applies the time, stamp and
live/history rules, and the hit leaves on ``hit_valid``, ``hit_tube`` and
``hit_d`` three cycles after the take. A word that matches several regions
reaches all of them in the same cycle. The live boundary is kept per slot as
B − C\ :sub:`s`, clamped to 0 to 127, so the live/history rule is a 7-bit
comparison with the window position of the tag.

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
                  brk, C\ :sub:`s` lies before the last break entry within
                  100 entries of C\ :sub:`live`, or the chamber lost
                  ``synced`` or the lane side was reset while the region was
                  open
================  ============================================================

The loader keeps the two ages of the entry it loaded last, and a region
decides at activation from them whether an entry of its window had err or
unsync. Where the latest such entry lies after the window end of a region
that becomes active after that end (a region that opens late, with a dead
lane, say), the ages at activation cannot tell. The matcher then reads the
window end entry C\ :sub:`T` + D once more, after any pass start read, and
an age there below L + D sets the flag. ``hit_done`` and ``rgn_final`` of
the slot wait for that read.

No entry is written while the chamber is out of sync, and C advances by one
only over the whole gap, so a window computed from the stamp after the
rejoin can lie before the break entry in C even though its crossings fell
inside the gap. Its entries belong to the stamps of before the loss, which C
no longer follows, and the window end entry cannot be read again either.
Every window that starts before the last break entry therefore carries the
unsync flag, whether the break lies inside it or after its end. For
example, with D = 6 and L = 8, a chamber that drops out one crossing into a
window and joins again at the next orbit marker, 6.7 crossings after the
frame start, gives its break entry after the window end, and the region,
which opens some 15 crossings after the frame, sends quality 7.

``rgn_late`` and ``rgn_lane_err`` show the slot's flag registers directly.
They are valid with ``rgn_final`` and keep their value until the slot opens
again.

A region whose window offset q lies outside ±400 crossings at open is closed
at once without hits or flags. The scheduler releases a slot 64 crossings
after the frame, so such a region could never be served.

Opening a busy slot
~~~~~~~~~~~~~~~~~~~

The scheduler frees a slot at its release, whether or not the matcher has
finished with the slot's region. Under load a region can still be in its
history pass or waiting for its last words then, so a slot may be opened
again at any time. ``rgn_open`` ends the slot's previous region at once,
whatever its state:

* From the cycle of ``rgn_open`` on, the slot shows no ``hit_valid``,
  ``hit_done`` or ``rgn_final`` of the previous region, and that region never
  gets its ``rgn_final``. The unmasked copies of these three can still show
  the previous region in the open cycle itself. The engines and the spy take
  them, because they see the open too and mask it themselves, which keeps
  the path from ``rgn_open`` through the matcher off their registers.
* Its words in the readers, the merge and the filter are dropped before the
  new region becomes active, so none of them reaches the new region.
* It leaves the running history pass. A pass that is left without a region
  stops at once, so the next pass does not wait for it.
* The loader no longer holds for it.

The new region is then served exactly as on an idle slot, with a history
pass of its own where it needs one. Its flags start afresh when it becomes
active, so the flag outputs mean nothing between the open and the new
region's ``rgn_final``. Two opens of one slot must be at least three cycles
apart, which the release interval of the scheduler far exceeds.

For example, with D = 6 and L = 63, take a region A whose tube range
receives 400 words at the full rate of all eight lanes, starting 55
crossings before its frame, and which opens 16 crossings after its frame.
Its history pass is still running 66 crossings later, when region B of the
next frame on that slot opens. The open stops A's pass within a crossing, B
starts a pass of its own in the next crossing, and B gets none of A's words.

Ports
-----

=================  =====  ==========  =============================================
Port               Width  Clock       Use
=================  =====  ==========  =============================================
``chr_tick``       1      clk_lane    Character period, qualifies words and stamp
``word_valid``     8      clk_lane    Lane l completed a word, with ``chr_tick``
``word_data``      256    clk_lane    Word of lane l in bits 32l+31 to 32l
``stamp``          12     clk_lane    Arrival stamp of the words of this tick
``stamp_step``     2      clk_lane    Step from the previous tick's stamp: 0 same,
                                      1 one on, 2 two on, 3 any other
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
``*_unmasked``     4      clk_proc    ``hit_valid``, ``hit_done`` and ``rgn_final``
                                      before the mask of the slot of ``rgn_open``
                                      (``hit_unmasked``, ``done_unmasked``,
                                      ``final_unmasked``), for engines and spy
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

The results below come from the matcher's unit testbench (``make
tb-matcher``), which drives random stamped words on eight lanes (format
errors and lane errors included) against a reference of the window rule,
with lane clock 120 MHz and processing clock 80.2 MHz. Every region's hits
are compared with the reference as a multiset. Runs of 1500 to 3000
crossings each.

==========================================  ==========  =========================
Run (``TB_MATCHER_RUNS``)                   Result      ``hit_done`` after the
                                                        deadline crossing,
                                                        mean / max (crossings)
==========================================  ==========  =========================
rand_nominal: L = 24, 90 % rate             84 exact    7.2 / 17.3
rand_l63: L = 63, 90 % rate                 75 exact    13.4 / 30.1
rand_wrap, rand_wrap_skip: orbit wrap       149 exact   12.4 / 27.8, 14.3 / 30.5
with and without the skipped stamp
rand_low: 10 % rate                         80 exact    5.7 / 13.2
rand_d30_w2047: D = 30, W = 2047            82 exact    15.2 / 43.3
four_l63: four regions in one crossing,     24 exact    5.7 / 7.1
two of them opened 18 crossings later,
L = 63, hits planted at the earliest
crossings of the window
four_l63_d30: same with D = 30              24 exact    13.8 / 23.7
four_stress: same with one region over      24 exact    22.0 / 24.8
the whole chamber and one over 312 tubes
wide_overload: random regions, one in 20    84 exact    16.2 / 61.7
over the whole chamber, 90 % rate
resets, resets_b: each domain reset alone   66 exact,   no phantom or stale hit
in mid-traffic, region opened in the first  all pass
cycle after
edge_d30: D = 30, no other traffic, eight   8 exact     late flag in all 8
words at q = −4, six at q = 29 and one
each at q = 30 and 31, regions opened 8
to 29 crossings after N + P
edge_d30_busy: same at 60 % rate (planted   8 exact     late flag in 5
words that find their lane busy are not
sent)
==========================================  ==========  =========================

The deadline figures count regions that open before their deadline crossing,
from the moment that crossing begins at the matcher input. Regions opened
late in their window wait for their history pass, which sets the maximum.
A live word takes 137 to 310 ns (5.5 to 12.4 crossings) from the matcher
input to ``hit_valid``. The longest times come from words that wait for the
merge behind a history pass.

We also copied a narrowed bcid check (blocks pass_block to pass_block + 3
only) into a build folder and ran four_l63 on it. The testbench failed with
``FAIL hit count``, so the runs above do check that the coarse check keeps
every word of the window.

Latency in the top-level testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the chain in the top-level testbench (``make tb-top``) with the
matcher's ports and pass state printed from a copy of the testbench top.
Times are in crossings from the first pretrigger frame start at the pins,
for the three chambers, before and after the changes of this section
(three-stage setup pipeline, coarse bcid check of history words, registered
stamp successor on the lane side).

===========================================  ===============  ===============
single_region (D = 26, L = 24)               Before           After
===========================================  ===============  ===============
Region active in the matcher                 20.6             19.6
History pass starts                          22.1             21.1
History pass ends                            33.1 to 34.6     31.1 to 33.1
Last matched hit                             34.6 to 36.1     33.1 to 36.1
``hit_done``                                 36.6 to 38.1     34.6 to 36.6
``rgn_final``                                37.1 to 40.1     38.1 to 39.6
Segment frames equal to the model            2 of 3           3 of 3
===========================================  ===============  ===============

===========================================  ===============  ===============
four_in_one_crossing                         Before           After
===========================================  ===============  ===============
Regions active                               20.6, 24.6,      19.6, 23.6,
                                             29.1, 32.6       28.1, 31.6
Last history pass ends                       61.6 to 63.1     56.1 to 65.6
``hit_done`` of the three later regions      63.1 to 64.6     50.6 to 67.6
Segment frames equal to the model            3 of 12          3 of 12
===========================================  ===============  ===============

The single-region pass reads 10 or 11 words per lane and moves 14 to 19
words through the merge in 20 to 24 cycles. With the window of this case
(bcid 40, W = 1088) 14 to 17 of them are hits of the region, so the merge is
close to its floor there and the coarse check removes little. In
four_in_one_crossing the second pass starts at 31 to 34 crossings and
moves 30 to 45 words through the merge in 36 to 50 cycles. A region that
opens just after a pass began waits for a third pass, which ends at up to
65.6 crossings.

Across all tests of ``make tb-top``, on the same tree with only the matcher
changed, the misses went down as below. All 74 remaining misses are frames
with quality 6, so those results still come too late.

====================  ===============  ===============
Test                  Misses before    Misses after
====================  ===============  ===============
single_region         1                0
dead_lane             3                0
reset_sys             1                0
reset_proc            1                0
eth_single_region     1                0
bad_crc               3                2
late_hits             3                2
arrival_orders        10               6
====================  ===============  ===============

The other tests did not change (four_in_one_crossing 9, back_to_back 20,
fifth_region 9, max_deadline 3, phase_drift 20, relock 3, and both lane
resets pass).

In a place and route of the whole design, with the engines synthesized
empty, clk_proc failed at 71.2 and 76.7 MHz (seeds 1 and 2) on the merge of
chamber 0. The path ran from the reader's bcid check register through the
round-robin pick into the 37-bit word select, with two nets of about 4 ns
(the pick drove its reader and all 37 select gates). We changed four things
to shorten the paths of the matcher:

* The arbiter registers its pick, and the word select follows that
  register (see Merge and window filter). Latency and throughput are
  unchanged.
* The bcid check of the readers is split at bit 5 of the block, which
  removes a 10-bit subtraction behind the ring EBR (4.1 ns clock to output).
* The entry flags of the table reach ``flag_err`` and ``flag_unsync``
  through one gate. Everything else in those flags is prepared beside the
  table read.
* ld_asked + 1, ld_asked − 2 and the Gray code of ld_asked have their own
  registers, and the valid age saturates at 100 with its oldest crossing
  kept in a register, which removes adders from the loader's read enable and
  from the activation.

None of these changes moves a hit or a flag by a cycle. A first try that
selected the word into an extra merge register, one cycle later, missed six
more frames in tb-top (one in late_hits, one in dead_lane, four in
arrival_orders) because their results came too late, so the select now feeds
the filter directly.

Area
~~~~

The matcher was then cut for area without a change at its ports:

* The two bounds of a tube range share one carry chain (see Lane readers),
  16 logic cells less per reader.
* The ring data comes straight from ``word_data`` (see Lane side), which
  removes 208 flip-flops.
* During a table read the loader's ld_asked equals the landing entry, so
  C\ :sub:`live` is loaded from it, and the window start and end compares of
  the slots share the loader's compares with ld_asked and ld_asked − 2. This
  removes the adders for C\ :sub:`live` + 1 and C\ :sub:`live` − 1 and eight
  10-bit compares.
* Short compares and sums that had a carry chain each are written as gates:
  the age compares of the activation (7 bits and a range bit, which holds
  because they count only for an act_age from 1 to 511), the arbiter's
  one-hot pick, the orbit wrap term + 44 of the filter and the bcid block of
  a pass, which is the OR of the blocks of its slots.
* Each monitor counter has one adder. The new events go in less the pulse
  sent now.

Every carry chain costs about four packed logic cells beyond its own bits,
so short compares are cheaper as gates. This does not hold behind the ring
EBRs. The tube checks as gates took 89 logic cells per reader instead of 102,
but eight LUTs deep, and clk_proc fell to 98.6 and 96.7 MHz (seeds 1 and 2).
Writing the rings in the tick itself, with the new crossing count, put the
stamp compare in front of the ring inputs and clk_lane fell to 155.9 and
144.3 MHz. Both were dropped.

We ran the 14 unit testbench runs with the previous matcher (commit 6aceaac)
beside this one in a copy of the testbench and compared every output in every
clk_proc cycle. There was no difference, nor in eight longer runs with other
seeds, rates and settings. A copy with a fault planted in the upper tube
bound differed in 12 of the 14 runs (51 to 426 differences). The unit
testbench logs and the 366 lines of ``make tb-top`` are byte for byte the
same as with the previous matcher (7 passed, 9 failed, 61 of 135 frames
good).

Out of context on the LFE5U-85F, speed grade 8, placed and routed with the
static placer at a 107 MHz target, clk_proc and clk_lane reach the
frequencies below (107 MHz and 160 MHz required). Before the area round the
four seeds gave 110.9, 111.0, 114.3 and 114.7 MHz on clk_proc and 174.1 to
188.8 MHz on clk_lane.

=========  ===============  ===============
Seed       clk_proc (MHz)   clk_lane (MHz)
=========  ===============  ===============
1          115.4            192.3
2          110.7            182.0
3          114.0            177.1
=========  ===============  ===============

On seed 1 the critical path runs from a ring EBR output through the tube
and bcid checks into the reader's pipeline registers (8.7 ns), on seed 2
from C\ :sub:`live` through the activation into the history pass request
(9.0 ns). Both need a pipeline stage to go further. The whole design
has not been placed again with these changes.

Resources of one matcher, from ``synth_ecp5 -nowidelut`` on the unit alone
and packed by ``nextpnr-ecp5 --pack-only``. The packed logic cells
(TRELLIS_COMB) decide the fit. The matcher uses no distributed RAM and no
multiplier.

===============  =======  ===========  ==============  ===============
Resource         Matcher  Of it, one   Three matchers  Before the area
                          reader                       round (matcher)
===============  =======  ===========  ==============  ===============
TRELLIS_COMB     3526     214          10578           3605
LUT4             2116     98           6348            1869
CCU2C            542      45           1626            609
TRELLIS_FF       1815     81           5445            1990
DP16KD           11       0            33              11
===============  =======  ===========  ==============  ===============

Opening a busy slot (see that section) takes 102 of these logic cells and no
flip-flop, most of them to drop the held words of a slot in the readers. The
window end read of the flags takes 127 logic cells and 31 flip-flops.

Limits
------

* The area target is 2,200 packed logic cells per matcher, and the matcher
  uses 3,526. The eight readers take about 1,700 of them, about 820 for the
  tube-range checks alone. A reader must check every word it reads, at up
  to one word per cycle, and the history passes depend on that rate, so the
  checks cannot be shared between lanes without making the passes longer. The merge
  select of 37 bits (about 180 logic cells), the four window filters, the
  region setup and activation and the loader make up most of the rest.
  Flip-flops went down to 1,815, against about 1,200 in proportion to the
  target.
* The merge takes one candidate per cycle for the whole chamber, and time and
  stamp windows are checked after it. A region over most of the chamber at
  the worst chamber rate therefore saturates it, and its results come late
  (the engine then reports quality 6), but no hit is lost. The coarse bcid
  check keeps history words of other crossings out of the merge, but only
  where all regions of a pass share a bcid block of four.
* History passes still run one after another. With four regions in one
  crossing the regions that open while a pass runs wait for it, and their
  hits reach the engines up to 40 crossings after the deadline in
  four_in_one_crossing. Overlapping passes would take a second history
  address pair in every reader and a second pass control, which we estimate
  (not built) at about 250 logic cells and 250 flip-flops per matcher. They
  would gain little, because two passes share the one read port of each ring
  and the one merge, and the second pass of four_in_one_crossing is already
  bound by the merge (30 to 45 words in 36 to 50 cycles). A wider merge, or
  fewer words per pass, are the better candidates.
* The latency budget allows 3 crossings for the lane receive path and 3 for
  pointer crossing, ring read, compare and merge. In single_region
  ``hit_done`` comes 8.6 to 10.6 crossings after the deadline at the pins,
  because the history pass of a region that opens 19.6 crossings after its
  frame start reads 37 crossings of ring and passes 14 to 19 words through
  the merge. The lane receive path alone takes 3.3 to 4.3 crossings, so a
  region cannot end within 4 crossings of its deadline at the pins, even
  with no history pass.
* ``rgn_final`` comes 1.5 to 4.5 crossings after ``hit_done`` in
  single_region. The loader holds at the window end until ``hit_done``, so
  the two entries of the late band are loaded only after it.
* The stamp must advance while the chamber is not synchronized. If it
  stalls, no entry is written, and open regions end only through the
  ``synced`` input.
