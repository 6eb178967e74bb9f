Lane receivers
==============

Every 480 Mb/s input lane has a receiver of its own: the pad feeds a DELAYF
and an IDDRX2F, which hand four bits per ``clk_lane`` cycle to the fabric. The receiver tunes the delay into the middle of the data eye, finds
the character boundary from the commas and decodes one character at a time.
The 24 chamber lanes are grouped by eight into ``mdt_chamber_rx``, which
deskews the lanes of a chamber on the orbit marker, assembles the hit words
and stamps them. The two pretrigger lanes use ``mdt_lane_rx`` directly. The
8b/10b encoder for the segment lanes and the decoder used here are
``mdt_8b10b_enc`` and ``mdt_8b10b_dec``.

A receiver is built from three modules in ``mdt_lane_rx.v``. The lane path
(``mdt_lane_path``) holds everything that must run at line rate for one lane:
the DELAYF and IDDRX2F, the comma search, the boundary tracking, the tap
mover and the character cut. The tuner (``mdt_lane_tuner``) runs the tap scan
and its arithmetic for up to eight lanes, because tuning is slow and rare. The
decode stage (``mdt_lane_decode``) runs the 8b/10b decoder for one lane or for
two. ``mdt_lane_rx`` is one lane path with its own tuner and decoder, while
``mdt_chamber_rx`` has eight lane paths, one tuner and four decoders.

Bits on the wire are numbered in time order: bit 0 of an IDDRX2F word
(``Q0``) and bit 0 of a 10-bit code group (``a`` of ``abcdei fghj``) are the
earliest.

Lane receiver
-------------

Ports
~~~~~

=================  ====  ===============================================================
Port               Dir   Meaning
=================  ====  ===============================================================
clk_eclk           in    240 MHz edge clock, ECLK of the IDDRX2F
clk_lane           in    120 MHz lane clock, SCLK of the IDDRX2F and all fabric logic
rst_lane           in    Synchronous to ``clk_lane``. Restarts tuning from tap 0.
pad_in             in    Lane input, straight from the LVDS input buffer
chr_valid          out   One decoded character this cycle
chr_data[7:0]      out   Character byte
chr_k              out   Control character
chr_code_err       out   Invalid code group, or a control character other than
                         K28.5, K28.1 and K27.7
chr_disp_err       out   Running-disparity error
chr_start[1:0]     out   Bit of the IDDRX2F word that carried the first bit of the
                         character, see below
aligned            out   Character boundary known, characters are being delivered
ev_realign         out   One-cycle pulse when the boundary moves or is lost
tap[6:0]           out   DELAYF tap in use, 0 to 127, registered in ``clk_lane``
=================  ====  ===============================================================

``tap`` is 0 from reset, and returns to 0 at the edge that pulls LOADN low
when a new scan of the lane starts. It changes by one at a time while the
delay is stepped, two cycles after the rising edge of the MOVE pulse for that
step, and holds between steps. It therefore counts up through the scan, down
during the park move, and by 42 taps in either direction when tracking
recentres the delay. Each tap adds about 25 ps to the input path.

The module has one parameter, ``DWELL_BITS`` (default 9), which sets the scan
dwell per tap to 2\ :sup:`DWELL_BITS` cycles. Testbenches may lower it to
shorten the scan. The local parameter ``RX_LATENCY`` is 9.

Data path and latency
~~~~~~~~~~~~~~~~~~~~~

Each IDDRX2F word is registered into a five-word pipeline. Commas
(``0011111`` or ``1100000`` in the first seven bits of a code group, so K28.5
and K28.1) are searched at all four offsets of the third word. Positions
modulo 10 are kept as phases. A phase is the bit of the third word, counted
modulo 10, at which a boundary lies, so it falls by 4 (mod 10) every cycle as
the words move on. A comma found at offset s is on the boundary when the
boundary phase is s + 6 one cycle later (the comma is registered first), and
loading the boundary from that comma gives phase s + 2 the cycle after. The
lane keeps two phase registers, the boundary and the pending boundary, and
no adder or bit count, which is cheaper than absolute positions.

A character whose boundary falls in the fifth word (boundary phase 2 to 5,
first bit at phase - 2) is cut out of the last 13 bits, then decoded in three
cycles. At most one character can start in a word, so the receiver keeps up
with the line at every character, and a character is delivered 2.5 cycles
after the previous one on average. Two characters come in consecutive cycles
only when the boundary moves.

The output timing is fixed: the first bit of a character is bit
``chr_start`` of the IDDRX2F word captured exactly ``RX_LATENCY`` = 9
``clk_lane`` cycles before the cycle in which ``chr_valid`` is high, whatever
the alignment. For example, if ``chr_valid`` is high in the cycle after edge
109 and ``chr_start`` is 2, the character began with ``Q2`` of the word the
IDDRX2F captured at edge 100. The pretrigger receiver uses this to place a
frame start to one UI. The figure holds for ``mdt_lane_rx``, which has its
own decoder. Inside ``mdt_chamber_rx`` a shared decoder can add up to two
cycles, see below.

Delay tuning
~~~~~~~~~~~~

The DELAYF has 128 taps of about 25 ps, 3.2 ns in total, so the range covers
about 1.5 UI (83 taps per UI). Moving the sampling point across an eye edge
shifts the recovered bit stream by one bit, which moves the comma position
modulo 10. The scan therefore steps the taps upwards and records, at each
tap, whether the lane saw at least two commas and all of them at one position
(a good tap) and which position. Taps are stepped with one MOVE pulse every
four cycles and DIRECTION set two cycles before the pulse.

The tuner scans its lanes in rounds. When it is idle, every lane that asks
for a scan joins a new round. Its DELAYF is loaded to tap 0 and all lanes of
the round are stepped together, so they share the settle and dwell timers.
During the dwell each lane collects its own statistics (comma count, the
phase of the first comma, and whether a later one fell elsewhere). At the end
of the dwell each lane latches them, the tuner notes its bit count and the
lanes take the next step. While that tap settles, the tuner goes through the
lanes of the round one by one, four cycles each, turns each phase into a
position with the bit count, and updates the run of that lane, which is held
in distributed RAM (13 bits a lane). A lane that has found its eye, or reaches tap
127, gets its park move from the tuner and leaves the round. The round ends
when no lane is left in it. A lane that asks for a scan during a round waits
for the next one.

==========================  =================================================
Step                        Time
==========================  =================================================
Settle after each step      32 cycles
Dwell per tap               512 cycles (``DWELL_BITS`` = 9)
One tap, step included      550 cycles, 4.58 µs
Full scan of 128 taps       70,394 cycles to the last dwell, 586.6 µs
Evaluation after a tap      1 + 4 cycles per lane of the tuner (33 for eight)
Park move                   4 cycles per tap, at most 84 taps, all lanes at once
==========================  =================================================

A run is a stretch of good taps with the same position. A run that starts
after a bad tap or a position change has a lower edge. When such a run ends
at a higher edge and is at least 16 taps long, the lane leaves the scan and
the delay is moved back to the middle of the run, ``floor(L / 2) + 1`` taps
below the tap that ended a run of L taps. Because the lane has already made
the next step when it is evaluated, the move is one tap longer. Otherwise the
scan goes on to tap 127 and then parks half a UI (42 taps) from the one edge
it found:

* A run with a lower edge that reaches tap 127 and is longer than 42 taps is
  parked 42 taps above its lower edge.
* A shorter run with a lower edge means that the edge at its start is the
  upper edge of the eye below, so the delay is parked 42 taps below that edge.
* A single run over all 128 taps (no edge at all) is parked at tap 64.
* Anything else, such as a bad last tap, restarts the scan.

The half-UI fallback assumes the nominal 25 ps tap. The stream carries a
comma at least every 29 characters, so a 512-cycle dwell sees at least seven
commas in live traffic as well as in idle.

After parking, the first comma sets the character boundary and ``aligned``
rises. If no comma comes within the miss time (below), the lane asks for a
new scan. Every reset starts a new round from tap 0 for all lanes (LOADN is
held low while ``rst_lane`` is high).

A park position depends only on the statistics of the lane, so it is the same
as with a tuner of its own. The time to lock is not: after a reset, a lane
with an early eye parks as soon as it finds it, but a lane that loses its
boundary while another lane of the chamber is being scanned waits for that
round to end, up to one full scan, before its own scan starts.

Tracking
~~~~~~~~

While aligned, a comma at the expected position clears the miss timer. It
counts ticks of a 32-cycle prescaler shared by the tuner's lanes, so the
miss time is 225 to 256 cycles without a comma on the boundary. A valid
stream has a comma at least every 73 cycles. A comma at another position is only noted, and a second comma at
that same new position moves the boundary there and pulses ``ev_realign``. If the
move is by exactly one bit, slow drift has carried the sampling point over an
eye edge, so the lane moves its delay by 42 taps, onwards in the direction
of the slip when the taps allow it and back otherwise. The lane does this
with its own tap mover, without the tuner. Realignments during
this move do not start another one. When the miss timer runs out, ``aligned``
falls, ``ev_realign`` pulses and the scan restarts.

A single sampling point cannot see an edge coming, so tracking is reactive.
Between the slip and the second comma the characters are cut at the old
boundary. Once the first comma off the boundary has been seen, every
character is marked with ``chr_code_err`` until the boundary is confirmed or
moved, because bytes cut one bit off are valid often enough to make whole
words. Characters between the slip itself and that first comma can still come
out as wrong but valid bytes.

Character checks
~~~~~~~~~~~~~~~~

``chr_code_err`` is set for an invalid code group at either disparity and
for any control character other than K28.5, K28.1 and K27.7 (the chamber and
pretrigger receivers reject the one of these that does not belong to their
lane type). ``chr_disp_err`` is set for a code group that is valid only at
the opposite running disparity. The decoder then takes the disparity the
received code implies. The first character cut after a new boundary is not
judged on disparity, because the running disparity is unknown at that point.
This flag travels with the character through the decoder.

8b/10b encoder and decoder
--------------------------

``mdt_8b10b_enc`` encodes one character per cycle with its own running
disparity, which starts negative after ``rst``.

=============  ====  ==============================================================
Port           Dir   Meaning
=============  ====  ==============================================================
clk, rst       in    Clock and synchronous reset
in_valid       in    Encode ``in_data`` and ``in_k`` at this edge
in_data[7:0]   in    Byte (HGF EDCBA, A in bit 0)
in_k           in    Control character. Only K28.0 to K28.7, K23.7, K27.7, K29.7
                     and K30.7 give valid codes.
out_code[9:0]  out   Code group, bit 0 first on the wire. Valid from the edge that
                     takes ``in_valid``, so the latency is one cycle. Holds while
                     ``in_valid`` is low.
=============  ====  ==============================================================

``mdt_8b10b_dec`` has ports ``clk``, ``rst``, ``in_valid``, ``in_lane``,
``in_code[9:0]`` (bit 0 first on the wire) and ``out_valid``, ``out_lane``,
``out_data[7:0]``, ``out_k``, ``out_code_err``, ``out_disp_err``. Its latency
is three cycles (input register, lookup, check) and it takes one code per
cycle. It keeps one running disparity for each of two lanes, chosen by
``in_lane`` and returned with the result on ``out_lane``. A single lane ties
``in_lane`` low. It looks up both sub-blocks and checks the code at the
disparity the sub-blocks require, so a code is accepted exactly when the
encoder can produce it at the current disparity of its lane.

``mdt_lane_decode`` puts the decoder behind one or two lane paths. With two
lanes, each lane has a hold for one character. A held character goes first
(lane 0 before lane 1), then a new one (lane 0 before lane 1), and a new
character that is not taken is held. A lane cuts at most one character every
two cycles, and two in a row only when its boundary moves, so with boundary
moves at least four cycles apart no character is ever lost and none waits
more than two cycles. Moves that close together need commas less than ten
bits apart, which only garbled input gives. If it happens, the held
character is replaced and the one that replaced it carries ``chr_code_err``.

Chamber receiver
----------------

Ports
~~~~~

=================  ====  ===============================================================
Port               Dir   Meaning
=================  ====  ===============================================================
clk_eclk           in    240 MHz edge clock of the left banks
clk_lane           in    120 MHz left lane clock
rst_lane           in    Synchronous reset. All lanes retune, the live set empties.
lane_in[7:0]       in    The chamber's eight lanes from the LVDS input buffers
chr_tick           out   One character period of the chamber grid
word_valid[7:0]    out   Lane l completed a hit word at this tick
word_data[255:0]   out   Word of lane l in bits ``32 l + 31`` to ``32 l``
stamp[11:0]        out   Arrival stamp of the words of this tick
synced             out   At least one live lane, stamps valid
lane_dead[7:0]     out   Lane outside the live set
ev_word[7:0]       out   Same as ``word_valid``
ev_code_err[7:0]   out   Lane delivered a character with a code error or K27.7
ev_disp_err[7:0]   out   Lane delivered a character with a disparity error
ev_realign[7:0]    out   ``ev_realign`` of the lane receiver
ev_orbit           out   Marker tick, with ``chr_tick``
spy_sel[2:0]       in    Lane for the spy tap
spy_valid          out   Character of lane ``spy_sel``, one cycle after the receiver
spy_char[8:0]      out   ``{is_k, byte}``, taken before the deskew
=================  ====  ===============================================================

All outputs are registered in ``clk_lane`` and every ``ev_`` output is a
one-cycle pulse. Error and realignment events are counted on every aligned
lane, live or not. The parameters are ``DWELL_BITS`` (passed to the lane
receivers) and ``DEAD_CYCLES`` (default 24,576).

Deskew and the character tick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 2p and 2p + 1 share decoder p, so the characters of a pair leave the
decoder on one bus with a valid flag for each lane. A character can reach its
buffer up to two cycles later than it would with a decoder of its own, which
the deskew absorbs like any other skew. Each lane writes its decoded
characters into its own 16-entry buffer in distributed RAM. The lanes that take part in the chamber form the live set.
The read side decides every other cycle, because the head flags are
registered and lag the read pointer by one cycle. A decision reads one
character from every live lane (a chr_tick) when all live lanes have one
waiting. The latest lane therefore sets the pace and the others wait in their
buffers for as many characters as they are early. Ticks come at 48 M per
second on average (two in five cycles), at most one every two cycles, so the
buffers drain again after a wait.

A marker tick is a tick at which more than half of the live lanes read
K28.1. It restarts the stamp and pulses ``ev_orbit``. When any live lane has
K28.1 at its head and every live lane has a character, the read waits one
extra decision (two cycles) so that this majority is counted from registered
flags. The wait must not start before the last live lane has its character,
because the majority is two register stages behind the head flags, and a
marker of the latest lanes would not yet be counted. A live lane that reads
K28.1 at a tick that is not a marker tick is out of step and leaves the live
set at once.

Lanes join at a marker. A lane that is aligned but not live reads and drops
its characters until K28.1 is at the head of its buffer, and then stops
there. When the live set reaches its own marker it waits up to 20 cycles for
aligned lanes that have not yet stopped at theirs, and then makes the marker
tick, which also reads the marker of every stopped lane and takes those lanes
into the live set. With no live lane, the first lane to stop at a marker
starts the same 20-cycle wait, and the marker tick that follows sets
``synced``. A joining lane can be up to 20 cycles (8 characters, 167 ns) later
than the live set. A lane that is earlier waits in its buffer, and gives up
that marker if its buffer reaches 14 entries.

Dead lanes
~~~~~~~~~~

``lane_dead`` is high from reset until a lane first joins. A live lane leaves
the set, and waits for the next marker to rejoin, when any of these happens:

==============================================================  ==================
Condition                                                       Dropped
==============================================================  ==================
``aligned`` low or ``ev_realign`` (the buffer is also flushed)  next cycle
Write into a full buffer                                        next cycle
K28.1 at a tick that is not a marker tick                       at that tick
No K28.1 at two marker ticks in a row                           at the second
No marker tick at all for ``DEAD_CYCLES`` cycles                all live lanes
==============================================================  ==================

No tick is made in the last two cycles before the timeout, because such a
tick would leave the receiver after ``lane_dead`` has already risen for
every lane.

The default timeout of 24,576 cycles is 204.8 µs, 2.3 orbits of 89.1 µs, so a
single lost marker is tolerated and a chamber without markers is dropped
after the second missing one. ``synced`` falls when the live set is empty.
While a marker is missing the stamp keeps counting from the last one, and
because an orbit is 4276.8 characters it can be one crossing off until the
next marker tick.

Word assembly and stamps
~~~~~~~~~~~~~~~~~~~~~~~~

Behind the deskew each live lane collects four data characters into a word,
most significant byte first, and asserts ``word_valid`` at the tick of the
fourth. K28.1 is skipped inside a word. K28.5 inside a word drops the partial
word. A character with a code or disparity error, or K27.7, drops the partial
word and stops assembly until the next K28.5, because the word boundary is
lost. A lane also waits for a K28.5 after it joins.

The stamp follows the character index i from the last marker tick (the
marker is i = 0) as ``floor(5 i / 6) mod 3564``, with a counter modulo 6 and
a stamp that advances on every tick except the one after a multiple of six.
The stamp output belongs to the words of the same tick.

Reset
~~~~~

``rst_lane`` restarts every lane receiver from tap 0, flushes the buffers,
empties the live set and clears the word assembly. Nothing is delivered
until the lanes have retuned, realigned and joined at a marker, which takes
one scan (about 587 µs) plus up to one orbit.

Measured figures
----------------

Resources
~~~~~~~~~

Yosys ``synth_ecp5 -nowidelut`` of each module alone (flattened), with the
DELAYF replaced by a wire and the IDDRX2F by four fabric flops, as for the
timing runs below. The earlier design is the one with a tuner and a decoder
in every lane.

=====================  =========  =====  =======  =====  ========================
Module                 LUT4       CCU2C  DPR16X4  FF     Earlier design
=====================  =========  =====  =======  =====  ========================
mdt_8b10b_dec          131        0      0        57     122 LUT4, 53 FF
mdt_lane_path          155        12     0        92
mdt_lane_tuner (8)     207        30     4        124
mdt_lane_rx            403        42     0        257    384 LUT4, 42 CCU2C,
                                                         225 FF
mdt_chamber_rx         2,514      153    28       2,066  3,635 LUT4, 427 CCU2C,
                                                         24 DPR16X4, 2,654 FF
=====================  =========  =====  =======  =====  ========================

After placement of one chamber, nextpnr counts 3,166 TRELLIS_COMB, 28
TRELLIS_RAMW and 2,066 TRELLIS_FF, against 5,099 TRELLIS_COMB, 24
TRELLIS_RAMW and 2,654 TRELLIS_FF before. The 24 chamber lanes therefore take
about 9,500 TRELLIS_COMB instead of 15,300. That is still above the 8,000
set for this work and the 6,000 that the requirements estimate. A standalone
``mdt_lane_rx`` comes to 533 TRELLIS_COMB (608 before).

The top-level flow maps units without flattening (``-noflatten``). There the
chamber comes to 2,814 LUT4, 217 CCU2C, 28 DPR16X4 and 2,210 FF (3,759, 427,
24 and 2,742 before), because unused outputs of the submodules are not
trimmed. Its parts are then:

==============================  =====  =====  =======  =====
Part of one chamber             LUT4   CCU2C  DPR16X4  FF
==============================  =====  =====  =======  =====
Eight lane paths                1,296  96     0        696
Four decode stages (pairs)      752    0      0        400
Tuner                           207    30     4        124
Deskew, live set, words, spy    551    91     24       926
==============================  =====  =====  =======  =====

A decode stage is the decoder (131 LUT4) and the hold and select of its pair
(57 LUT4).

Timing
~~~~~~

``mdt_chamber_rx`` and ``mdt_lane_rx`` were placed and routed out of context
with nextpnr-ecp5 (LFE5U-85F, speed 8, ``--freq 160``, static placer).
nextpnr refuses a DELAYF that is not driven by a top-level pad, so for these
runs the DELAYF was replaced by a wire and the IDDRX2F by four fabric flops.
All logic in the ``clk_lane`` domain is the real RTL.

==============  ====  ========================  ==================
Module          Seed  clk_lane after routing    Earlier design
==============  ====  ========================  ==================
mdt_chamber_rx  1     166.0 MHz                 169.3 MHz
mdt_chamber_rx  2     172.2 MHz                 169.1 MHz
mdt_chamber_rx  3     167.4 MHz                 166.4 MHz
mdt_lane_rx     1     203.0 MHz
==============  ====  ========================  ==================

The earlier figures are from the previous version of this page. A rerun of
seed 1 on the earlier design gave 167.1 MHz. The longest path is the read decision of the chamber (from
``marker_checked`` through ``tick`` to ``live`` or a read pointer), mostly
routing.

Latency
~~~~~~~

``RX_LATENCY`` is 9 cycles from the IDDRX2F word to ``chr_valid`` of
``mdt_lane_rx``. In the chamber receiver the shared decoder adds 0 to 2
cycles, and a character of the latest live lane reaches ``chr_tick`` 4 or 5
cycles after its decoder output (write, head flag, decision, word stage), and
2 cycles more at a marker tick. Other lanes wait in their buffers for the
latest one. From the last bit of a hit word at the pin to its ``word_valid``
this comes to about 11 to 15 cycles (92 to 125 ns, 3.7 to 5.0 crossings) plus
the lane-to-lane skew, before the ring write of the matcher. The architecture
allows 3 crossings for this step, so the excess has to come out of its
4-crossing margin. Sharing the decoders added up to 0.7 crossings of it.

Bench runs
~~~~~~~~~~

The unit testbench (``make tb-lane``) drives a chamber receiver with eight
serial lanes through the ECP5 cell models at the default dwell. Both of its
cases pass with the shared tuner and decoders (100 checks, none failed).

=============================================  ===============  ===============
Result                                         Earlier design   Shared design
=============================================  ===============  ===============
lane_chamber, words compared (before reset)    26,793, 0 wrong  26,793, 0 wrong
lane_chamber, words compared (after reset)     9,949, 0 wrong   9,947, 0 wrong
Every lane joined after the reset (limit       671.4 µs         671.4 µs
675.8 µs)
Stuck lane dead after it stopped (limit        2.02 µs          1.80 µs
2.33 µs)
lane_drift, words compared                     23,656, 0 wrong  23,656, 0 wrong
lane_drift, realignments of the drifting lane  5                5
Chamber timeout after the last marker tick     24,580 cycles    24,580 cycles
=============================================  ===============  ===============

The join time is set by the orbit marker, so the shorter scan step does not
show. The stuck lane goes earlier because of the shorter miss time.

Two further benches compare the shared decoding with the one-lane form,
character by character:

* ``mdt_8b10b_dec`` with two lanes against two copies of the one-lane
  decoder, on 400,000 random codes over both lanes with gaps. All 2,048
  pairs of disparity and code group were seen on lane 0, and 350,054 outputs
  matched. A decoder that used the disparity of lane 0 for both lanes gave
  33,315 mismatches.
* ``mdt_lane_decode`` for a pair against one per lane, with cut times from
  rotating phases and random boundary moves at least four cycles apart.
  249,419 characters matched in content and order, none more than two cycles
  late. With moves two cycles apart the bench fails, as expected.

The lane bench of the earlier design (one ``mdt_lane_rx``) was rerun with
its own tuner and decoder. It sends 200,000 characters (4.2 ms) with a
700 ps phase offset, K28.1 every 4277 characters, words in bursts of up to
seven, a single-bit error about every 5,000 characters after the first
60,000, a 2.5 ns drift ramp at 2 ps/µs, and a reset at character 120,000. For
every character it checks the data and that its first bit lies in bit
``chr_start`` of the word captured ``RX_LATENCY`` cycles earlier.

=============================================  ===============  ===============
Result                                         Earlier design   Shared design
=============================================  ===============  ===============
Alignment after reset release                  588 µs, 589 µs   587 µs, 588 µs
Park tap, first and second lock                114, 98          114, 98
Characters delivered                           143,380          143,477
Wrong characters without a bit error nearby    0                0
Errors flagged near the injected bit errors    41               41
Slips over an eye edge, realignments           3, 3             3, 3
Characters cut at the old boundary at slips    17               17
Characters lost at the slips                   1, 3 and 12      1, 3 and 12
=============================================  ===============  ===============

The earlier chamber bench, with ``DWELL_BITS`` = 7 and a lane that stops its
markers, has not been rerun on this design.

Known limitations
-----------------

* The 24 chamber lanes take about 9,500 TRELLIS_COMB, above the 8,000 aimed
  for and the 6,000 of the requirements. The four decoders of a chamber
  (about 750 LUT4 with their holds) are the largest remaining block. We
  estimate that decoding from a ROM in one EBR per pair of lanes (both ports,
  16 bits for each code group with the error flags for either disparity)
  would leave about 5 LUT4 per lane and bring the 24 lanes to about 7,400. It needs 12
  EBRs that the plan does not give the lane receivers, so it is a change to
  the plan and has not been built.
* A lane that loses its boundary while its tuner runs a round waits for that
  round to end before its own scan starts, so its relock can take up to two
  scans (about 1.2 ms) instead of one.
* Under garbled input that moves a boundary twice within four cycles, a
  shared decoder can lose a character, which is then reported as a code
  error on the character that replaced it.
* Drift tracking is reactive, as described above. Each slip loses some
  characters, and a word whose bytes were cut at the old boundary before the
  first off-boundary comma can still pass as valid.
* The one-edge fallback parks 42 taps from the edge, which assumes 25 ps
  taps. A slower or faster delay line puts the park point off centre by 42
  times the tap error.
* Partial words dropped by K28.5 or by an error are not counted, because
  ``mdt_chamber_rx`` has no output for them.
* The cell models have ideal edges and no jitter, so bad taps (unstable
  commas) never occur in the benches and the scan paths that handle them
  have not run. The timing figure uses stand-ins for DELAYF and IDDRX2F, so
  the pad-to-IOLOGIC placement and the edge-clock path are only checked in a
  full-chip run.
* Not exercised by the benches so far: the stray-marker rule, the buffer
  give-up at 14 entries, the spy tap, a scan round that a lane joins while
  other lanes of the chamber are tracking, and the restart from a bad last
  tap.
