Lane receivers
==============

Every 480 Mb/s input lane goes through its own ``mdt_lane_rx``: the pad feeds
a DELAYF and an IDDRX2F, which hand four bits per ``clk_lane`` cycle to the
fabric. The receiver tunes the delay into the middle of the data eye, finds
the character boundary from the commas and decodes one character at a time.
The 24 chamber lanes are grouped by eight into ``mdt_chamber_rx``, which
deskews the lanes of a chamber on the orbit marker, assembles the hit words
and stamps them. The two pretrigger lanes use ``mdt_lane_rx`` directly. The
8b/10b encoder for the segment lanes and the decoder used here are
``mdt_8b10b_enc`` and ``mdt_8b10b_dec``.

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

``tap`` is 0 from reset and at every restart of the scan (the cycle after
LOADN goes low). It changes by one at a time while the delay is stepped,
two cycles after the rising edge of the MOVE pulse for that step, and holds
between steps. It therefore counts up through the scan, down during the park
move, and by 42 taps in either direction when tracking recentres the delay.
Each tap adds about 25 ps to the input path.

The module has one parameter, ``DWELL_BITS`` (default 9), which sets the scan
dwell per tap to 2\ :sup:`DWELL_BITS` cycles. Testbenches may lower it to
shorten the scan. The local parameter ``RX_LATENCY`` is 9.

Data path and latency
~~~~~~~~~~~~~~~~~~~~~

Each IDDRX2F word is registered into a five-word pipeline. A free-running
count gives the position of every bit modulo 10. Commas (``0011111`` or
``1100000`` in the first seven bits of a code group, so K28.5 and K28.1) are
searched at all four offsets of the third word, and their position modulo 10
is what both the tuner and the aligner use. A character whose boundary falls
in the fifth word is cut out of the last 13 bits, then decoded in three
cycles. At most one character can start in a word, so the receiver keeps up with the
line at every character, and a character is delivered 2.5 cycles after the
previous one on average.

The output timing is fixed: the first bit of a character is bit
``chr_start`` of the IDDRX2F word captured exactly ``RX_LATENCY`` = 9
``clk_lane`` cycles before the cycle in which ``chr_valid`` is high, whatever
the alignment. For example, if ``chr_valid`` is high in the cycle after edge
109 and ``chr_start`` is 2, the character began with ``Q2`` of the word the
IDDRX2F captured at edge 100. The pretrigger receiver uses this to place a
frame start to one UI.

Delay tuning
~~~~~~~~~~~~

The DELAYF has 128 taps of about 25 ps, 3.2 ns in total, so the range covers
about 1.5 UI (83 taps per UI). Moving the sampling point across an eye edge
shifts the recovered bit stream by one bit, which moves the comma position
modulo 10. The tuner therefore scans the taps upwards and records, at each
tap, whether it saw at least two commas and all of them at one position (a
good tap) and which position. Taps are stepped with one MOVE pulse every four
cycles and DIRECTION set two cycles before the pulse.

==========================  =================================================
Step                        Time
==========================  =================================================
Settle after each step      32 cycles
Dwell per tap               512 cycles (``DWELL_BITS`` = 9)
One tap, step included      551 cycles, 4.59 µs
Full scan of 128 taps       70,530 cycles, 588 µs
Park move                   4 cycles per tap, at most 127 taps
==========================  =================================================

A run is a stretch of good taps with the same position. A run that starts
after a bad tap or a position change has a lower edge. When such a run ends
at a higher edge and is at least 16 taps long, the scan stops and the delay
is moved back to the middle of the run (``floor(L / 2) + 1`` taps down for a
run of L taps). Otherwise the scan goes on to tap 127 and then parks half a
UI (42 taps) from the one edge it found:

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
rises. If no comma comes within 255 cycles, the scan restarts. Every reset
starts a new scan from tap 0 (LOADN is held low while ``rst_lane`` is high).

Tracking
~~~~~~~~

While aligned, a comma at the expected position clears a 255-cycle miss
timer. A comma at another position is only noted, and a second comma at
that same new position moves the boundary there and pulses ``ev_realign``. If the
move is by exactly one bit, slow drift has carried the sampling point over an
eye edge, so the tuner moves the delay by 42 taps, onwards in the direction
of the slip when the taps allow it and back otherwise. Realignments during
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
received code implies. The first character after a new boundary is not
judged on disparity, because the running disparity is unknown at that point.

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

``mdt_8b10b_dec`` has ports ``clk``, ``rst``, ``in_valid``, ``in_code[9:0]``
(bit 0 first on the wire) and ``out_valid``, ``out_data[7:0]``, ``out_k``,
``out_code_err``, ``out_disp_err``. Its latency is three cycles (input
register, lookup, check) and it takes one code per cycle. It looks up both
sub-blocks and checks the code at the disparity the sub-blocks require, so a
code is accepted exactly when the encoder can produce it at the current
disparity.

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

Each lane writes its decoded characters into its own 16-entry buffer in
distributed RAM. The lanes that take part in the chamber form the live set.
The read side decides every other cycle, because the head flags are
registered and lag the read pointer by one cycle. A decision reads one
character from every live lane (a chr_tick) when all live lanes have one
waiting. The latest lane therefore sets the pace and the others wait in their
buffers for as many characters as they are early. Ticks come at 48 M per
second on average (two in five cycles), at most one every two cycles, so the
buffers drain again after a wait.

A marker tick is a tick at which more than half of the live lanes read
K28.1. It restarts the stamp and pulses ``ev_orbit``. When any live lane has
K28.1 at its head, the read waits one extra decision (two cycles) so that
this majority is counted from registered flags. A live lane that reads K28.1
at a tick that is not a marker tick is out of step and leaves the live set at
once.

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
one scan (at most 588 µs) plus up to one orbit.

Measured figures
----------------

Resources
~~~~~~~~~

Yosys ``synth_ecp5 -nowidelut``, counts per instance:

=====================  ======  =====  ===========  ====
Module                 LUT4    CCU2C  DPR16X4      FF
=====================  ======  =====  ===========  ====
mdt_8b10b_enc          56      0      0            11
mdt_8b10b_dec          122     0      0            53
mdt_lane_rx            385     42     0            225
mdt_chamber_rx         3,659   427    24           2,654
Chamber, per lane      457     53     3            332
=====================  ======  =====  ===========  ====

The lane receiver figure includes its decoder. After placement nextpnr
counts 5,123 TRELLIS_COMB, 24 TRELLIS_RAMW and 2,654 TRELLIS_FF for one
chamber, so the 24 chamber lanes take about 15,300 TRELLIS_COMB. This is
well over the 6,000 LUTs that the requirements estimate for the lane
receivers. Most of it is per-lane control: the tap scan and its park
arithmetic, the comma search at four offsets, the 10-bit extraction mux and
the decoder tables.

Timing
~~~~~~

``mdt_chamber_rx`` was placed and routed out of context with nextpnr-ecp5
(LFE5U-85F, speed 8, ``--freq 160``, static placer). nextpnr refuses a
DELAYF that is not driven by a top-level pad, so for this run the DELAYF was
replaced by a wire and the IDDRX2F by four fabric flops. All logic in the
``clk_lane`` domain is the real RTL.

====  ========================
Seed  clk_lane after routing
====  ========================
1     169.3 MHz
2     169.1 MHz
3     166.4 MHz
4     173.0 MHz
5     169.8 MHz
====  ========================

Latency
~~~~~~~

``RX_LATENCY`` is 9 cycles from the IDDRX2F word to ``chr_valid``. In the
chamber receiver a character of the latest live lane reaches ``chr_tick``
4 or 5 cycles after its ``chr_valid`` (write, head flag, decision, word
stage), and 2 cycles more at a marker tick. Other lanes wait in their buffers
for the latest one. From the last bit of a hit word at the pin to its
``word_valid`` this comes to about 11 to 13 cycles (92 to 108 ns, 3.7 to 4.3
crossings) plus the lane-to-lane skew, before the ring write of the matcher.
The architecture allows 3 crossings for this step, so the excess has to come
out of its 4-crossing margin.

Bench runs
~~~~~~~~~~

Both benches drive the receivers with the project's encoder and the ECP5
cell models, and compare every delivered character or word with what was
sent.

The lane bench sends 200,000 characters (4.2 ms) with a 700 ps phase offset,
K28.1 every 4277 characters, words in bursts of up to seven, a single-bit
error about every 5,000 characters after the first 60,000, a 2.5 ns drift
ramp at 2 ps/µs, and a reset at character 120,000. For every character it
checks the data and that its first bit lies in bit ``chr_start`` of the word
captured ``RX_LATENCY`` cycles earlier.

=============================================  ===========================
Result                                         Value
=============================================  ===========================
Alignment after reset release                  588 µs and 589 µs
Characters delivered                           143,380
Wrong characters without a bit error nearby    0
Errors flagged near the injected bit errors    41
Slips over an eye edge, realignments           3, 3
Characters cut at the old boundary at slips    17
Characters lost at the slips                   1, 3 and 12
=============================================  ===========================

The chamber bench runs eight lanes for 70,000 characters (1.46 ms) with
``DWELL_BITS`` = 7, random skews of 0 to 40 UI, lane 1 with bit errors,
lane 3 with a drift ramp, lane 6 that stops sending markers after character
40,000, and lane 7 silent. Every word must match the next words sent on its
lane, with its stamp computed from the transmitted marker.

====  =================================  ==========  =========  =======  =====
Lane  Condition                          Words sent  Delivered  Skipped  Wrong
====  =================================  ==========  =========  =======  =====
0     clean, joined at the first marker  15,952      14,966     0        0
1     bit errors, joined at the second   15,971      13,982     24       0
2     clean, joined at the second        15,954      13,993     0        0
3     drift, joined at the third         15,939      12,668     334      0
4     clean, joined at the second        15,944      13,987     0        0
5     clean, joined at the third         15,973      13,035     0        0
6     markers stop at character 40,000   15,981      9,787      0        0
7     silent                             15,938      0          0        0
====  =================================  ==========  =========  =======  =====

Lanes join at the first marker after their own scan ends, which is why the
delivered counts differ. The run had 16 marker ticks and 65,512 ticks in
174,493 cycles, and every delivered word carried the right stamp. Lane 6 was
dropped at the second marker tick without its marker (980 µs). Lane 3 slipped
at 1,039 µs, left the live set, realigned twice during the recentring move
and rejoined at the next marker (1,069 µs). Lane 7 never joined.

A second run with ``DEAD_CYCLES`` = 12,000 stops the markers on every lane
after character 20,000. The live set was dropped 100.0 µs after the last
marker tick and ``synced`` fell. Between the missing marker and the drop, the
stamps ran on from the last marker and came out one crossing high for part of
the orbit (139 words), because an orbit is 4276.8 characters and the count is
not restarted without a marker.

Known limitations
-----------------

* The LUT count is about two and a half times the estimate in the
  requirements. Sharing one scan engine between the eight lanes of a chamber,
  and keeping only the tracking per lane, is the obvious way down. It has not
  been tried.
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
  give-up at 14 entries and the spy tap.
