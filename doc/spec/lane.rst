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

A receiver is built from modules in ``mdt_lane_rx.v``. The lane core
(``mdt_lane_core``) holds everything that must run at line rate for one lane:
the DELAYF and IDDRX2F, the comma search, the boundary tracking and the
character cut. The scan (``mdt_lane_scan``) runs the tap scan and its
arithmetic for up to eight lanes, because tuning is slow and rare. A single
lane moves its taps itself. ``mdt_lane_path`` and ``mdt_lane_tuner`` wrap the
two for single lanes, with the tap mover in the lane. ``mdt_lane_rx`` is one
such lane path with its own tuner and a decoder in logic
(``mdt_lane_decode`` around ``mdt_8b10b_dec``). ``mdt_chamber_rx`` has eight
lane cores, one scan, one tap mover shared by its lanes and four decode tables
in block RAM, each read by two lanes through its two ports.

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

The character outputs (``chr_data``, ``chr_k``, the two error flags and
``chr_start``) are defined only in cycles with ``chr_valid`` high.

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

A phase p is held in four bits as its parity and a code of p / 2. The codes
of p / 2 = 0 to 4 are 001, 111, 100, 011 and 110, chosen so that the step by
4 bits, which takes p / 2 down by 2 (mod 5), is a shift with a NAND of the
two upper bits as the new low bit. The parity never changes between loads.
Nothing outside the lane looks at a phase except for equality, so the tuner
compares the codes as they are. With this code the cut happens when the
upper code bit is set and the two lower bits are equal (p = 2 to 5), and the
start bit p - 2 has the parity as its low bit and the inverted middle code
bit as its high bit.

Two rules keep the loads simple. A comma that arrives on the boundary loads
the value the phase would rotate to anyway, so the boundary is loaded from
every comma outside tracking and from every comma on or confirming the
boundary while tracking. The pending boundary is loaded from every comma,
because it only counts while a pending comma waits and every comma that sets
pending also loads it.

A character whose boundary falls in the fifth word (boundary phase 2 to 5,
first bit at phase - 2) is cut out of the last 13 bits. ``mdt_lane_rx``
registers it and decodes it in three more cycles. At most one character can
start in a word, so the receiver keeps up with the line at every character,
and a character is delivered 2.5 cycles after the previous one on average.
Two characters come in consecutive cycles only when the boundary moves.

The output timing is fixed: the first bit of a character is bit
``chr_start`` of the IDDRX2F word captured exactly ``RX_LATENCY`` = 9
``clk_lane`` cycles before the cycle in which ``chr_valid`` is high, whatever
the alignment. For example, if ``chr_valid`` is high in the cycle after edge
109 and ``chr_start`` is 2, the character began with ``Q2`` of the word the
IDDRX2F captured at edge 100. The pretrigger receiver uses this to place a
frame start to one UI. The figure holds for ``mdt_lane_rx``. Inside
``mdt_chamber_rx`` the decode takes two cycles less, see below.

Delay tuning
~~~~~~~~~~~~

The DELAYF has 128 taps of about 25 ps, 3.2 ns in total, so the range covers
about 1.5 UI (83 taps per UI). Moving the sampling point across an eye edge
shifts the recovered bit stream by one bit, which moves the comma position
modulo 10. The scan therefore steps the taps upwards and records, at each
tap, whether the lane saw at least two commas and all of them at one position
(a good tap) and which position. Taps are stepped with one MOVE pulse every
four cycles and DIRECTION set two cycles before the pulse.

The tuner scans its lanes in rounds. When it is idle, every lane that asks for
a scan joins a new round. Its DELAYF is loaded to tap 0 and all lanes of the
round are stepped together, so they share the settle and dwell timers. During
the dwell each lane collects its own statistics (comma count, the phase of the
latest comma, and whether a comma fell elsewhere than the one before it). At
the end of the dwell each lane latches them and the lanes take the next step.
While that tap settles, the tuner goes through the lanes of the round one by
one, four cycles each, and updates the run of that lane, which is held in
distributed RAM (13 bits a lane). A phase falls by 4 (mod 10) every cycle, so
the phases of one lane can be compared from tap to tap as they are when a tap
takes a multiple of five cycles. The step is stretched by up to four cycles to
make it so (not at all for ``DWELL_BITS`` = 9). A lane that has found its eye,
or reaches tap 127, gets its park move from the tuner and leaves the round.
The round ends when no lane is left in it. A lane that asks for a scan during
a round waits for the next one.

==========================  =================================================
Step                        Time
==========================  =================================================
Settle after each step      32 cycles
Dwell per tap               512 cycles (``DWELL_BITS`` = 9)
One tap, step included      550 cycles, 4.58 µs
Full scan of 128 taps       70,394 cycles to the last dwell, 586.6 µs
Evaluation after a tap      1 + 4 cycles per lane of the tuner (33 for eight)
Park move                   4 cycles per tap, at most 84 taps
==========================  =================================================

A single lane makes its park move at once. In the chamber the moves wait for
the shared tap mover, see below.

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
of the slip when the taps allow it and back otherwise. Onwards up is allowed
from tap 85 down, onwards down from tap 42 up. The tuner is not involved.
Realignments during this move do not start another one. When the miss timer
runs out, ``aligned`` falls, ``ev_realign`` pulses and the scan restarts.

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
``in_lane`` low. A code is accepted exactly when the encoder can produce it
at the current disparity of its lane.

The lookup is ``mdt_8b10b_table``, an 18-bit entry for each of the 1024 code
groups. Everything in the entry depends on the code group alone. A code that
is valid at one disparity only is checked at that disparity, and every other
code is valid at both or at neither, so the code error needs no disparity.
The check stage then picks the disparity error for the running disparity of
the lane and updates it. A wrong code still sets the disparity it carries.

=====  ==========================================================
Bits   Entry
=====  ==========================================================
7:0    Byte (HGF EDCBA)
8      Control character
9      Code error
10     Disparity error when the running disparity is positive
11     Disparity error when the running disparity is negative
12     The code leaves the running disparity positive
13     The code leaves the running disparity negative
14     K28.5
15     K28.1
16     Control character other than K28.5, K28.1 and K27.7
17     Code error, or control character other than K28.5 and K28.1
=====  ==========================================================

With the parameter ``BLOCK_RAM`` at 0 the table is logic (``mdt_8b10b_dec``
uses it so). With 1 it is one DP16KD in 1024 x 18 mode with two read ports,
as in the chamber receiver. Both forms register the entry once. The block RAM
contents are the constant ``TABLE`` in ``mdt_8b10b_dec.v``, written by
``flow/decode_table.py`` from the same rules as the function
``table_entry``. We keep the constant because yosys needs about 16 minutes to
evaluate the function for all 1024 codes. Every simulation compares the two
at time zero and stops with an error if they differ.

Chamber receiver
----------------

Ports
~~~~~

=================  ====  ===============================================================
Port               Dir   Meaning
=================  ====  ===============================================================
clk_eclk           in    240 MHz edge clock of the left banks
clk_lane           in    120 MHz left lane clock
rst_lane           in    Synchronous reset. All lanes retune.
rst_words          in    Copy of ``rst_lane`` from its own flop, for the decode, the
                         buffers, the live set and the word stages, which empty.
lane_in[7:0]       in    The chamber's eight lanes from the LVDS input buffers
chr_tick           out   One character period of the chamber grid
word_valid[7:0]    out   Lane l completed a hit word at this tick
word_data[255:0]   out   Word of lane l in bits ``32 l + 31`` to ``32 l``, valid with
                         ``word_valid``
stamp[11:0]        out   Arrival stamp of the words of this tick
stamp_step[1:0]    out   Step of ``stamp`` from the previous tick's stamp, with
                         ``chr_tick``: 0 same, 1 one on, 2 two on (3562 to 0), 3 other
synced             out   At least one live lane, stamps valid
lane_dead[7:0]     out   Lane outside the live set
ev_word[7:0]       out   Same as ``word_valid``
ev_code_err[7:0]   out   Lane delivered a character with a code error or K27.7
ev_disp_err[7:0]   out   Lane delivered a character with a disparity error
ev_realign[7:0]    out   ``ev_realign`` of the lane receiver
ev_orbit           out   Marker tick, with ``chr_tick``
spy_sel[2:0]       in    Lane for the spy tap
spy_valid          out   Character of lane ``spy_sel``, one cycle after its registered
                         table entry. A new ``spy_sel`` applies one cycle later.
spy_char[8:0]      out   ``{is_k, byte}``, taken before the deskew
=================  ====  ===============================================================

All outputs are registered in ``clk_lane`` and every ``ev_`` output is a
one-cycle pulse. Error and realignment events are counted on every aligned
lane, live or not. The parameters are ``DWELL_BITS`` (passed to the lane
receivers) and ``DEAD_CYCLES`` (default 24,576).

Shared tap mover
~~~~~~~~~~~~~~~~

The eight lanes of a chamber share one tap mover. Scan steps do not wait for
it: every lane of the round gets the MOVE pulse of a step two and three
cycles after the tuner's step, as from a mover of its own. Park and recentre
moves are queued. A lane asks for its move with a flag that its park load or
its recentre sets and the end of its move clears. The mover takes the lowest
lane that asks, steps it one tap every four cycles in the direction it sets
itself (see below), and then takes the next. The park steps of each lane are kept
in distributed RAM until its turn, and a recentre is always 42 taps. A lane
stays in its park or recentre state until its move ends. A lane that gives
up during a recentre asks for a new scan only after the move, so a move is
never cut short.

With the mover free, a move starts one cycle later than with a mover of the
lane's own. Otherwise it waits for the moves ahead of it. Several lanes can
park at the end of a round, and the last of eight then waits up to
7 × (84 × 4 + 1) = 2,359 cycles (19.7 µs) for its turn. A recentre that
comes during a park waits the same way, with its sampling point still near
the edge it has crossed. Both add little to a lock that takes one scan of
587 µs. Lower lanes go first, so a lane can wait longer if a lower lane asks
again before its turn, which takes a second slip of that lane.

The lanes keep no tap count. A parked lane stands at a tap the tuner knows
(the tap of the round less the park steps), and after that it moves only by
whole half UIs of 42 taps. So the tuner hands the mover two numbers with the
park, the half UIs below the tap (tap / 42, 0 to 3) and whether the rest
(tap mod 42) is 2 or more. The mover keeps this zone for each lane in
distributed RAM and sets the direction of every move itself. A park moves
down. For a recentre the lane reports only whether the boundary slipped up.
The mover then goes onwards in that direction when the taps allow it, that is
up from a tap of 85 or less and down from a tap of 42 or more, and back
otherwise. The tap is above 85 when the half UIs are 3, or 2 with a rest of 2
or more, and it is 42 or more when they are not 0. This is exactly the rule
of a lane with a tap count. The direction is registered in the first cycle of the move,
one cycle before its first MOVE pulse, and the zone moved by one half UI is
written back a cycle later (two if a park is written in that cycle, which has
the write port first). The park's zone is registered once before it is
written, a cycle after ``park_load``, which is long before that lane can ask
for a recentre. A lane drives DIRECTION from the mover's direction
while it is outside a scan round, and low in a round, so scan steps go up.
The ``tap`` output of a lane core is 0 in the chamber, which never used it.

Deskew and the character tick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 2p and 2p + 1 read decode table p in block RAM, each through a port
of its own. The cut code group goes straight to the address of the table, and
the entry is registered once in the fabric, because the block RAM output
comes about 4.1 ns after the clock and leaves too little of the cycle for the
checks behind it. The next cycle checks the disparity and sorts the
character into one of four classes:

======  ===============================================================
Class   Character
======  ===============================================================
error   Code or disparity error, control character other than K28.5 and
        K28.1, or cut while a boundary move was pending
idle    K28.5
marker  K28.1
data    Any data character
======  ===============================================================

Each lane writes the class and the byte of its characters into its own
16-entry buffer in distributed RAM. We count the fill of a buffer in a
register of its own, so the two pointers only have to agree with each other.
They step through the 16 addresses as a 4-bit shift register with one
feedback LUT. The lanes that take part in the chamber form the live set.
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
fourth. The bytes are shifted into ``word_data`` as they come, so
``word_data`` holds the word only at that tick and until the next one. K28.1
is skipped inside a word. K28.5 inside a word drops the partial word. A
character of the error class drops the partial word and stops assembly until
the next K28.5, because the word boundary is lost. A lane also waits for a K28.5 after it joins.

The stamp follows the character index i from the last marker tick (the
marker is i = 0) as ``floor(5 i / 6) mod 3564``, with a counter modulo 6 and
a stamp that advances on every tick except the one after a multiple of six.
The stamp output belongs to the words of the same tick.

The receiver also sends the step of the stamp from the stamp of the previous
tick (``stamp_step``), so the matcher does not compare stamps in the tick.
A tick that is not a marker tick steps by one or repeats the stamp, as the
grid says. A marker tick sets the stamp to 0, which is the same stamp from
0, one on from 3563, two on from 3562 (the orbit wrap that skips 3563, the
normal case) and a break from any other stamp. The step is decided in the
tick stage, a cycle before the stamp leaves, from compares of the stamp that
are one cycle late. They have settled by the next tick, since ticks are at
least two cycles apart.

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

Each module was mapped alone with yosys ``synth_ecp5 -nowidelut``
(flattened, DELAYF and IDDRX2F as device cells) and packed with
``nextpnr-ecp5 --out-of-context --pack-only``. nextpnr refuses a DELAYF that
is not driven by a top-level pad, so the packed runs use stand-ins. The
DELAYF becomes a wire whose LOADN, MOVE and DIRECTION inputs are kept, so
the logic behind them stays, and the IDDRX2F becomes four fabric flops on
each clock (64 of the chamber's packed FF). Cells count a CCU2C as two and a
TRELLIS_DPR16X4 as six. The earlier design is that of the previous round.

==============  ======  =====  =======  ======  =====  =====  ===============
Module          LUT4    CCU2C  DPR16X4  DP16KD  FF     Cells  Earlier cells,
                                                              FF
==============  ======  =====  =======  ======  =====  =====  ===============
mdt_8b10b_dec   143     0      0        0       49     143    143, 49
mdt_lane_rx     366     32     0        0       234    430    462, 234
mdt_chamber_rx  1,498   72     31       4       1,445  1,828  2,102, 1,482
==============  ======  =====  =======  ======  =====  =====  ===============

==============  ============  ==========  ============  ==================
Module          TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  Earlier COMB, FF
==============  ============  ==========  ============  ==================
mdt_lane_rx     460           241         0             490, 241
mdt_chamber_rx  1,905         1,508       31            2,168, 1,545
==============  ============  ==========  ============  ==================

Packed, a chamber takes 263 TRELLIS_COMB (12 %) less than before, but still
15 % more than the 1,650 set for this work. The flip-flops went down by 37
only, because most of them hold data that the ports and the deskew need
(256 for ``word_data``, 80 for the buffer heads, 128 for the registered
table entries).

Mapped without flattening (``-noflatten``), as the top-level flow does, the
chamber comes to 1,880 cells and 1,452 FF, against 2,144 and 1,489 before,
so the 24 chamber lanes take 5,640 cells against the 6,000 of the
requirements. The parts are:

==============================  ======  =====  ===============  =====
Part of one chamber             Cells   FF     Earlier cells    FF
==============================  ======  =====  ===============  =====
Eight lane cores                768     456    1,008            488
Tuner                           257     109    275              114
Checks, deskew, words, spy,     855     887    861              887
shared tap mover
==============================  ======  =====  ===============  =====

Most of the cut is in the lane core, from 126 to 96 LUT4. Its states are
one-hot flags with the transitions written out, the phases use the code
described under the data path, the boundary and pending phases load under
the two simpler rules given there, and the first-character flag comes from
``boundary_new`` alone. The tap zone and the recentre direction moved from
the lanes into the mover, which keeps the zones in one more DPR16X4. The
tuner hands the index of the lane it parks, which the mover used to encode
from ``park_load``, and the lane's own park state tells the mover whether a
move is a park, which replaced a flag per lane. The word assembly lets the
byte count run while a lane hunts for an idle, because the idle that ends
the hunt clears it, and the 20-cycle wait for joining lanes is counted by a
5-bit shift-register sequence instead of a binary counter.

The largest parts left in a chamber are the character cut (22 LUT4 a
lane), the comma search (about 16 LUT4 a lane), the deskew buffers (three
DPR16X4 and a 5-bit fill count a lane), the tuner and the spy tap, which
takes 43 TRELLIS_COMB and 26 FF (measured by tying its outputs low).

Timing
~~~~~~

``mdt_chamber_rx`` and ``mdt_lane_rx`` were placed and routed out of context
with nextpnr-ecp5 (LFE5U-85F, speed 8, ``--freq 160``, static placer), with
the stand-ins for DELAYF and IDDRX2F described above. All logic in the
``clk_lane`` domain is the real RTL.

==============  ====  ======================  ====================
Module          Seed  clk_lane after routing  Earlier design
==============  ====  ======================  ====================
mdt_chamber_rx  1     178.5 MHz               168.6 MHz
mdt_chamber_rx  2     180.5 MHz               181.5 MHz
mdt_chamber_rx  3     166.1 MHz               not run
mdt_lane_rx     1     175.9 MHz               168.0 MHz
==============  ====  ======================  ====================

Every run passes 160 MHz, the lowest by 4 %. The longest paths of the
chamber are the mover's pick of the next lane into its step count with
seed 1, ``marker_checked`` through the decision into a fill counter with
seed 2, and the park zone from the tuner into the mover's zone RAM with
seed 3. Routing takes 63 to 74 % of them. That of ``mdt_lane_rx`` runs from
the decoder input register into the table, as before.

The block RAM output arrives 4.1 ns after the clock (the speed-8 figure of a
DP16KD without output register), which is why the table entry is registered
in the fabric before the checks.

Latency
~~~~~~~

``RX_LATENCY`` is 9 cycles from the IDDRX2F word to ``chr_valid`` of
``mdt_lane_rx``. In the chamber receiver the cut code group addresses the
table directly, so a character is written into its buffer 7 cycles after the
IDDRX2F word that carried its first bit. A character of the latest live lane
then reaches ``chr_tick`` 4 or 5 cycles later (write, head flag, decision,
word stage), and 2 cycles more at a marker tick. Other lanes wait in their
buffers for the latest one. None of this changed in this round, see the
bench runs below.

Measured in the ``lane_chamber`` case of ``make tb-lane`` before its reset
(26,793 words), from the end of the last bit of a word on the latest lane of
the chamber at its pin to the ``chr_tick`` of that word, the latency is
83.2 to 108.3 ns (10.0 to 13.0 cycles of ``clk_lane``). That is 3.3 to 4.3 crossings before the ring write of the
matcher. The architecture allows 3 crossings for this step, so the excess
still has to come out of its 4-crossing margin. The matcher closes a region
on the arrival stamps, so no constant downstream depends on this latency.

Bench runs
~~~~~~~~~~

The unit testbench (``make tb-lane``) drives a chamber receiver with eight
serial lanes through the ECP5 cell models at the default dwell. Both of its
cases pass (100 checks, none failed). Its log of every tick, word, stamp,
event and change of the live set, each with its time in ps, is identical
byte for byte to that of the earlier design in both cases (115,438 lines in
``lane_chamber``), so every figure below holds for both:

=============================================  ===============
Result                                         Both designs
=============================================  ===============
lane_chamber, words compared (before reset)    26,795, 0 wrong
lane_chamber, words compared (after reset)     9,949, 0 wrong
Every lane joined after the reset (limit       671.4 µs
675.8 µs)
Stuck lane dead after it stopped (limit        1.80 µs
2.33 µs)
lane_drift, words compared                     23,656, 0 wrong
lane_drift, realignments of the drifting lane  5
Chamber timeout after the last marker tick     24,580 cycles
=============================================  ===============

Two faults were planted in copies of the new mover to see what catches
them. With the recentre direction inverted, the drifting lane of
``lane_drift`` realigns 2 times instead of 5, and with the zone moved the
wrong way after a recentre its log differs in 209 lines. In both cases
every check of the testbench still passes, because none of them looks at
the direction of a recentre. Only the comparison of the logs with those of
the earlier design caught the two faults.

``mdt_8b10b_dec`` is unchanged. A separate bench compared it with the
decoder in logic that came before the block RAM table, output by output, on
2,000,000 random codes over both lanes with gaps and rare resets, followed by
every code group on both lanes after a code that leaves each disparity. All
4,096 combinations of lane, disparity and code group were seen, and
1,737,209 outputs matched. With the two disparity error bits of the table
swapped, the same bench gave 134,137 mismatches. The check of ``TABLE``
against ``table_entry`` was seen to stop a simulation with one entry changed.

A single-lane bench drives one ``mdt_lane_rx`` with 200,000 characters
(4.2 ms) at a 700 ps phase offset, K28.1 every 4277 characters, words in
bursts of up to seven, a single-bit error about every 5,000 characters after
the first 60,000, a 2.5 ns drift ramp at 2 ps/µs, and a reset at character
120,000. For every character it checks the data and that its first bit lies
in bit ``chr_start`` of the word captured ``RX_LATENCY`` cycles earlier. Its
log on this design is identical line by line to the one on the earlier
design, and so is every delivered character with its flags, start bit and
tap. Only cycles without a character differ, in which ``chr_data`` and
``chr_start`` are not defined:

=============================================  ===============
Result                                         Both designs
=============================================  ===============
Alignment after reset release                  587 µs, 588 µs
Park tap, first and second lock                114, 98
Characters delivered                           143,477
Wrong characters without a bit error nearby    0
Errors flagged near the injected bit errors    41
Slips over an eye edge, realignments           3, 3
Characters cut at the old boundary at slips    17
Characters lost at the slips                   1, 3 and 12
=============================================  ===============

The bench is not part of the repository.

The top-level testbench (``make tb-top``) was run on the design of the
previous round and on this one, with nothing else changed. The harness
output is identical line by line (366 lines). 7 of the 16 cases pass, and
the other 9 miss on the same segments as before. The four-state run
(``make tb-fourstate``) passes on both.

Known limitations
-----------------

* A chamber packs into 1,905 TRELLIS_COMB, above the 1,650 set for this
  work, although the 24 lanes map to 5,640 cells in the top-level flow,
  under the 6,000 of the requirements. The lane cores (96 LUT4 each) are
  the largest block, and the character cut and the comma search take about
  38 of those.
* The decode tables use 12 DP16KD that the architecture does not give the
  lane receivers.
* A lane that loses its boundary while its tuner runs a round waits for that
  round to end before its own scan starts, so its relock can take up to two
  scans (about 1.2 ms) instead of one. In the chamber a park or recentre can
  also wait for the shared mover, 19.7 µs behind seven parks.
* The mover sets DIRECTION one cycle (8.3 ns) before the first MOVE pulse
  of a park or recentre. During a scan round it stays low. The cell model
  samples DIRECTION at the MOVE edge. The setup time of the DELAYF has not
  been looked up.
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
  other lanes of the chamber are tracking, the restart from a bad last tap,
  a lane that gives up while its recentre waits for the shared mover, a
  recentre near either end of the tap range, and a ``DWELL_BITS`` other than
  9, for which the tuner stretches its step.
