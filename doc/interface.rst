Segment-trigger board interface
===============================

The board receives the hits of three drift-tube chambers on 24 lanes, the
pretrigger regions on two lanes and the bunch clock, and sends one segment
frame per chamber and region on six lanes. Registers, tables and spy captures
are reached over gigabit Ethernet. Everything a user of the board sees at its
pins and registers is specified here. The algorithm and the internal timing
are in the specification.

All serial links run at 480 Mb/s (12 unit intervals per bunch crossing, one
unit interval or UI is 2.083 ns) with 8b/10b coding. Three control characters
are used.

========  ==========================================================
Symbol    Meaning
========  ==========================================================
K28.5     Idle and comma. Fills every gap on every link.
K28.1     Orbit marker, chamber lanes only.
K27.7     Start of frame, pretrigger and segment lanes only.
========  ==========================================================

Any other control character, an invalid code group or a running-disparity
error is a code error. It is counted per lane and the character is dropped.

Hit word
--------

A hit is one 32-bit word from the chamber's TDC.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
31:23    tube         Tube number in the chamber, 0 to 431. Larger values never
                      match a region and are counted as format errors.
22:17    reserved     Sent as zero, ignored by the board.
16:5     bcid         Bunch crossing of the leading edge, 0 to 3563.
4:0      fine         Time within the crossing in 0.78125 ns bins.
=======  ===========  ==========================================================

Bits 16:0 taken together are the hit time ``t`` in 0.78125 ns bins
(``t = 32 bcid + fine``), from 0 to 114047 over one orbit. A word with
bcid above 3563 is counted as a format error and never matches.

Chamber lanes
-------------

Each chamber has eight lanes. All eight are serialized from one clock at the
chamber multiplexer, so their character boundaries fall at the same bit time.
A hit word is sent as four data characters, most significant byte first. Any
tube can be sent on any lane. The multiplexer is expected to keep one queue
for the chamber and send each hit on the first lane that is free, because
eight separate queues at the 2.8 Gb/s worst-case rate would delay hits by
hundreds of nanoseconds.

A lane sends at most seven hit words back to back and then at least one
K28.5, so a comma is seen at least every 29 characters, inside the limit of
one comma every 32 characters that the receiver needs to stay aligned.

The orbit marker K28.1 is sent on all eight lanes at the first character
boundary at or after the start of bunch 0 of every orbit. It may stand between
any two characters, also inside a hit word, and word assembly skips it.

Arrival stamp
~~~~~~~~~~~~~

The board tags every hit word with the crossing in which it arrived, counted
on the chamber's own character grid. The orbit marker is character 0, and the
word's last character has index ``i``. Its stamp is

.. code-block:: text

   s = floor(5 i / 6) mod 3564

that is, 10 UI per character against 12 UI per crossing. The count restarts
at every marker. The stamp counts the crossing of arrival at the board's pins
from the marker's own arrival, so fibre and multiplexer delays only move the
pretrigger latency P, never the rules. Because the stamp depends only on the character stream, the
same input gives the same stamps after every reset and relock, whatever the
phase of the board's clocks. A chamber is synchronized once it has seen an
orbit marker on its live lanes.

Pretrigger frame
----------------

A pretrigger frame carries one region on one of the two pretrigger lanes.
It is always 10 characters long: K27.7 and nine data bytes. Four regions in one
crossing therefore come as two frames on each lane, back to back. At most two
frames are sent back to back, and a K28.5 comes before the next, so the lane
carries a comma at least every 21 characters, inside the limit of one comma
every 32 characters that the receiver needs. The nine bytes hold a 72-bit
field, most significant bit first.

=======  =========  ==============================================================
Bits     Field      Meaning
=======  =========  ==============================================================
71:60    bcid       Bunch crossing N of the collision, 0 to 3563.
59:52    region     Region number, index of the region table.
51:36    slope      Pretrigger slope m̄ = dy/dz, signed, LSB 2\ :sup:`-14`.
35:8     reserved   Sent as zero, covered by the CRC, ignored.
7:0      crc        CRC-8 of bytes 0 to 7.
=======  =========  ==============================================================

The frame start is the first bit of the K27.7 character. A frame with a bad
CRC or a bcid above 3563 is dropped and counted, and produces no segment.

Segment frame
-------------

Output lane ``3p + c`` carries the segment of chamber ``c`` (0 to 2) for every
region that arrived on pretrigger lane ``p`` (0 or 1). Every accepted pretrigger
frame produces exactly three segment frames, one per chamber. Each starts
exactly 768 UI (64 crossings) after the first bit of its pretrigger frame, so
an output lane runs on the character grid of its pretrigger lane shifted by
768 UI. The frame has the same length and layout rules as the pretrigger frame.

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
71:60    bcid          Copied from the pretrigger frame.
59:52    region        Copied from the pretrigger frame.
51:36    intercept     b minus the region's reference y, signed, 15 µm LSB,
                       saturated.
35:24    slope_corr    Slope correction δ, signed, LSB 2\ :sup:`-15`, saturated.
23:16    chi2          χ² of the fit, LSB (120 µm)\ :sup:`2`, saturated at 255.
15:11    hits          Hits in the fit, or matched hits for quality 4.
10:8     quality       See below.
7:0      crc           CRC-8 of bytes 0 to 7.
=======  ============  =========================================================

=======  ==========================================================================
Quality  Meaning
=======  ==========================================================================
0        Segment fitted.
1        Segment fitted. A hit that matched the region arrived within two
         crossings after the deadline and was not used. Such a word sets the
         flag when its tube is in range and d < W; the road is not applied.
2        Segment fitted. A lane of the chamber was dead or showed a code error
         while the region was collecting hits.
3        Fewer than three hits selected. No fit.
4        More than 16 hits matched. No fit, hits is the matched count saturated
         at 31.
5        No engine slot was free when the frame arrived.
6        The engine had not finished at the release time.
7        The chamber was not synchronized to its orbit marker at some time
         from the start of the region's window until the board had collected
         the region's hits.
=======  ==========================================================================

Where several apply, the highest code is sent, except that a frame accepted
without a slot carries 5 in all three chambers, whatever else applies. For
codes 3 to 7 the intercept, slope_corr and chi2 fields are zero, and hits is
zero for codes 5 to 7.

CRC
~~~

Both frame types use CRC-8 with polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1
(0x07), initial value 0x00, no reflection and no final XOR, computed over the
eight bytes after K27.7, most significant bit first. The CRC of the ASCII
string ``123456789`` under these rules is 0xF4.

Registers and tables
--------------------

The host reaches a flat space of 32-bit registers with 18-bit word addresses
through the register protocol over UDP. Configuration lives in the system
clock domain, which a loss of the bunch clock never resets, and is copied
into the bunch-clock domains after every reset release.

====================  ==========  ===========================================
Word address          Access      Contents
====================  ==========  ===========================================
0x00000 to 0x000FF    R/W         Identification, control and status
0x00100 to 0x001FF    R/W         Configuration of the trigger path
0x01000 to 0x01FFF    R           Rate and error monitors
0x02000 to 0x020FF    R/W         Spy control and status
0x04000 to 0x045FF    R/W         Region table, shadow bank
0x08000 to 0x09FFF    R/W         Tube tables, shadow bank
0x10000 to 0x10FFF    R/W         r(t) tables, shadow bank
====================  ==========  ===========================================

Configuration of the trigger path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  =====  =========  ====================================
Address    Name              Bits   Reset      Meaning
=========  ================  =====  =========  ====================================
0x00100    PT_LATENCY        11:0   60         P, crossings from collision N to the
                                               nominal pretrigger frame start on the
                                               chambers' arrival stamps
0x00101    DEADLINE          4:0    26         D, crossings, 0 to 30
0x00102    LOOKBACK          5:0    24         L, crossings, 0 to 63
0x00103    MATCH_WINDOW      10:0   1088       W, hit-time window in 0.78125 ns bins
0x00104    TABLE_SWAP        3:0    0          Write 1 to bit c to swap the tables of
                                               chamber c (bit 3 swaps the region
                                               table). Reads the pending requests.
0x00105    ACTIVE_BANK       3:0    0          Active bank of each table set
0x00106    ROAD              12:0   4000       R, half-width of the road around
                                               the pretrigger line, LU
=========  ================  =====  =========  ====================================

Values outside a field's range are clamped to its limits on write, and the
clamped value reads back.

Tables
~~~~~~

Table writes go to the shadow bank of a table set. A swap makes the shadow
bank active at the first processing cycle in which no region of that chamber
is open, so every region sees one consistent set. From the swap request
until the swap has taken place, writes to that chamber's shadow tables are
refused with the busy status and change nothing. After a swap the shadow
bank holds the previously active tables, so the host writes a shadow bank in
full before each swap.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Word address
     - Entry
   * - 0x04000 + 512 c + 2 region
     - Region entry word 0: lowest tube in bits 8:0, highest tube in bits 24:16.
   * - 0x04000 + 512 c + 2 region + 1
     - Region entry word 1: reference position y\ :sub:`ref`, signed 18 bits, 15 µm LSB.
   * - 0x08000 + 2048 c + 2 tube
     - Tube entry word 0: wire y, signed 18 bits, 15 µm LSB, in bits 17:0.
   * - 0x08000 + 2048 c + 2 tube + 1
     - Tube entry word 1: t0 in bits 26:16 (0.78125 ns bins, unsigned), wire z in bits 14:0 (signed, 15 µm LSB).
   * - 0x10000 + 1024 c + index
     - r(t) entry: radius in bits 9:0, 15 µm LSB, for drift time ``index`` in 0.78125 ns bins.

A hit matches a region of chamber c when its tube lies between the lowest
and the highest tube of the region's entry, both included. Positions are in the chamber
frame: y along the tube layers, z across them, with the origin at the middle
of the chamber.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A table swap against an open region of that chamber
     - The swap waits for the first processing cycle in which no region of the chamber is open. A region opened in the same cycle as the swap uses the bank that was active before it.
   * - A shadow-table write against a pending swap of the same set
     - The write is refused with status 2 (busy) and changes nothing, from the write of TABLE_SWAP until the swap has taken place.
   * - A register access against a domain in reset or without a clock
     - Status 3 (time-out) after at most 65 system-clock cycles. Table writes need only the system clock and succeed.
   * - Spy capture writes against spy readout at the SDRAM
     - Readout goes first. A capture that cannot keep up stops and sets its overflow flag, and the trigger path is never held up.
   * - Frames on both pretrigger lanes accepted in the same cycle
     - Lane 0 takes the lowest free slot, lane 1 the next one.
   * - A fifth region while four slots are busy
     - The frame is accepted without a slot and its three segment frames leave on time with quality 5.
   * - A frame arriving as a slot frees
     - A slot frees at its release, 748 UI after its pretrigger frame start. A frame accepted two lane-clock cycles after the release or later takes it, and an earlier one does not.
   * - Two hits of one tube in one region
     - Both are counted. The one with the lower d is used in the fit, and the order of arrival does not matter.
   * - A repeated request sequence number over UDP
     - The cached reply is sent again and the request is not executed a second time.

.. include:: spec/protocol.rst

.. include:: spec/spy.rst
