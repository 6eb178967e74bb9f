Pretrigger decoder, scheduler and segment output
================================================

``mdt_trigger`` takes the pretrigger frames of the two pretrigger lanes,
gives each region an engine slot, opens it in the processing clock with the
parameters the engines need, collects the twelve engine results and sends
the segment frames on the six output lanes. Every frame that passes its
checks produces three segment frames whose K27.7 leaves the pins 768 UI
(64 crossings) after the pretrigger K27.7 reached the pins, to within one UI,
with a result or with a quality code that says why there is none.

The receivers, slot allocation, region setup arithmetic, result store and
segment lanes run on the right lane clock ``clk_lane``, the table lookup,
region open, bank swaps and result collection on ``clk_proc``, and the
region table's host port on ``clk_sys``. ``clk_eclk`` is used only inside the
DDR cells. Two dual-clock FIFOs carry regions to the processing side and
results back.

=====================  ==========================================================
Submodule              Contents
=====================  ==========================================================
mdt_lane_rx            One per pretrigger lane, from the lane design
mdt_trigger_frame_rx   Frame assembly, CRC-8, bcid check, frame stamp, grid phase
mdt_trigger_setup      S and U for both lanes, multiplier square, radix-4 root and divide
mdt_trigger_fifo       Dual-clock FIFO, Gray pointers, reset from both sides
mdt_trigger_region     Region table, lookup, ``rgn_open``, swaps, result hold
mdt_trigger_table      One chamber's region table, both banks, one EBR
mdt_trigger_tx         Release queue, frame builder, encoders, gearboxes, ODDRX2F
=====================  ==========================================================

Ports
-----

=================  =====  ======  ==========  =============================================
Port               Bits   Dir     Clock       Meaning
=================  =====  ======  ==========  =============================================
clk_eclk           1      in                  240 MHz edge clock, right banks
clk_lane           1      in                  120 MHz right lane clock
rst_lane           1      in      clk_lane    Lane domain reset
pt_in              2      in      pins        Pretrigger lanes, to the IDDRX2F
seg_out            6      out     pins        Segment lanes 3p + c, from the ODDRX2F
clk_proc           1      in                  80 MHz processing clock
rst_proc           1      in      clk_proc    Processing domain reset
cfg_valid          1      in      clk_proc    Configuration copy is valid
cfg_bank           4      in      clk_proc    Active banks to load, chambers 0 to 2, region table
swap_req           4      in      clk_proc    Swap request per table set, level
swap_ack           4      out     clk_proc    Swap done, one-cycle pulse
bank               4      out     clk_proc    Active bank per table set
rgn_open           1      out     clk_proc    A region opens, one-cycle pulse
rgn_slot           2      out     clk_proc    Slot of the region
rgn_bcid           12     out     clk_proc    Crossing N
rgn_slope          16     out     clk_proc    M
rgn_s              17     out     clk_proc    S
rgn_u              16     out     clk_proc    U
rgn_tube_lo        27     out     clk_proc    Lowest tube, chamber c in [9c +: 9]
rgn_tube_hi        27     out     clk_proc    Highest tube, chamber c in [9c +: 9]
rgn_yref           54     out     clk_proc    y\ :sub:`ref`, chamber c in [18c +: 18]
res_valid          12     in      clk_proc    Result of engine 4c + slot, one-cycle pulse
res_intercept      192    in      clk_proc    Engine e in [16e +: 16]
res_slope          144    in      clk_proc    Engine e in [12e +: 12]
res_chi2           96     in      clk_proc    Engine e in [8e +: 8]
res_hits           60     in      clk_proc    Engine e in [5e +: 5]
res_quality        36     in      clk_proc    Engine e in [3e +: 3]
clk_sys            1      in                  System clock
tbl_we             1      in      clk_sys     Region table write
tbl_bank           1      in      clk_sys     Bank of the access
tbl_addr           11     in      clk_sys     512 c + 2 region + word
tbl_wdata          32     in      clk_sys     Write data
tbl_rdata          32     out     clk_sys     Read data, two cycles after the address
ev_frame           2      out     clk_lane    Frame accepted, per lane
ev_crc_err         2      out     clk_lane    Frame dropped, per lane
ev_code_err        2      out     clk_lane    Code or disparity error, per lane
ev_no_slot         1      out     clk_lane    Frame accepted without a slot
ev_not_finished    1      out     clk_lane    Frame released with a chamber not finished
ev_sent            1      out     clk_lane    Segment frames released
pt_locked          2      out     clk_lane    Pretrigger receiver aligned
=================  =====  ======  ==========  =============================================

The parameter ``PT_RX_LATENCY`` must equal ``RX_LATENCY`` of ``mdt_lane_rx``
(9 at present), because the frame stamp is counted back from it. The lane
receiver keeps its figure as a local parameter, so ``mdt_trigger`` compares
the two at time zero of every simulation and stops it with an error message
if they differ. Synthesis skips the check (``ifndef SYNTHESIS``), so a change
of either figure shows up in the first simulation run.

Pretrigger frames
-----------------

Each lane's receiver delivers characters with ``chr_start``, the bit of the
IDDRX2F word in which the character began, and ``tap``, the DELAYF tap in
use. The frame receiver counts the IDDRX2F word of a character as
``lane_time − PT_RX_LATENCY`` and moves the result back by ``pin_ui``, the
delay from the pin to the sampling edge in whole UI (see Fixed latency), so a
character gets the stamp

.. code-block:: text

   stamp = 4 (lane_time − PT_RX_LATENCY) + chr_start − pin_ui    (UI, mod 2048)

where ``lane_time`` is a clk_lane count that runs from configuration on and
ignores ``rst_lane``. Stamps therefore count at the pins. The stamp of the
K27.7 is the frame's stamp. The same arithmetic modulo 10 gives the lane's
character grid phase at the pins, which the segment lanes copy. The grid
phase starts at 0 after configuration and is kept through a loss of
alignment and through ``rst_lane``.

A K27.7 starts a frame. Nine data characters follow, and the CRC-8 of the
first eight (polynomial 0x07, initial value 0, most significant bit first)
must equal the ninth. The frame is accepted one clk_lane cycle after the CRC
character arrives, if the CRC matches and bcid is at most 3563. It is
dropped, with one ``ev_crc_err`` pulse, on a bad CRC, a bcid above 3563, a
control character or a code or disparity error inside the frame, a new
K27.7 before the end, or a loss of alignment. A dropped frame takes no slot
and produces no segment frames.

Slots
-----

A slot is one engine in each chamber. An accepted frame takes the lowest
free slot. If both lanes accept a frame in the same cycle, lane 0 takes its
slot first. A frame that finds all four slots busy is accepted without a
slot (``ev_no_slot``) and later sends quality 5.

A slot stays busy until its segment frames are released. Release is the
clk_lane cycle in which the frame builder selects their K27.7, 20 UI before
that bit leaves the pin, and a frame accepted two cycles after the release
finds the slot free. Counted from the pretrigger K27.7, a frame is accepted
after its 100 UI and the receiver latency, about 135 UI, and released 748 UI
after it, so four slots carry four regions in any 64 crossings as the
specification requires.

Every allocation also takes the next value of a 4-bit sequence count, the
region's tag. The tag goes with the region to the processing side and comes
back with each of its results.

Region setup
------------

The engines need S = isqrt(2\ :sup:`30` + 4 M²) and U = trunc(M 2\ :sup:`16` / S)
at ``rgn_open``. One unit computes them for both lanes, in three stages that
work as a pipeline:

==========  ======  =======================================================
Stage       Cycles  Method
==========  ======  =======================================================
Square      2       Operand register, then M² in one MULT18X18D
Root        9       Restoring root, two result bits per cycle
Divide      8       Restoring division, two quotient bits per cycle
Sign        1       U = −quotient for negative M
==========  ======  =======================================================

The root and the divide try all nonzero digits in parallel and keep the
largest that leaves a nonnegative remainder. The divide holds 3 S in a
register and takes 2 S as a shift, so it needs three subtractors. It takes
exactly the 16 quotient bits of U. Because S > 2 ``|M|``, the first digit is
0 or 1 and needs only S, so it is taken in the cycle that hands S over from
the root, while 3 S is formed. The magnitude ``|M|`` is formed once, when an
item enters the square stage, and travels with it.

The divide was radix 8 (six cycles) before the area cut. Its seven
subtractors and seven multiples of S cost about 190 logic cells and 80
flip-flops more than the radix-4 divide, which adds one cycle net to the
setup after the first digit moved into the hand-over.

The root stays at two bits per cycle because it must also update its trial
value (24 r + 9 for digit 3) from the digit it has just chosen. A radix-8
root (six cycles) was built and matched every slope, but its path from
the subtraction through the digit to the trial update came to 8.3 ns,
against the 6.25 ns of the unit's clk_lane target.

The slope is complete with byte 4 of the frame, five characters (12 or 13
cycles) before the CRC, so the setup starts on byte 4 for every frame. Its
last divide digit comes only a few cycles after the frame end, so rather
than rely on that margin it waits until the frame of its lane and parity has
been accepted or dropped (``frame_ok`` or ``frame_bad``, which the setup
registers once together with the record). The item then leaves
with its frame record (slot, tag, bcid, region), or is dropped if the frame
failed. Records are kept by lane and by the parity of the lane's frame
count. When both lanes deliver a slope at once, lane 0 goes first and lane 1
waits for the root, up to seven cycles.

All 65,536 slopes were run through the unit on lane 0, together with a
second permutation on lane 1 at offsets of 0 to 12 cycles, against integer
references of S and U. Every result matched. From the slope to the result
the unit took 23 to 34 cycles in that run (22 to 33 with the radix-8
divide), in which lane 1's frames end up to 23 cycles after their slope,
later than a real frame can.

Opening a region
----------------

The region, its slope, S, U and the record cross to ``clk_proc`` in a 75-bit
FIFO of eight entries. When the banks are loaded, the lookup reads the two
words of every chamber from the active region table bank, addressed straight
from the entry at the FIFO head, and raises ``rgn_open`` with all region
outputs three processing cycles after it started, in the cycle that pops the
entry. The FIFO output serves as the request register meanwhile. The tube
ranges are loaded one cycle before ``rgn_open`` and the other outputs with
it, and they hold until the next lookup.

The time from the pretrigger K27.7 to ``rgn_open`` is spent as follows.

============================================  =========================
Step                                          Time
============================================  =========================
Frame up to the end of byte 4                 50 UI
Receiver latency (``RX_LATENCY``)             9 clk_lane cycles
Setup, alone or after the other lane          23 to 33 clk_lane cycles
FIFO write and pointer synchronizer           1 clk_lane, 2 to 3 clk_proc
Lookup, and the wait behind earlier regions   3 clk_proc cycles each
============================================  =========================

In the unit testbench ``rgn_open`` came 212 to 261 UI (17.7 to 21.8
crossings) after the pretrigger K27.7, against 214 to 262 UI with the
radix-8 divide and the four-cycle lookup. The architecture's budget assumes
about 10 crossings. For a frame alone the time goes as follows.

============================================  ==========  =========
Step                                          UI          Crossings
============================================  ==========  =========
K27.7 to the last bit of the CRC character    100         8.3
Receiver latency, 9 clk_lane cycles           36          3.0
Setup after the frame is accepted             about 40    3.3
FIFO write and pointer synchronizer           about 20    1.5
Lookup, 3 clk_proc cycles                     18          1.5
============================================  ==========  =========

The frame and the receiver cannot be shortened, and the CRC must be checked
before a region may open. The setup finishes about ten cycles after the
frame is accepted because the root and the divide take 17 cycles after the
square, and only a faster and larger setup can hide them. The synchronizer
is needed for the clock crossing. The lookup gave up one cycle when its
address was taken straight from the FIFO head, which the radix-4 divide
takes back. The history pass of a region therefore starts about 8 to 12
crossings later than the budget assumed, which the matcher and engine
budgets must absorb.

About 3 more crossings could be gained by opening the region in the
matchers as soon as the frame is accepted and giving S and U to the engines
when they are ready. The engine takes S and U only at ``rgn_open`` and
drops its state there, so this needs a separate load of S and U in
``mdt_engine`` and has not been done.

Region table
------------

Each chamber's table is one EBR of 1024 x 18 bits that holds both banks,
addressed ``{bank, region, word}``. Word 0 keeps the lowest and highest tube
(bits 8:0 and 24:16 of the register word), and word 1 keeps y\ :sub:`ref`
(bits 17:0). The processing port reads, the system port writes and reads
back.

=================  =========================================================
tbl_addr           Access
=================  =========================================================
0 to 1535          Chamber ``tbl_addr[10:9]``, region ``tbl_addr[8:1]``,
                   word ``tbl_addr[0]``
1536 to 2047       Writes are ignored, reads return 0
=================  =========================================================

``tbl_rdata`` is valid in the second clk_sys cycle after the address, from
a register behind the EBR output, as the register file expects. Word 0 reads
back as ``{7'b0, high, 7'b0, low}`` and word 1 as ``{14'b0, yref}``. The
system port writes the bank it is given. Keeping writes away from the active
bank is left to the register file.

Banks and swaps
---------------

``bank`` is loaded from ``cfg_bank`` in the first processing cycle in which
``cfg_valid`` is seen high after it was low, which covers a processing reset
and a system reset alike. No lookup starts while the banks are not loaded,
so no region opens before ``cfg_valid``. Regions that arrive meanwhile wait
in the FIFO.

A chamber's engines are open from ``rgn_open`` until their ``res_valid``.
The region table set (bit 3) is open from the pop of a request until its
``rgn_open``. A swap request of set c is granted in the first processing
cycle in which none of its engines is open, no ``rgn_open`` is being raised
and (for bit 3) no lookup is running or starting. On grant ``bank[c]`` flips
and ``swap_ack[c]`` pulses, both from registers in the same cycle. A request
is granted once and must fall before it can be granted again, which the
register file does as soon as ``bank`` flips.

Results
-------

``res_valid`` of an engine that is open is held in a 48-bit register per
engine with its slot's tag, and the held results go one per cycle, lowest
engine first, into a 52-bit result FIFO to ``clk_lane``. An engine may still
report the region it drops at ``rgn_open``. A ``res_valid`` in the cycle of
``rgn_open`` for its slot or in the three cycles after it is ignored and
does not close the engine, so an old result cannot take the new region's tag.
Engines are expected never to report a new region that early.

On the lane side each result is written into a store of four entries per
chamber, and a slot's entries are marked empty when the slot is allocated.
The store's read port serves the two lanes' queued frames on alternate
cycles, so a result must be in the store three clk_lane cycles before the
release to be used.

Release
-------

Each lane keeps a queue of eight accepted frames with their release cycle

.. code-block:: text

   4 A + q = stamp + 748        (mod 2048)

The segment lanes of pretrigger lane p place characters on p's own grid,
shifted by the same 748 UI, and send K28.5 in every character slot that
carries no frame. The queue's head is released in the character slot of
cycle A, so its K27.7 lands on the grid and the idle stream and running
disparity go on without a break. The character slots and the choice of
data, K27.7 or K28.5 are worked out one cycle ahead of the slot, which is
safe because slots are at least two cycles apart.

At release each chamber's segment is taken from the store. It is sent with
quality 5 if the frame had no slot, and with quality 6 if the chamber's entry
is empty or carries a different tag. Quality 5 and 6 frames carry bcid,
region and the quality code, and zero in every other field. The nine data
characters follow the K27.7 back to back, CRC last.

Idle stream
-----------

The character slots, the choice of character, the encoders and the gearboxes
take no reset. They start from their power-up values, the encoders get a
one-cycle reset after configuration, and from then on every character slot
of a segment lane carries K28.5 with the running disparity kept, unless a
frame is being sent. This holds while ``rst_lane`` is asserted and while the
pretrigger receivers are tuning. In simulation the first K28.5 began at the
pins 21 UI after the clocks started.

Until its pretrigger lane has locked for the first time, a segment lane runs
on grid phase 0. When the lane locks, the segment lanes move to its grid,
which cuts one character. The far end sees one code error there and
realigns on the next comma. ``rst_lane`` clears the release queue and the
frame being sent, and a frame cut by it is finished with idles, so the far
end sees a broken frame. The grid is kept through ``rst_lane``.

While the edge clock is stopped (the clock unit stops it on a loss of the
bunch clock), the ODDRX2F holds its last bit, so each segment pair carries a
steady level until the clocks restart. The idle stream then goes on from
where it stopped, and the far end may see one code error at the gap.

Fixed latency
-------------

The latency is counted from the first bit of the pretrigger K27.7 at the
pins to the first bit of the segment K27.7 at the pins. Of the 768 UI, 748
are counted by the release cycle. The rest are constant delays of the I/O
cells and the transmit pipeline, and the input delay, which the tuning
chooses per lane and which the stamp takes back in whole UI (``pin_ui``).

=====================================================  ============
Delay                                                  UI
=====================================================  ============
DELAYF and the wait for the sampling edge              d + w
Taken back in the stamp                                −pin_ui
IDDRX2F, Q0 sampled before the word's capture edge     3
Release count                                          748
Selection register, encoder, gearbox register          12
ODDRX2F, D0 leaves after the edge that loads the word  5
Total                                                  768 + e
=====================================================  ============

Here d is the DELAYF delay (25 ps a tap) and w the wait from the delayed
start of the bit to the first ECLK edge that samples it. The ODDRX2F row
counts the one clk_lane cycle in which the word is presented and the 1 UI
from the loading edge to D0. The rows from the IDDRX2F on are folded into
``IO_UI`` (−8) in ``mdt_trigger.v``.

The tuning parks the sampling edge in the middle of the eye, so w is about
half a UI, and ``pin_ui`` is d + 1/2 UI rounded to whole UI. With
UI = 2083.3 ps that sum reaches 1.5 UI at tap 83.3, so ``pin_ui`` is 1 for
taps 0 to 83 and 2 for taps 84 to 127. The remaining error is

.. code-block:: text

   e = d + w − pin_ui

For example, tap 60 gives d = 1500 ps = 0.72 UI. The edge comes about
1.22 UI after the bit reached the pin, ``pin_ui`` is 1, and the frame
leaves 0.22 UI late. Because w lies between 0 and 1 UI whatever the tuning
did, e stays within one UI for every tap, and with the edge in the eye
middle it stays within half a UI plus the tap step of 0.012 UI.

``pin_ui`` is taken from ``tap`` when the character is delivered, nine
cycles after its capture. While the tuning recentres, the tap moves one step
every four cycles, so the value used may be off by up to three taps
(0.04 UI). A change of ``pin_ui`` moves the grid of the segment lanes by one
UI like a slip of the receiver, and a frame queued before the change leaves
one UI off.

The cell delays are those of the behavioural models in ``sim/ecp5``, which
give the DELAYF no delay at tap 0 and the IDDRX2F no setup time. Both must
be checked against the silicon cells, together with ``IO_UI``, before the
first board test.

Clock crossings
---------------

=====================================  ==================  =========================================
Signal                                 From, to            Method
=====================================  ==================  =========================================
Region requests (75 bits)              clk_lane, clk_proc  Eight-entry LUT RAM FIFO, Gray pointers,
                                                           two-flop synchronizers
Engine results (52 bits)               clk_proc, clk_lane  Same
FIFO resets                            each side, other    Two-flop synchronizer of the other reset
Region table                           clk_sys, clk_proc   Dual-clock EBR. The two ports never use
                                                           the same bank while a swap is pending.
IDDRX2F and ODDRX2F words              clk_eclk, clk_lane  Inside the cells, SCLK is the divided ECLK
=====================================  ==================  =========================================

Every other signal of the unit stays in its own clock. ``cfg_valid``,
``cfg_bank`` and ``swap_req`` already arrive in clk_proc. A FIFO entry is
written on the same write-clock edge that advances the pointer, and the
read side acts on the pointer only after two of its own clock edges, so the
LUT RAM read has more than one read cycle to settle. nextpnr does not
report the paths from a LUT RAM write to the read-side registers, so their
routed delays are not bounded yet.

Resets
------

=================  ==============================================================
Reset              Outcome
=================  ==============================================================
``rst_lane``       Frames in reception, slots, tags, release queues and the
                   result store are cleared. Segment lanes go on sending idles
                   on the grid they had. Frames accepted before the reset
                   produce no segment frames. Both
                   FIFOs are held in reset on both sides, and the processing
                   side drops its lookup, open engines and held results.
``rst_proc``       Lookup, open engines, held results and banks are cleared.
                   Banks reload from ``cfg_bank`` when ``cfg_valid`` rises.
                   Regions still in the FIFO are lost with it. Their segment
                   frames leave on time with quality 6 unless their results
                   were already in the store.
``cfg_valid`` low  Lookups wait and the banks reload when it rises again.
=================  ==============================================================

Each FIFO side holds its pointers in reset while its own reset is asserted
and for two of its own cycles after the other side's reset has been seen
released, so neither side can take a stale entry or a reset for a transfer.
The system port of the region table has no reset.

Monitor events
--------------

All events are one-cycle pulses in clk_lane. ``ev_frame`` pulses per
accepted frame, ``ev_crc_err`` per dropped frame and ``ev_code_err`` per
character with a code or disparity error. ``ev_no_slot``, ``ev_sent`` and
``ev_not_finished`` pulse once per frame. Where both lanes raise the same
one of these three in one cycle, the second pulse follows one cycle later.

Resources and timing
--------------------

The unit was synthesized alone (``synth_ecp5 -nowidelut -top mdt_trigger``)
with fabric stand-ins for the two receivers and the six ODDRX2F cells,
because I/O cells cannot be placed out of context. The stand-ins take 36
LUT4 and 86 flip-flops, which are subtracted below. Logic cells are LUT4
plus two per CCU2C plus three per TRELLIS_DPR16X4.

==============  ===========  =====  =====  =========  =====  ======  ==========
Version         Logic cells  LUT4   CCU2C  DPR16X4    FF     DP16KD  MULT18X18D
==============  ===========  =====  =====  =========  =====  ======  ==========
Before the cut  3,409        2,595  278    86         2,875  3       1
Now             3,183        2,507  209    86         2,518  3       1
==============  ===========  =====  =====  =========  =====  ======  ==========

By submodule, from a synthesis with the hierarchy kept, per instance:

======================  ======  ======  ======  ======
Submodule               Logic cells     FF
----------------------  --------------  --------------
\                       Before  Now     Before  Now
======================  ======  ======  ======  ======
mdt_trigger_setup       992     775     587     571
mdt_trigger_region      705     638     948     871
mdt_trigger_tx, each    486     494     515     383
mdt_8b10b_enc, six      56      56      11      11
mdt_trigger_frame_rx    93      93      72      72
FIFOs, request, result  85, 67  85, 67  34, 34  34, 34
mdt_trigger itself      254     254     47      47
======================  ======  ======  ======  ======

The setup lost its radix-8 divide and one of its three negations, the region
side lost its request register and one lookup cycle, and each release path
keeps only the tags of the fetched results besides the frame shift register.
The unit is still about 880 logic cells over its budget of 2,300. The parts
that set the floor are these:

* The result hold of 12 x 48 bits and its 12-to-1 selection into the result
  FIFO take about 550 logic cells and 576 flip-flops. An engine's result is
  valid only in its ``res_valid`` cycle and the engines of one chamber can
  report in the same cycle, so every engine needs its own hold.
* Each release path (two) has three encoders, three gearboxes, three CRCs
  and three 64-bit frame registers, about 660 logic cells with the encoders.
* The setup needs a root and a divide that keep up with one frame per lane
  every 25 clk_lane cycles, about 780 logic cells. A table of S and U in the
  spare EBR with interpolation and a check on the multiplier would be
  smaller, but its multiplier steps do not fit one item per 12 cycles.

The multiplier is not in the unit's budget. It brings the board's
multiplier estimate from at most 132 to at most 133 of 156. The two
``mdt_lane_rx`` instances are outside these figures.

Place and route ran out of context with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static``, with clk_lane
constrained to 160 MHz, clk_proc to 107 MHz and clk_sys to 134 MHz (a third
above the clocks) through a pre-pack script.

====  ===========  ==========  ==========  ==========
Seed  Version      clk_lane    clk_proc    clk_sys
====  ===========  ==========  ==========  ==========
1     before       166.9       142.2       202.4
1     now          161.1       151.3       202.4
2     before       163.9       138.1       198.0
2     now          164.6       138.1       195.9
3     before       171.4       145.2       202.4
3     now          171.1       142.9       201.8
4     before       155.9       140.1       202.4
4     now          159.1       145.3       197.1
====  ===========  ==========  ==========  ==========

Figures are in MHz. On seed 4 clk_lane misses its target before and
after the cut, by 0.04 ns now. That path runs from the multiplier's operand
register through the MULT18X18D into the square register, with 2.8 ns of its
6.3 ns in routing. On seed 1 the slowest clk_lane path runs from the fetch
of the result store into the clear of the frame bytes at a frame start, and
on seed 2 through the divide's three subtractors. The slope now enters the
multiplier as a signed number and the magnitude is formed on the way to the
root, and the setup registers the frame end and record before it writes
them. Without these two the multiplier path and the path from the slot
allocation into the record write came to 155.7 and 154.2 MHz on seeds 2
and 3. The encoder input registers carry ``keep``, because without it
synthesis merged the character selection into the encoder logic. Across
clocks nextpnr reports only the Gray pointer paths into the first
synchronizer flop, at most 0.62 ns routed on the four seeds.

Verification
------------

The testbench drives both pretrigger pins bit by bit through the
``sim/ecp5`` cell models and a behavioural receiver with the same
``RX_LATENCY``, models the engines and decodes all six segment lanes. It
runs once for each start offset of 0 to 3 UI, and the K27.7 of the frames
lands on every bit of the IDDRX2F word. Each run checks:

* latency of every segment frame from pin to pin, within one UI of 768 UI;
* content and CRC of every segment frame, and continuous K28.5 idles and
  running disparity between frames;
* the first K28.5 on every segment lane within 40 UI of the clocks starting,
  no code error before the pretrigger lane first locks or during the lane
  reset, and at most one when it locks;
* S, U, tube ranges and y\ :sub:`ref` at every ``rgn_open``;
* frames on both lanes, four regions in one crossing and a fifth region;
* a bad CRC, results early, late, and late in one chamber only;
* a late region's results arriving after its slot went to the next region;
* a chamber swap requested while its regions are open, and a region table swap;
* a processing reset and a lane reset in mid-traffic, a result and a swap
  request in the first cycle after the processing reset, regions waiting for
  ``cfg_valid``, and a reload when ``cfg_valid`` rises again;
* the monitor event counts against the frames seen.

The behavioural receiver samples half a UI into each bit and reports tap 0,
so its frames leave 0.5 UI early, as the arithmetic above predicts. The same
runs were repeated with the lane design's own ``mdt_lane_rx`` (delay tuning
through the DELAYF model) in place of the behavioural receiver, with the
input streams shifted by 0 to 2000 ps so that the tuning parks at different
taps. The testbench also checks that ``tap`` equals the tap of the DELAYF
model whenever a K27.7 arrives.

Every run passed on the version before the area cut. Latency is given as
the offset from 768 UI, pin to pin.

==========  ===========  ===========  ===============
Shift (ps)  Tap          ``pin_ui``   Offset (UI)
==========  ===========  ===========  ===============
0           83           1            +0.50
200         75           1            +0.40
400         67           1            +0.31
600         59           1            +0.21
700         55           1            +0.16
800         51 and 95    1 and 2      +0.12
1000        43           1            +0.02
1200        120          2            −0.08
1400        112          2            −0.17
1600        104          2            −0.27
1800        96           2            −0.36
2000        88           2            −0.46
==========  ===========  ===========  ===============

The 700 ps shift was run at all four start offsets, the others at offset 0.
At 800 ps the receivers parked at tap 51 after start-up and at tap 95 after
the lane reset, and every frame still left at the same offset.

In the top-level testbench (``make tb-top``) the latency offsets of all
cases lie between −0.14 and +0.50 UI, against +1.10 to +1.86 UI in its
last run before the correction. No case misses on latency there.

After the area cut the testbench ran with the behavioural receiver at start
offsets 0 to 3 and with ``mdt_lane_rx`` at shifts of 700 and 1400 ps, the
setup sweep ran in full, and ``make tb-top`` ran with this unit and the
monitors on the RTL they were cut from. Every unit run passed. In the
top-level testbench every segment frame left at the same offset with the
same bytes as before the cut, except one frame of ``fifth_region`` that now
comes in time and matches the model where it had quality 6 before, because
the region opens a little earlier.

Each planted fault below, made in a copy of the RTL, was caught by a failing
run. The last three rows were run on the version after the area cut, the
others before it. An intermediate version of the cut that loaded the frame
bytes only while no frame was being sent also failed, on the segment
contents of back-to-back frames. The stale-result case schedules its second region so that the old
result arrives in the guard window after ``rgn_open``. That timing depends
on the time to ``rgn_open`` and was set again when the setup was shortened.

==================================================  ==============================
Fault                                               Caught by
==================================================  ==============================
``pin_ui`` fixed at 0                               Latency check (tap 112)
Encoders reset by ``rst_lane``                      Idle check
``PT_RX_LATENCY`` set to 8                          Latency figure check
``IO_UI`` off by 4                                  Latency check
Fourth slot never taken                             Segment contents
A fifth region given a busy slot                    Segment contents
Chamber 0 swap ignores open engines                 Swap check
Tag not compared at release                         Stale-result case
Segment CRC starts at 1                             Segment CRC check
Root digit 1 trial off by one                       Setup sweep
Setup does not wait for the frame end               Setup sweep
``res_valid`` guard after ``rgn_open`` removed      Segment contents
3 S one too large                                   Setup sweep
First quotient digit dropped                        Setup sweep
==================================================  ==============================

Not covered: a pretrigger lane that loses alignment while frames are
queued, a change of ``pin_ui`` while frames are queued, the register file's
handshake together with this unit, the four-state run and the gate-level
netlist. The tuning parked at taps 43 to 120 only, so the ends of the tap
range are covered by the arithmetic above, not by a run. A lane that loses
alignment keeps its segment lanes on the last grid, so queued frames still
leave. If it then locks onto a different character boundary, the grid moves
with it and frames queued before the move may land up to 9 UI off their
time.
