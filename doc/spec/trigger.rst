Pretrigger decoder, scheduler and segment output
================================================

``mdt_trigger`` takes the pretrigger frames of the two pretrigger lanes,
gives each region an engine slot, opens it in the processing clock with the
parameters the engines need, collects the twelve engine results and sends
the segment frames on the six output lanes. Every frame that passes its
checks produces three segment frames whose K27.7 leaves the pins 768 UI
(64 crossings) after the pretrigger K27.7 reached the pins, to within one UI,
with a result or with a quality code that says why there is none.

The receivers, slot allocation, region setup arithmetic and segment lanes
run on the right lane clock ``clk_lane``, the table lookup, region open,
bank swaps and result flags on ``clk_proc``, and the region table's host
port on ``clk_sys``. ``clk_eclk`` is used only inside the DDR cells. Two
dual-clock FIFOs carry regions to the processing side, the record of each
accepted frame first and its S and U when the setup has finished. Results come back
without a copy: every engine keeps its result on its outputs until its next
``rgn_open``, so only a done flag per engine and a tag per slot are kept,
and the segment lanes read the result fields straight from the engine
outputs once the flag has crossed.

=====================  ==========================================================
Submodule              Contents
=====================  ==========================================================
mdt_lane_path          One per pretrigger lane, from the lane design
mdt_lane_tuner         One for both pretrigger lanes, from the lane design
mdt_8b10b_table        One EBR, the decode table of both pretrigger lanes
mdt_trigger_frame_rx   Frame assembly, CRC-8, bcid check, release time, grid phase
mdt_trigger_setup      S and U for both lanes, multiplier square, radix-4 root and divide
mdt_trigger_fifo       Dual-clock FIFO, Gray pointers, reset from both sides (two)
mdt_trigger_region     Region table, early lookup, ``rgn_open``, swaps, result flags and tags
mdt_trigger_table      One chamber's region table, both banks, one EBR
mdt_trigger_pick       First LUT4 level of a 4-to-1 selection, LUT4 cells under yosys
mdt_trigger_tx         Release queue, frame builder, encode table, gearboxes, ODDRX2F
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

Pretrigger receivers
--------------------

Each pretrigger lane has the lane path of the lane design, and one tap-scan
tuner serves both lanes, as in the chamber receivers (``mdt_lane_tuner``
with ``LANES`` = 2). We do not instantiate ``mdt_lane_rx`` itself, because
its decoder holds the 8b/10b table in logic (about 296 logic cells a lane).
The two lanes instead read one ``mdt_8b10b_table`` in block RAM, one port
each, and the decode stage of ``mdt_lane_rx`` is rebuilt around it with the
same four cycles from the cut to the character.

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
0      Character cut by the lane path
1      Code register, which addresses the block RAM
2      Table entry at the block RAM output
3      Entry registered, because the block RAM output comes 4.3 ns into the cycle
4      Character, control flag and checks registered, running disparity updated
=====  ==========================================================================

The character checks are those of ``mdt_lane_decode`` for a pretrigger lane:
a control character other than K28.5 and K27.7 is a code error (K28.1
belongs to the chamber lanes), and the first character behind a new boundary
is not judged on disparity. They are made before the last register, so the
frame receiver starts from flip-flops. In ``mdt_lane_rx`` they came after
it, and that path limited clk_lane to 152.8 MHz out of context.

Both lanes leave ``rst_lane`` in the same cycle and ask for their scan
together, so they are stepped through the taps in one round. The shared
tuner evaluates the lanes of a round one after the other, four cycles each,
so the second lane gets its park move four cycles after the first. A lane
that asks for a scan while the other lane is in a round waits until that
round ends, which takes up to 128 taps of the dwell. That happens only when
one lane loses its alignment alone while the other is still scanning. A
shared tuner takes 202 logic cells against 170 for each of two.

The parameter ``PT_RX_LATENCY`` must equal ``RX_LATENCY`` of ``mdt_lane_rx``
(9 at present), because the release time is counted back from it. Every
simulation of ``mdt_trigger`` therefore runs an ``mdt_lane_rx`` beside each
receiver on the same pin. It stops with an error message if the two latency
figures differ at time zero. Because the second lane can park a few cycles
after its reference, the characters are compared once both receivers have
been aligned on the same tap for 31 cycles, and then every character, its
flags and ``chr_start`` must agree, where a K28.1 that the reference accepts
counts as its code error. A difference in ``aligned`` or ``tap``
that lasts 4096 cycles stops the simulation as well. Synthesis skips the
check (``ifndef SYNTHESIS``).

Pretrigger frames
-----------------

Each lane's receiver delivers characters with ``chr_start``, the bit of the
IDDRX2F word in which the character began, and ``tap``, the DELAYF tap in
use. The frame receiver counts the IDDRX2F word of a character as
``lane_time − PT_RX_LATENCY`` and moves the result back by ``pin_ui``, the
delay from the pin to the sampling edge in whole UI (see Fixed latency), so a
character starts at the pins at

.. code-block:: text

   stamp = 4 (lane_time − PT_RX_LATENCY) + chr_start − pin_ui    (UI, mod 2048)

where ``lane_time`` is a clk_lane count that runs from configuration on and
ignores ``rst_lane``. The frame needs only the clk_lane cycle in which its
transmitter must decide on the K27.7, two cycles before the release, so the
receiver adds the release offset to the stamp of every character at once:

.. code-block:: text

   due = (4 lane_time + chr_start + 740 − 4 PT_RX_LATENCY − pin_ui) >> 2    (mod 512)

The constant parts and ``pin_ui`` (1 or 2) form one operand, so one 11-bit
adder remains. The value at the K27.7 is kept for the frame. The same
arithmetic modulo 10, shifted by 8 UI (748 mod 10), gives the character grid
of the segment lanes at the pins. The grid starts at 8 after configuration,
as if the pretrigger grid were 0, and is kept through a loss of alignment and
through ``rst_lane``.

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
back as the tag of its slot's results.

Region setup
------------

The engines need S = isqrt(2\ :sup:`30` + 4 M²) and U = trunc(M 2\ :sup:`16` / S)
at ``rgn_open``. One unit computes them for both lanes, in three stages that
work as a pipeline:

==========  ======  =======================================================
Stage       Cycles  Method
==========  ======  =======================================================
Square      2       Operand register, loaded in the cycle of the slope,
                    then M² in one MULT18X18D
Root        7       First two digits from the square, then a restoring
                    root, two result bits per cycle
Divide      7       Restoring division, two quotient bits per cycle, first
                    digit in the hand-over from the root
Sign        0       U = −quotient for negative M, on the processing side
==========  ======  =======================================================

The radicand is 2\ :sup:`30` + 4 M², so its top byte is 4 + (M² >> 26),
which lies between 4 and 20. The root of that byte is 2, 3 or 4 and its
remainder at most 8, so the first two root digits, the remainder and the
trial value 24 r + 9 are loaded from bits 30 to 26 of the square with a
few gates, and the root makes the other seven digits. Each root and divide
step tries all nonzero digits in parallel and keeps the largest that leaves
a nonnegative remainder. The divide takes 2 S as a shift and compares
4 rem + 1 against 3 S + 1, which is the top bits of the root's last trial
value 24 S + 9 and so needs no adder. It takes exactly the 16 quotient bits
of U. Because S > 2 ``|M|``, the first digit is 0 or 1 and needs only S, so
it is taken in the cycle that hands S over from the root. The magnitude
``|M|`` is formed once, when an item enters the square stage, and travels
with it. Both negations, of M and of the quotient, are written as an XOR
with the sign and an add of the sign, which maps to the carry chain alone.
The quotient goes into the request FIFO in the cycle of its last digit,
and U takes the sign of M on the processing side (see Opening a region).

The slope is complete with byte 4 of the frame, eleven cycles before the
frame is accepted, and the setup takes it in the cycle that byte is
decoded. The frame receiver does not judge that character for the setup,
to keep its checks out of the take. A bad one ends the frame with
``frame_bad``, which drops the item. The receiver holds the slope until
byte 0 of the lane's next frame, so the setup keeps only a flag for a
slope that waits. When both lanes deliver a slope at once, lane 0
goes first and lane 1 waits for the root, up to nine cycles. An item leaves
when its last divide digit is known and the frame of its lane and parity
has been accepted or dropped (``frame_ok`` or ``frame_bad``, which the
setup registers once together with the record). It then leaves with its
frame record (slot, tag, bcid, region), or is dropped if the frame failed.
Records are kept by lane and by the parity of the lane's frame count.

We tried two other forms of the steps before. Two restoring steps in series
per cycle need two subtractors each instead of three and took about 118
logic cells fewer, but came to 7.0 ns (divide) and 6.6 ns (root) after
routing, against the 6.25 ns of the clk_lane target. A radix-8 divide (one
cycle fewer) cost about 190 logic cells and 80 flip-flops more, and a
radix-8 root (two cycles fewer) had an 8.3 ns path from the subtraction
through the digit to the trial update.

The setup sweep runs all 65,536 slopes through the unit on lane 0, together
with a second permutation on lane 1 at offsets of 0 to 12 cycles, and
compares S and U with integer references. Every seventh lane 0 frame fails
and must be dropped. In its last run every one of the 126,391 results
matched, and the unit took 18 to 27 cycles from the slope to the request
(23 to 34 before the root took its first two digits from the square and the
request was written with the last digit). The sweep is a
testbench of the setup alone and is not part of the repository.

Opening a region
----------------

Two FIFOs cross to ``clk_proc``. The record FIFO takes the record of every
frame that is accepted with a slot (tag, slot and region, 14 bits) in the
cycle after the acceptance, and lane 1 waits one more cycle when both lanes
accept at once. It has four entries in LUT RAM. The request FIFO takes the
region, its slope, S, the magnitude of U and the record when the setup
finishes, 75 bits in eight entries held in three EBRs. Its read port reads
the head entry in every cycle, and the next entry in the cycle of a pop, so
the data follow the read pointer with no extra cycle as from LUT RAM. In
both FIFOs an entry is counted only two read edges after its write, so the
word read then is clear of the write.

The processing side has one lookup, which reads the two words of every
chamber from the active region table bank in three cycles and loads the
tube ranges and y\ :sub:`ref` outputs, the tube ranges first. These
outputs hold until the next lookup. When no request waits and no record is
prepared, the lookup reads the table for the record at the head of the
record FIFO, pops it and keeps its tag and slot as the prepared record. A
request whose tag and slot equal the prepared record raises ``rgn_open``
with the other region outputs in the next cycle, and it is popped in the
cycle of ``rgn_open``. U takes the sign of M on the way into ``rgn_u``.
Any other request is looked up itself and opened three cycles after the
lookup started. That lookup drops the prepared record, whose outputs it
overwrites, and also pops a record at the head of the record FIFO that
carries its own tag and slot.

The request FIFO keeps the tag and slot once more in LUT RAM beside the
block RAM. The block RAM output comes 4.3 ns into the clk_proc cycle, and
the match from it into the load of the region outputs came to 9.8 ns after
routing, against the 9.35 ns of the clk_proc target. The pop follows
``rgn_open`` by one cycle for the same reason, so the match stays out of
the FIFO's read address.

A record is written to its FIFO about six clk_lane cycles before its
request, which covers the three-cycle lookup, so in normal operation every
region takes the fast path and the lookup is hidden behind the setup. The
slow path is taken after a swap of the region table between the early
lookup and the opening (see Banks and swaps), when ``cfg_valid`` falls or
the processing side resets meanwhile, and when one of the FIFOs dropped an
entry while full. The two FIFOs leave reset through synchronizers of their
own, which can resolve one cycle apart, so a record or a request may be
dropped at a reset edge. Each of these cases costs the region a few
processing cycles and never opens it with the table words of another
region, because a request only matches the record of its own allocation.

The time from the pretrigger K27.7 to ``rgn_open`` for a frame alone goes
as follows.

============================================  ==========  =========
Step                                          UI          Crossings
============================================  ==========  =========
K27.7 to the last bit of the CRC character    100         8.3
Receiver latency, 9 clk_lane cycles           36          3.0
Setup after the frame is accepted, 7 cycles   28          2.3
Request FIFO write, synchronizer and open     about 13    1.1
============================================  ==========  =========

When both lanes deliver a slope in the same cycle, lane 1 adds up to nine
clk_lane cycles of waiting for the root. In the unit testbench
``rgn_open`` came 177 to 219 UI (14.8 to 18.3 crossings) after the
pretrigger K27.7, against 213 to 265 UI (17.8 to 22.1 crossings) for the
design before the record FIFO and the shorter setup, on the same
testbench. The architecture's budget assumes about 10 crossings.

The frame and the receiver cannot be shortened, and the CRC must be checked
before a region may open. The setup still finishes seven cycles after the
frame is accepted, because the root and the divide take 14 cycles after
the square. A radix-8 divide would take one of them for about 190 logic
cells. With a setup that finished before the acceptance, the record would
have to cross earlier too, with the lookup started from byte 2 of the
frame and dropped if the frame fails, to gain more than the three cycles
the lookup takes.

About 2 more crossings could be gained by opening the region in the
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
so no region opens before ``cfg_valid``. Regions and records that arrive
meanwhile wait in the FIFOs, and a prepared record is dropped while the
banks are not loaded.

A chamber's engines are open from ``rgn_open`` until their ``res_valid``.
The region table set (bit 3) is open while a lookup runs and in the cycle
that raises ``rgn_open``. A swap request of set c is granted in the first
processing cycle in which none of its engines is open, no ``rgn_open`` is
high or is being raised for the next cycle, and (for bit 3) no lookup is
running or starting. A prepared record does not hold back a swap of set 3.
The grant drops it instead, and its request is looked up again in the new
bank, so the table words at ``rgn_open`` always come from the bank that
``bank[3]`` shows in that cycle. On grant ``bank[c]`` flips
and ``swap_ack[c]`` pulses, both from registers in the same cycle. A request
is granted once and must fall before it can be granted again, which the
register file does as soon as ``bank`` flips.

Results
-------

An engine that is open takes its next ``res_valid`` as its result. The
engine keeps ``res_intercept``, ``res_slope``, ``res_chi2``, ``res_hits`` and
``res_quality`` at the values of that cycle until its next ``rgn_open`` or
``rst_proc``, so the unit keeps no copy of them. Per engine it keeps a done
flag, which rises in the cycle after an accepted ``res_valid`` and falls in
the cycle after the next ``rgn_open`` of its slot, on ``rst_proc`` and while
the request FIFO is held in reset. Per slot it keeps the tag of its results,
loaded with the first accepted result of each region. An engine may still
report the region it drops at ``rgn_open``. A ``res_valid`` in the cycle of
``rgn_open`` for its slot or in the three cycles after it is ignored and
does not close the engine, so an old result cannot take the new region's
tag. Engines are expected never to report a new region that early.

The twelve done flags cross to ``clk_lane`` through two flip-flops each. The
segment lanes fetch the result of their head frame's slot on alternate
cycles, lane 0 on even ``lane_time``: the three flags, the slot's tag and the
44 result bits of each chamber, selected straight from the engine outputs.
The 4-to-1 selection by slot takes two LUT4 per bit. The first level,
``mdt_trigger_pick``, passes slot 0 or 1, or the low select bit while the
high one is set, so the second level needs only its output, the high select
bit and slots 2 and 3. abc does not find that split and maps the selection
to three LUT4 per bit, so under yosys (``ifdef YOSYS``) the first level
instantiates LUT4 cells, and simulation and lint use the same function as
an expression.

The result fields and tags are a stable-data crossing, bounded as follows.

* The fields settle at the clk_proc edge that ends the ``res_valid`` cycle,
  and the flag and tag are loaded one edge later. The flag reaches the
  second synchronizer flip-flop at least two clk_lane edges after that, so a
  fetch that sees the flag takes fields that have been still for at least
  one clk_proc and two clk_lane cycles (29.2 ns). The routed delay from the
  engine outputs to the frame builder's registers must stay below that.
* The fields stay still until the slot's next ``rgn_open``, which can only
  follow the slot's release. The next frame is accepted two clk_lane cycles
  after the release at the earliest, and its request then passes the setup,
  the FIFO write, the pointer synchronizer and the three-cycle lookup, at
  least 14 clk_lane cycles in all. The fetches that a frame uses come before
  its release.
* After ``rgn_open`` a flag can still be seen for up to three clk_lane
  cycles while the engine may already change its outputs. The slot's tag
  then still belongs to the old region, because it changes only with the
  first result of the new one, at least four clk_proc cycles after the
  flags fell. A frame of the old region has been released by then, and the
  new region's frame carries another tag, so it replaces that chamber's
  result with quality 6 and never sends the data taken then.
* ``rst_proc`` clears the flags, and the engine may change its outputs in the
  same cycle. A fetch in the next three clk_lane cycles can still see a flag
  and take changed fields with a matching tag. The engine as built keeps its
  outputs through ``rst_proc``, but its interface does not promise it.

Every simulation checks the crossing. ``mdt_trigger_region`` stops with an
error message if an engine's result fields change while its flag is up,
and ``mdt_trigger`` stops if a segment frame is released with result fields
that the engine of that chamber and slot did not report with its last
accepted ``res_valid``.

A result is sent if the clk_proc edge that ends its ``res_valid`` cycle
comes at least three clk_lane cycles before the release cycle, and never if
it comes less than two cycles before. In between it depends on which of the
two lanes' fetches came last. The result hold, result FIFO and result store
that this replaces needed about one clk_proc and three clk_lane cycles more.

Release
-------

Each lane keeps a queue of eight accepted frames with their release cycle

.. code-block:: text

   4 A + q = stamp + 748        (mod 2048)

and forms its due flag two cycles ahead from the ``due`` value that the frame
receiver hands over, which is A − 2.

The segment lanes of pretrigger lane p place characters on p's own grid,
shifted by the same 748 UI, and send K28.5 in every character slot that
carries no frame. The queue's head is released in the character slot of
cycle A, so its K27.7 lands on the grid and the idle stream and running
disparity go on without a break. The character slots and the choice of
data, K27.7 or K28.5 are worked out one cycle ahead of the slot, which is
safe because slots are at least two cycles apart.

The due time and slot of each queued frame are kept in LUT RAM, because the
due flag is formed from the time before the clock edge and the slot selects
the results to fetch. The rest of the entry (no-slot flag, tag, bcid,
region) is kept in one EBR and registered once more behind it, so the head
lags the queue by two cycles there. That is safe because the head is never
used within three cycles of a push or a release. A frame is released at
least 600 UI after it was queued, and the next frame starts ten characters
after a release at the earliest.

The frame builder keeps bcid and region once and the 44 result bits of each
chamber, loaded at every fetch once the last data byte of the frame before
has been taken. At the K27.7 it decides which chambers get quality 5 or 6
and overwrites their 44 bits with the code, and the data characters are then
picked from these registers by the character count.

A chamber's segment is sent with quality 5 if the frame had no slot, and
with quality 6 if the last fetch before the K27.7 did not see its flag or
saw a different tag, that is when the engine's result came too late. An
engine reports an unsynchronized region two cycles after its
``rgn_final``, without waiting for its fit, so such a chamber is sent with
quality 6 only when the matcher's ``rgn_final`` itself comes that late,
and otherwise with quality 7. Quality 5 and 6 frames carry bcid,
region and the quality code, and zero in every other field. The nine data
characters follow the K27.7 back to back, CRC last.

Idle stream
-----------

Each segment lane encodes from a table of the 8b/10b code in block RAM,
addressed by the running disparity, the control flag and the byte. The table
is built at elaboration from the same 5b/6b and 3b/4b tables as
``mdt_8b10b_enc``, and two EBRs serve the three lanes of one pretrigger lane.
The read is made in the cycle that loads the character register, and the
code is registered behind the block RAM, so it reaches the gearbox in the
same cycle as from the logic encoder. Whether a character flips the running
disparity does not depend on the disparity before it, so the disparity is
kept in logic from the unbalance flags of the two sub-blocks and updated
with every read. Two characters can then follow one cycle apart, which
happens once when a segment lane moves to a new grid. Every simulation of
``mdt_trigger_tx`` runs an ``mdt_8b10b_enc`` on the same characters and stops
with an error message on the first code that differs.

The character slots, the choice of character, the encode tables and the
gearboxes take no reset. They start from their power-up values, the running
disparity gets a one-cycle reset after configuration, and from then on every character slot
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
Region requests (75 bits)              clk_lane, clk_proc  Eight-entry FIFO in three EBRs, Gray
                                                           pointers, two-flop synchronizers
Region records (14 bits)               clk_lane, clk_proc  Four-entry FIFO in LUT RAM, Gray
                                                           pointers, two-flop synchronizers
Engine done flags (12 bits)            clk_proc, clk_lane  Two-flop synchronizer per flag
Engine result fields and slot tags     clk_proc, clk_lane  Stable data, taken with a synchronized
(48 bits per slot and chamber)                             flag, see Results
FIFO resets                            each side, other    Two-flop synchronizer of the other reset
Region table                           clk_sys, clk_proc   Dual-clock EBR. The two ports never use
                                                           the same bank while a swap is pending.
IDDRX2F and ODDRX2F words              clk_eclk, clk_lane  Inside the cells, SCLK is the divided ECLK
=====================================  ==================  =========================================

Every other signal of the unit stays in its own clock. ``cfg_valid``,
``cfg_bank`` and ``swap_req`` already arrive in clk_proc. The request FIFO
is written on the same write-clock edge that advances the pointer, and the
read side acts on the pointer only after two of its own clock edges. The
result fields must reach the frame builder within 29.2 ns of settling (see
Results). nextpnr times paths between unrelated clocks only where they meet
a synchronizer flip-flop, so the routed delays of the result fields are not
bounded by a run yet.

Resets
------

=================  ==============================================================
Reset              Outcome
=================  ==============================================================
``rst_lane``       Frames in reception, slots, tags and release queues are
                   cleared. Segment lanes go on sending idles on the grid
                   they had. Frames accepted before the reset produce no
                   segment frames. Both FIFOs are held in reset on both
                   sides, and the processing side drops its lookup, prepared
                   record, open engines and done flags.
``rst_proc``       Lookup, prepared record, open engines, done flags and
                   banks are cleared. Banks reload from ``cfg_bank`` when
                   ``cfg_valid`` rises. Regions and records still in the
                   FIFOs are lost with them. Every frame
                   not yet released leaves on time with quality 6 in the
                   chambers whose flags were cleared, also where the engine
                   had finished before the reset.
``cfg_valid`` low  Lookups wait, the prepared record is dropped, and the
                   banks reload when it rises again.
=================  ==============================================================

Each side of a FIFO holds its pointers in reset while its own reset is asserted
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

Area is measured on the unit alone with its receivers, 8b/10b tables and
segment transmitters, with ``synth_ecp5 -nowidelut -top mdt_trigger`` and
``nextpnr-ecp5 --out-of-context --pack-only``. DELAYF, IDDRX2F and ODDRX2F
are replaced by fabric stand-ins of a few flip-flops each, because I/O cells
cannot be packed out of context, so the figures below hold about 24 LUT4 and
46 flip-flops of stand-ins. Packed COMB is what decides the fit. It comes to
about 5% more than LUT4 plus two per CCU2C plus six per TRELLIS_DPR16X4,
because a carry chain whose carry-out is used gets one more cell, so
compares against constants are written out in gates throughout the unit.
Both rows use the lane design of the receivers as it was before this cut.

===========  ============  =====  =====  =======  =====  ======  ==========
Version      Packed COMB   LUT4   CCU2C  DPR16X4  FF     DP16KD  MULT18X18D
===========  ============  =====  =====  =======  =====  ======  ==========
Before       3,690         2,702  242    55       2,875  13      1
Now          2,695         2,173  174    10       2,140  13      1
===========  ============  =====  =====  =======  =====  ======  ==========

By part, per instance, with the hierarchy kept (``-noflatten``), in logic
cells (LUT4 + 2 CCU2C + 6 DPR16X4):

================================  ======  ======  ======  ======
Part                              Logic cells     FF
--------------------------------  --------------  --------------
\                                 Before  Now     Before  Now
================================  ======  ======  ======  ======
Lane path, each                   157     157     72      72
Tap-scan tuner                    170     202     90      82
                                  each    shared  each    shared
mdt_trigger_frame_rx, each        93      74      72      70
mdt_trigger_setup                 615     542     569     570
Request FIFO                      31      31      34      34
Result FIFO                       106     0       34      0
mdt_trigger_region                638     140     871     279
Segment transmitter, each         480     419     357     345
Slot selection of the results     0       135     0       0
mdt_trigger itself                384     244     155     163
Total                             3,574   2,594   2,845   2,102
================================  ======  ======  ======  ======

The setup row includes its record selection in ``mdt_trigger_pick`` (26),
and ``mdt_trigger`` itself includes the second LUT4 level of the result
selection (135). The cut went in these steps, each measured on the whole
unit as above. The third step also took the records of the setup through
a selection in two LUT4 levels.

===================================================================  ===========
Step                                                                 Packed COMB
===================================================================  ===========
Before                                                               3,690
Results read from the engine outputs, no hold, result FIFO or store  3,294
Slot selection of the results in two LUT4 levels                     3,141
Setup in two steps a cycle, quality codes in the result registers    2,921
Release offset added at the K27.7, grid shift in the receiver        2,855
One tuner for both lanes                                             2,700
Tag per slot instead of per engine                                   2,656
Due time two cycles early, readback selected before its register     2,652
XOR form of the two negations in the setup                           2,630
Readback formatted before its register                               2,608
Compares against constants in gates                                  2,573
Setup back to parallel radix-4 digits, 3 S + 1 from the trial        2,692
First selection level as LUT4 cells instead of a kept module         2,695
===================================================================  ===========

The unit uses 13 EBRs, against the four of its estimate in the statement of
work, and one multiplier, which is not in the estimate. The target of this
cut was 2,600 packed cells, and 2,695 misses it by 95.

Place and route ran out of context with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static``, with clk_lane
constrained to 160 MHz, clk_proc to 107 MHz, clk_sys to 134 MHz and clk_eclk
to 320 MHz through a pre-pack script, and the same stand-ins.

====  ==========  ==========  ==========
Seed  clk_lane    clk_proc    clk_sys
====  ==========  ==========  ==========
1     157.5       152.3       141.8
2     162.4       157.7       141.0
3     163.8       151.6       143.5
4     163.3       161.7       144.4
====  ==========  ==========  ==========

Figures are in MHz, after routing. On seeds 2 and 3 the slowest clk_lane
path runs from the root's radicand through the subtraction and the digit
into the trial update (6.16 and 6.11 ns), and seed 4 passes as well. On seed 1 clk_lane misses its
target by 0.1 ns on the path from the character count of a transmitter
through the byte selection into its byte register, with 4.9 ns of its
6.35 ns in routing, the path that also missed on seed 2 of the second cut.
clk_sys came down from about 200 MHz because the readback now selects and
formats the chamber's word between the EBR output and its register. The
same flow with a result selection kept as a module instead of LUT4 cells
gave 160.4, 154.5 and 140.9 MHz on seed 1.

The block RAM output comes 4.26 ns into the clk_lane cycle, so every block
RAM read on clk_lane is registered in fabric before any logic. Across
clocks nextpnr reports only the Gray pointer and done flag paths into the
first synchronizer flop.

The record FIFO, the early lookup and the shorter setup (see Opening a
region) were measured the same way on the current lane design, before and
after the change.

=================  ============  =====  =====  =======  =====  ======  ==========
Version            Packed COMB   LUT4   CCU2C  DPR16X4  FF     DP16KD  MULT18X18D
=================  ============  =====  =====  =======  =====  ======  ==========
Late opening       2,640         2,118  174    10       2,140  13      1
Early opening      2,778         2,220  174    16       2,065  13      1
=================  ============  =====  =====  =======  =====  ======  ==========

The change costs 138 packed cells. The record FIFO and the LUT RAM copy of
the request key take six DPR16X4, the slope selection in front of the
square about 32 LUT4 and the sign of U on the processing side one carry
chain. The flip-flops went down because the setup no longer keeps the
waiting slopes or a result register.

====  ========  =========  ========  =========  ========  =========
Seed  clk_lane             clk_proc             clk_sys
----  -------------------  -------------------  -------------------
\     Late      Early      Late      Early      Late      Early
====  ========  =========  ========  =========  ========  =========
1     158.7     151.2      155.7     137.3      150.8     144.0
2     159.8     165.4      164.5     135.3      147.3     153.8
3     160.3     156.4      166.2     138.3      139.9     147.6
====  ========  =========  ========  =========  ========  =========

clk_lane meets its 160 MHz on one of the three seeds (seed 2), against the
two of three that the unit must reach, so this is an open miss. The design
before the change met it on one seed as well (seed 3). On seed 1
the slowest path is the root's trial update, from the radicand through the
subtraction and the digit (6.6 ns), and on seed 3 the transmitter's byte
selection from the character count into ``sub6_flags`` (6.4 ns, 4.9 ns of
it routing). Both paths are unchanged by the early opening. Before it, the
slowest paths were the slot allocation into the sequence count (seed 1,
6.30 ns), a divide step (seed 2, 6.26 ns) and the root's trial update
(seed 3, 6.24 ns). The new clk_lane path, from the character of byte 4
through ``slope_valid`` into the square stage, is not the slowest on any
seed. Figures are in MHz, after routing.
clk_proc came down to about 137 MHz, still well above its 107 MHz target.
Its slowest path now runs from the request FIFO's block RAM output through
the sign of U into ``rgn_u`` (7.3 ns, seeds 1 and 3) or from the read
pointer through the LUT RAM key into the load of the region outputs
(7.4 ns, seed 2).

Verification
------------

The unit testbench described here is not part of the repository, so its
runs cannot be repeated from a checkout. It drives both pretrigger pins bit
by bit through the ``sim/ecp5`` cell models and a behavioural receiver with
the same ``RX_LATENCY``, models the engines and decodes all six segment
lanes. It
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

Since the second area cut ``mdt_trigger`` builds its receivers itself, so
the behavioural receiver no longer stands in and every run uses the lane
path and tuner of the lane design. The unit testbench ran at start offset 0
with shifts of 700 and 1400 ps (taps 55 and 112) and passed, and its output equals that of the
same runs after the first cut line for line, including the times from the
K27.7 to ``rgn_open`` (214 to 265 UI at 700 ps). Both simulation checks, the
receiver against ``mdt_lane_rx`` and the encode table against
``mdt_8b10b_enc``, ran in every run. The setup sweep ran in full (126,391
items, no error, 23 to 34 cycles from the slope to the result, as before).

``make tb-top`` ran on the committed RTL of the other units with this unit
before and after the second cut. Every segment frame of every case left at the
same offset with the same bytes, except three frames that had quality 6
before and now carry the model's segment (``fifth_region`` segment lane 1,
``arrival_orders`` segment lanes 0 and 1, all at S = 5572). The pass and
fail verdicts of the cases did not change. We traced every output of the
unit in ``fifth_region`` in both runs: the regions open at the same times
with the same parameters, and the frames, events, banks and readback are
the same, but the engine results come up to 125 ns earlier, so the result of
chamber 1 is in the store before the release instead of 21 ns after it.
Copies of an intermediate version that took back the new transmitter, the
new setup or the block RAM request FIFO one at a time, or left out the
simulation-only ``mdt_lane_rx``, still gave the earlier results. The old
design with only the new receivers, and the old design with a second,
unused ``mdt_lane_rx``, did not. Since the engines see the same regions at
the same times, we suspect an ordering of simultaneous events elsewhere in
the simulation that the netlist of this unit changes, but this was not
shown. The three frames are therefore a known difference, not a verified
one.

Each planted fault below, made in a copy of the RTL, was caught by a failing
run. The last two rows were run after the second area cut, the three before
them after the first, the others before it. An intermediate version of the
second cut took the running disparity from the code as the
gearbox loaded it. Two characters one cycle apart, which occur once when a
segment lane moves to a new grid, then read the table with the old
disparity, and the encoder check stopped every case of ``make tb-top``. The
unit testbench had not shown it. An intermediate version of the first cut
that loaded the frame bytes only while no frame was being sent failed, on the segment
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
``chr_start`` taken one stage early                 Receiver check
3b/4b sub-block left out of the disparity flip      Encoder check
==================================================  ==============================

After the third area cut the unit testbench ran at start offset 0 with a
shift of 700 ps, with its tuner parameter moved to the shared tuner, and
passed. Its output equals that of the run before the cut line for line
except the times from the K27.7 to ``rgn_open`` (214 to 262 UI against 214
to 265 UI). The testbench starts its frames once both lanes are aligned, and
with the shared tuner the second lane aligns a few cycles later, so every
frame meets the clocks at another phase. The setup sweep ran in full on the
final setup (126,391 items, no error, 23 to 34 cycles). All checks in the
unit, the new result checks among them, ran in every run.

``make tb-top`` ran on the RTL of commit 6aceaac with this unit's files
before and after the cut. Every segment frame of every case left at the same
offset with the same bytes, except eight frames that had quality 6 before
and now carry the model's segment (``bad_crc`` segment lane 1, ``late_hits``
segment lane 1, ``arrival_orders`` segment lanes 1 and 2 at S = 6052, 6532
and 7012), because a result now reaches the frame builder about one
clk_proc and three clk_lane cycles sooner. Eight of sixteen cases pass
(seven before), and 69 of 135 frames are good (61 before).

Each planted fault below, made in a copy of the RTL or of the testbench's
engine model, was run once against the checks added in this cut.

==================================================  ==============================
Fault                                               Caught by
==================================================  ==============================
Engine model changes ``res_hits`` 40 ns after       Result hold check in
``res_valid``                                       ``mdt_trigger_region``
Slots 0 and 1 swapped in the result selection       Release check in
                                                    ``mdt_trigger``
Data byte 0x00 taken as a code error in the         Receiver check
decode stage
Decoded character valid one cycle early             Segment code-error check of
                                                    the testbench, before the
                                                    receiver check had seen 31
                                                    aligned cycles
``chr_start`` taken one stage early                 Nothing, see below
==================================================  ==============================

The lane path now holds ``cut_start`` from one character to the next, and
characters are at least two cycles apart, so ``chr_start`` taken one stage
early is the same value. That fault, caught in the second cut, is
equivalent now.

The earlier opening (record FIFO, early lookup, two root digits from the
square, the slope taken with byte 4 and the request written with the last
digit) was run as follows. ``make tb-trigger`` passed, with ``rgn_open``
177 to 219 UI after the K27.7 against 213 to 265 UI before the change.
Every other figure that its runs print (acceptance times, slot, content and
table checks, swaps, events) is the same as before. The setup sweep ran in
full on the final setup (126,391 items, no error, 18 to 27 cycles from the
slope to the request).

``make tb-top`` ran on the same tree with the trigger files before and
after the change, and the harness output was compared line by line. Every
segment frame left at the same offset, and every frame kept its bytes
except twelve. Eleven had quality 6 before and now carry the model's
segment: ``bad_crc`` segment lane 5 at S = 5817, ``dead_lane`` segment
lane 1 at S = 5812, and ``arrival_orders`` segment lanes 0 to 2 at
S = 5572, 6532 and 7012. One went the other way: in
``four_in_one_crossing`` segment lane 1 at S = 5572 carried the model's
segment before and now has quality 6. The pass and fail verdicts of the
cases did not change (2 of 16 pass), and 52 frames are good against 42.
The frame that got worse was not traced. The second region on the same
pretrigger lane now opens about three crossings sooner, so its history
pass may overlap the last live reads of the first region, which the
matcher alternates with it. That is a guess that no run has shown.

The unit testbench always delivers a record before its request and never
swaps the region table between the two, so it runs only the fast path of
the early lookup. We therefore ran ``mdt_trigger_region`` alone in a short
directed testbench (not in the repository) with FIFO heads driven by hand:
a record followed by its request, a swap of set 3 between a record's early
lookup and its request, and a request whose record was lost ahead of a
record of the next region. It checks the tube ranges and y\ :sub:`ref` at
every ``rgn_open`` against the table bank that ``bank[3]`` shows, and
passes on the final RTL. Each planted fault below was made in a copy of the
RTL and run once.

==================================================  ==============================
Fault                                               Caught by
==================================================  ==============================
Trial value 24 r + 9 of a first root of 3 off by    Setup sweep (34,091 errors)
one
Prepared record kept through a swap of set 3        Directed region test; the unit
                                                    testbench passes
Request matched to the prepared record without      Directed region test; the unit
comparing tag and slot                              testbench passes
==================================================  ==============================

Not covered: a pretrigger lane that loses alignment while frames are
queued, a change of ``pin_ui`` while frames are queued, the register file's
handshake together with this unit, the four-state run and the gate-level
netlist. The routed delays of the result fields from the engines to the
frame builder are not bounded by a run, and no run puts ``rst_proc`` within
three clk_lane cycles of a release. The tuning parked at taps 43 to 120 only, so the ends of the tap
range are covered by the arithmetic above, not by a run. A lane that loses
alignment keeps its segment lanes on the last grid, so queued frames still
leave. If it then locks onto a different character boundary, the grid moves
with it and frames queued before the move may land up to 9 UI off their
time.
