Pretrigger decoder, scheduler and segment output
================================================

``mdt_trigger`` takes the pretrigger frames of the two pretrigger lanes,
gives each region an engine slot, opens it in the processing clock with the
parameters the engines need, collects the twelve engine results and sends
the segment frames on the six output lanes. Every frame that passes its
checks produces three segment frames whose K27.7 leaves its ODDRX2F exactly
768 UI (64 crossings) after the pretrigger K27.7 reached its IDDRX2F, with a
result or with a quality code that says why there is none.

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
mdt_trigger_setup      S and U for both lanes, three-stage serial pipeline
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
(9 at present), because the frame stamp is counted back from it.

Pretrigger frames
-----------------

Each lane's receiver delivers characters with ``chr_start``, the bit of the
IDDRX2F word in which the character began. The frame receiver counts the
IDDRX2F word of a character as ``lane_time − PT_RX_LATENCY``, so a character
gets the stamp

.. code-block:: text

   stamp = 4 (lane_time − PT_RX_LATENCY) + chr_start        (UI, mod 2048)

where ``lane_time`` is a free-running clk_lane count. The stamp of the K27.7
is the frame's stamp. The same arithmetic modulo 10 gives the lane's
character grid phase, which the segment lanes copy.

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
at ``rgn_open``. One unit computes them for both lanes, in three serial
stages that work as a pipeline:

==========  ======  ====================================================
Stage       Cycles  Method
==========  ======  ====================================================
Square      8       M², two multiplier bits per cycle, 3 ``|M|`` precomputed
Root        9       Restoring root, two result bits per cycle
Divide      8       Restoring division, two quotient bits per cycle
Sign        1       U = −quotient for negative M
==========  ======  ====================================================

The root and the divide try all three nonzero digits in parallel and keep
the largest that leaves a nonnegative remainder, so a cycle holds one
subtraction in depth. Because S > 2 ``|M|``, the division starts with ``|M|`` as its
remainder and needs only 16 quotient bits. Every stage takes one slope at a
time, so the unit accepts a new slope every 10 cycles, while the two lanes
together bring at most two per 25 cycles.

The slope is complete with byte 4 of the frame, five characters before the
CRC, so the setup starts on byte 4 for every frame and runs while the frame
ends. Its frame record (slot, tag, bcid, region) joins it when the frame is
accepted. Records are kept by lane and by the parity of the lane's frame
count, and an item whose frame failed finds no record and is dropped. When
both lanes deliver a slope at once, lane 0 goes first and lane 1 waits up to
ten cycles.

All 65,536 slopes were run through the unit on lane 0, together with a
second permutation on lane 1 at offsets of 0 to 12 cycles, against integer
references of S and U. Every result matched.

Opening a region
----------------

The region, its slope, S, U and the record cross to ``clk_proc`` in a 75-bit
FIFO of eight entries. The lookup pops one entry when the banks are loaded,
reads the two words of every chamber from the active region table bank, and
raises ``rgn_open`` with all region outputs four processing cycles after the
pop. The outputs hold until the next ``rgn_open``.

The time from the pretrigger K27.7 to ``rgn_open`` is spent as follows.

============================================  =========================
Step                                          Time
============================================  =========================
Frame up to the end of byte 4                 50 UI
Receiver latency (``RX_LATENCY``)             9 clk_lane cycles
Setup, alone or after the other lane          32 to 43 clk_lane cycles
FIFO write and pointer synchronizer           1 clk_lane, 2 to 3 clk_proc
Lookup                                        4 clk_proc cycles
============================================  =========================

In simulation ``rgn_open`` came 253 to 305 UI (21.1 to 25.4 crossings) after
the pretrigger K27.7. The architecture's budget assumes about 10 crossings.
That figure cannot be reached, because the frame alone lasts 8.3 crossings
and the receiver adds 3 more, and the serial setup adds another 6 to 10. The
history pass of a region therefore starts about 10 to 14 crossings later
than the budget assumed, which the matcher and engine budgets must absorb.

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

Fixed latency
-------------

Of the 768 UI, 748 are counted by the release cycle. The rest are constant
delays of the I/O cells and the transmit pipeline.

=====================================================  ====
Delay                                                  UI
=====================================================  ====
IDDRX2F, Q0 sampled before the word's capture edge     3
Release count                                          748
Selection register, encoder, gearbox register          12
ODDRX2F, D0 leaves after the edge that loads the word  5
Total                                                  768
=====================================================  ====

The ODDRX2F row counts the one clk_lane cycle in which the word is presented
and the 1 UI from the loading edge to D0.

The cell delays are those of the behavioural models in ``sim/ecp5``. They
are folded into ``IO_UI`` (−8) in ``mdt_trigger.v`` and must be checked
against the silicon cells before the first board test. Measured from the
IDDRX2F sampling edge of the first K27.7 bit to the ODDRX2F edge that
launches the first segment K27.7 bit, the latency is exactly 768 UI. At the
pins it is 768 UI to within the input sampling phase that the delay taps
choose, less than one UI.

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
                   result store are cleared. Segment lanes send zeros until the
                   pretrigger receiver is aligned again, then idles. Frames
                   accepted before the reset produce no segment frames. Both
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

The unit was synthesized alone (``synth_ecp5 -nowidelut``) with fabric
stand-ins for the two receivers and the six ODDRX2F cells, because I/O cells
cannot be placed out of context. The stand-ins are not counted below.

=====================  ======  ===========================================
Cell                   Count   Notes
=====================  ======  ===========================================
LUT4                   2735    336 of them in the six 8b/10b encoders
CCU2C                  221     Mostly the setup's subtractors
LUT4 total             3177    LUT4 plus two per CCU2C, budget 2300
TRELLIS_FF             2941
TRELLIS_DPR16X4        86      FIFOs, release queues, result store
DP16KD                 3       Region table, budget 4
MULT18X18D             0
=====================  ======  ===========================================

The unit is 877 LUT4 over its budget. Counted as LUT4 plus two per carry
cell, the setup takes 918, the processing side 705, each segment-lane block
476 without its encoders, and the six encoders 336. The largest single item in the processing side is
the result hold of 12 x 48 bits and its 12-to-1 selection. The two
``mdt_lane_rx`` instances add 452 LUT4 and 53 CCU2C each, outside these
figures.

Place and route ran out of context with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 160 --placer static``. The
targets are 160 MHz for clk_lane and 107 MHz for clk_proc, a third above
the clocks, and 134 MHz for clk_sys.

====  ===============  ===============  ===============
Seed  clk_lane (MHz)   clk_proc (MHz)   clk_sys (MHz)
====  ===============  ===============  ===============
1     168.9            150.2            202.4
2     160.9            156.6            202.4
3     162.8            144.8            202.4
4     161.3            149.2            202.4
====  ===============  ===============  ===============

Every clock meets its target on all four seeds, clk_lane by 0.04 ns on
seed 2. The slowest clk_lane paths run inside ``mdt_8b10b_enc``, from its
input register to ``out_code``, about 6.2 ns when placed badly. The frame
bytes are a shift register and the sign of U gets its own cycle because a
byte multiplexer and the negation after the last digit were each slower
than that. The encoder input registers carry ``keep``, because without it
synthesis merged the character selection into the encoder logic. Across
clocks nextpnr reports only the Gray pointer paths into the first
synchronizer flop, at most 0.96 ns routed.

Verification
------------

The testbench drives both pretrigger pins bit by bit through the
``sim/ecp5`` cell models and a behavioural receiver with the same
``RX_LATENCY``, models the engines and decodes all six segment lanes. It
runs once for each start offset of 0 to 3 UI, and the K27.7 of the frames
lands on every bit of the IDDRX2F word. Each run checks:

* latency of every segment frame, exactly 768 UI;
* content and CRC of every segment frame, and continuous K28.5 idles and
  running disparity between frames;
* S, U, tube ranges and y\ :sub:`ref` at every ``rgn_open``;
* frames on both lanes, four regions in one crossing and a fifth region;
* a bad CRC, results early, late, and late in one chamber only;
* a late region's results arriving after its slot went to the next region;
* a chamber swap requested while its regions are open, and a region table swap;
* a processing reset and a lane reset in mid-traffic, a result and a swap
  request in the first cycle after the processing reset, regions waiting for
  ``cfg_valid``, and a reload when ``cfg_valid`` rises again;
* the monitor event counts against the frames seen.

The same runs were repeated with the lane design's own ``mdt_lane_rx``
(delay tuning through the DELAYF model) in place of the behavioural
receiver. The latency is then counted from the IDDRX2F sampling edge that
follows the delay taps, and it was 768 UI for every frame.

Each planted fault below, made in a copy of the RTL, was caught by a failing
run.

==============================================  ==============================
Fault                                           Caught by
==============================================  ==============================
``IO_UI`` off by 4                              Latency check
Fourth slot never taken                         Segment contents
A fifth region given a busy slot                Segment contents
Chamber 0 swap ignores open engines             Swap check
Tag not compared at release                     Stale-result case
Segment CRC starts at 1                         Segment CRC check
``res_valid`` guard after ``rgn_open`` removed  Segment contents (offset 1)
Root digit 1 trial off by one                   Setup sweep
Divide digit 3 compares against 2 S             Setup sweep
==============================================  ==============================

Not covered: a pretrigger lane that loses alignment while frames are
queued, the register file's handshake together with this unit, and the
gate-level netlist. A lane that loses alignment keeps its segment lanes on
the last grid, so queued frames still leave. If it then locks onto a
different character boundary, the grid moves with it and frames queued
before the move may land up to 9 UI off their time.
