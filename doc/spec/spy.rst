Spy, SDRAM and flash
====================

The spy writes two kinds of capture into the SDRAM: a record per region
with its frame, matched hits and the three segments, or a raw burst of the
characters of one chamber lane. The host arms a capture through the spy
registers and reads the SDRAM back over the spy port of the Ethernet unit.
Data cross from ``clk_proc`` and ``clk_lane_left`` into ``clk_sys`` through
dual-clock FIFOs, and the SDRAM controller serves both the capture writes
and the readout. The spy never holds up the trigger path. When a FIFO is
full, the capture stops and reports an overflow.

The RTL is ``rtl/mdt_spy.v`` with ``mdt_spy_fifo`` (dual-clock FIFO in
block RAM with Gray pointers), ``rtl/mdt_sdram.v`` and ``rtl/mdt_flash.v``.

Record capture
--------------

In ``clk_proc`` the spy writes one row into the records FIFO in every cycle
that brings a region open, a matched word or a waiting result. A chamber
delivers at most one matched word per cycle, so one row carries the words
of all three chambers and no chamber needs a queue of its own. Each row is
registered once before the FIFO, which takes it a cycle later. The
matcher's hit flags come to the spy ahead of the mask that hides a slot's
old region in the cycle of its open, and the spy applies that mask itself
from its own ``rgn_open``, so the path from the open through the matchers
does not end at the row write.

==========================  ==========================================================
Row bits                    Contents
==========================  ==========================================================
139                         Region open in the side field
138                         Engine result in the side field
137 to 90                   Side field. An open has its slot in 135:134, its slope in
                            133:118 and its bcid in 101:90. A result has its engine
                            4 c + slot in 137:134, then intercept, slope correction,
                            chi2, hits and quality in 133:90.
30 c + 29 to 30 c           Chamber c: the mask of the slots its word reached in the
                            top four bits, then the tube and d of the lowest of them
==========================  ==========================================================

The spy keeps no copy of a result. An engine holds its result fields from
``res_valid`` until the next open of its slot or a processing reset, so at
``res_valid`` we only set a pending bit for the engine. A result goes into
the side field of a later row straight from the engine outputs. An open
takes the side field first, and then the pending engine with the lowest
number, one per cycle. A result therefore leaves one cycle after its
``res_valid`` plus one cycle for each open and each lower pending result
ahead of it. That is at most 16 cycles, with four opens and all twelve
results in one burst.

A record takes the results of its region until the next open of its slot,
because the engine holds its fields only until then. That open can only
follow the slot's release, 64 crossings after the frame, so a result
normally leaves long before it. A late fit (a segment sent with quality 6)
can come close to that open or meet it, and the following rule then
applies:

* A result that is taken into a row before the next open of its slot is
  written into its own record. This holds for every result whose
  ``res_valid`` comes 17 cycles or more before that open.
* A result that is still pending at that open is dropped.
* A ``res_valid`` in the cycle of an open of its slot or in the three cycles
  after it belongs to the region that the open replaces, because an engine
  can still report that region then. It is ignored, as in the trigger unit.

A record that lost a result this way keeps word 3 at 0, so the host sees
it as incomplete. The capture goes on, and no record ever holds a segment
of another region. For example, a fit whose ``res_valid`` comes three
cycles before the next open of its slot is in its record when at most one
other result or open is ahead of it, and its record stays incomplete when
two or more are.

The records FIFO has 512 rows of 140 bits in four EBRs. The capture
overflows when the FIFO is full as a row is written, and the row behind it
is dropped too. The FIFO registers the RAM write once more and publishes
its write pointer to ``clk_sys`` at the edge of that write, so a
``clk_proc`` that stops after any edge, as at a loss of the bunch clock,
never shows the record builder a row that is not in the RAM. A flood of matched
words on every chamber in every cycle fills it after about 550 cycles, and
the unit testbench floods for 1000 cycles to see the overflow.

In ``clk_sys`` the record builder takes one row at a time:

* An open starts record n (the count of opens since the capture was
  armed) for its slot and writes words 0 to 3 of the record.
* The hits follow, chamber by chamber. A hit is written into the record of
  every open slot in its mask. For the lowest slot of the mask, d is
  written as it came. For another slot, d is moved to that slot's crossing
  with d + 32 ((N\ :sub:`low` − N) mod 3564), modulo 114048, so every
  record holds the d of its own region.
* A result is written into the record of its slot, if that slot is open.
  Rows leave the FIFO in order, so a result that entered it before the next
  open of its slot finds its own record there. When the third chamber's
  result has been written, word 3 is written with the complete flag and the
  hit counts, and the slot is closed.

A row with one hit, for the lowest slot of its mask, takes about four
cycles, and the next row is fetched during its SDRAM write. A hit for
another slot takes four more cycles for the conversion of d, and an open
or a result one cycle per SDRAM word. The FIFO output comes from the EBR
late in the cycle (4.3 ns after the clock), so it reaches the builder's
registers through at most two LUT levels. When a row is loaded, its flags,
its side field, the 12 slot and chamber bits of its hits and the lowest
slot of each mask are registered.

In the unit testbench the last of seven records was complete 4.4 µs after
the last result, where the version with chamber queues took 31.1 µs. Six
regions with 12 to 17 words per chamber, at one word every two cycles,
filled at most 91 rows.

The builder keeps the state of each slot in two LUT RAMs: the record
number and bcid of each slot (4 x 26 bits), and the hit count of each slot
and chamber (16 x 8 bits). Each has one read port, so the builder reads the
target slot's entry and the lowest slot's bcid in separate steps, and the
three counts for word 3 one per cycle. An open clears the three counts of
its slot in its first three write steps and writes the record number and
bcid in the fourth. Neither RAM is reset. Every entry that the builder
reads has been written by an open since the capture was armed, with one
exception: the bcid of a hit's lowest slot when that slot was never opened
in this capture. The d of the other slots is then computed from the bcid
that the slot held last, or from zero after configuration, because a system
reset does not clear it.

Raw capture
-----------

``raw_lane`` selects the lane within every chamber, and the spy takes the
characters of chamber ``LANE`` / 8 from ``raw_valid`` and ``raw_char``. In
``clk_lane_left`` three characters are packed into a word and written into
the raw FIFO (16 M words/s at the full lane rate). The builder writes them
to the raw area from the TRIGGER write on, until LENGTH words are written.
A 300-word burst took 18.8 µs in the testbench, which is the lane rate.

SDRAM layout
------------

Word addresses are those of the spy port, in 32-bit words. Bits 23:22 of
an address are ignored, so the 4 M words of the SDRAM repeat.

=====================  ==========  =============================================
Words                  Area        Contents
=====================  ==========  =============================================
0x000000 to 0x1FFFFF   Records     16384 records of 128 words, record n at 128 n
                                   (n modulo 16384 in ring mode)
0x200000 to 0x3FFFFF   Raw         LENGTH words from 0x200000
=====================  ==========  =============================================

Nothing is cleared at arming, so words that a capture has not written hold
older data.

Record format
~~~~~~~~~~~~~

=============  ========================================================================
Word           Contents
=============  ========================================================================
0              0x5C in bits 31:24, slot in bits 17:16, bcid in bits 11:0
1              Pretrigger slope in bits 15:0
2              Record number n
3              Written 0 at the open and last of all at completion: bit 31 complete,
               bits 23:16, 15:8 and 7:0 the hit counts of chambers 2, 1 and 0
               (saturating at 255)
4 + 2 c        Segment of chamber c: intercept in bits 31:16, slope correction in
               bits 15:4
5 + 2 c        chi2 in bits 15:8, hits in bits 7:3, quality in bits 2:0
16 + 32 c + k  Hit k of chamber c in the order the matcher delivered it, k < 32: tube
               in bits 28:20, d in bits 16:0
=============  ========================================================================

The order of the hits is free. The matcher delivers live words as they
arrive and the words of a history pass when the pass reaches them, so the
hits of the lookback often follow hits that reached the pins later. A host
must treat a record's hits as a set. The segment words hold the engine's
result whenever it reaches the spy in time (see Record capture), so a
segment sent with quality 6 (not finished) can have its late fit in the
record.

Words 10 to 15 are not written. A record with 16 hits in each chamber
fills 58 words (232 bytes). The host takes a record as valid when word 3
has bit 31 set and word 2 equals the record number it expects. A record
whose region never delivered all three results in time (after a processing
reset, or with a fit at the next open of its slot) stays incomplete.

Raw format
~~~~~~~~~~

Each word holds three characters in arrival order, {is_k, byte} in bits
8:0, 17:9 and 26:18. Bits 31:27 are zero.

Registers
---------

Word address 0x02000 + offset. Every access is answered in the next
``clk_sys`` cycle with status 0, and unmapped offsets read as zero.

======  ==========  ======  ========  ============================================================
Offset  Name        Access  Reset     Contents
======  ==========  ======  ========  ============================================================
0x00    CONTROL     R/W     0         Bit 0 arm, bit 1 kind (0 records, 1 raw), bit 2 ring
                                      (records wrap after 16384 instead of stopping). A write
                                      starts a new capture when bit 0 is 1 and stops the
                                      running one when it is 0.
0x01    LANE        R/W     0         Raw lane 0 to 23 (8 c + lane), larger values are clamped.
                                      Written only while no capture runs.
0x02    LENGTH      R/W     1024      Raw burst in words, 1 to 0x200000, clamped
0x03    TRIGGER     W       \-        Starts the raw burst of an armed raw capture
0x04    STATUS      R       \-        Bit 0 running, bit 1 done, bit 2 overflow, bit 3 SDRAM
                                      ready
0x05    FILL        R       0         Records completed, or raw words written
0x06    STARTED     R       0         Records started
======  ==========  ======  ========  ============================================================

For 15 cycles after a CONTROL write the capture side is held, so pending
results and FIFO rows of the previous capture are dropped. A capture ends with done
when the raw burst is complete or when 16384 records have been started
without ring, and with overflow as listed above. Both flags stay until the
next CONTROL write. A CONTROL write also clears FILL and STARTED.

Resets
------

Both FIFOs are reset from both of their sides, as the crossings of the
register file are, so a reset of one clock domain alone never leaves stale
entries behind.

====================  ==================================================================
Reset                 Outcome
====================  ==================================================================
``rst_proc``          The pending results and the records FIFO are emptied. The regions open
                      at the reset keep incomplete records, and the capture goes on with
                      the regions opened after it.
``rst_lane_left``     The raw FIFO is emptied. A running raw capture stops with
                      overflow, because its burst would have a gap.
``rst_sys``           Everything returns to its reset value, and the SDRAM is
                      initialized again (200 µs), during which readouts end at once.
====================  ==================================================================

Readout
-------

The Ethernet unit pulses ``rd_req`` with a word address and a count of 1
to 256. The spy reads the words from the SDRAM in order and returns each on
``rd_valid`` and ``rd_data``, then pulses ``rd_done``. Readout requests go
before capture writes at the SDRAM port, and a readout of 256 words takes
about 770 cycles. While the SDRAM is initializing, ``rd_done`` follows at
once without data, which the host sees as status 3.

SDRAM controller
----------------

``mdt_sdram`` drives a 16-bit SDR SDRAM of 4 banks, 4096 rows and 512
columns at the 100 MHz of ``clk_sys``. A 32-bit word is a burst of two
columns, low half first, with CAS latency 3. The word address splits into
column (bits 7:0, doubled), bank (bits 9:8) and row (bits 21:10), so a
stream of consecutive words stays 256 words in one row and then moves to
the next bank.

A row stays open until a request needs another row of its bank or a
refresh falls due. A request to an open row issues its READ or WRITE at
once, so words along a row go out every second cycle. The testbench
measured 2.01 cycles per word for 256 sequential writes and 2.04 for reads.
A row miss costs a precharge and an activate, about 6 cycles.

=========================  ======  ====================================================
Timing                     Cycles  Rule
=========================  ======  ====================================================
Power-up wait              20000   200 µs of NOP, then precharge all, eight refreshes
                                   and the mode register
Refresh                    1500    One auto refresh every 15 µs with all banks closed
tRP, tRCD, tMRD            2       20 ns
tRAS                       5       Activate to precharge
tRC                        7       Activate to activate in one bank (tRAS + tRP)
tRRD                       2       Activate to activate in different banks
tRFC                       7       Refresh to the next command
Write recovery             4       Last write data to precharge
Read to precharge          2       READ to the earliest PRECHARGE of any bank, so
                                   the device drives both columns
Read to write              6       Until the read burst has left DQ
=========================  ======  ====================================================

The controller takes one request at a time. ``mem_ack`` marks the cycle in
which a request was taken, and a request that is still held in the next
cycle is not taken twice. Read data return on ``mem_rvalid`` eight cycles
after the acknowledge, in request order. ``sdram_dqm`` is held low.

Command, address and write data leave through ODDRX1F with both data
inputs equal, so every output is registered in its I/O cell. The SDRAM
clock comes from an ODDRX1F with D0 = 0 and D1 = 1, so it rises at the
falling edge of ``clk_sys``, in the middle of each command. The output
enable of DQ comes from a fabric register. It turns on at the edge of the
WRITE, a cycle before the first column leaves the ODDRX1F cells, and off
after the second column, so its slower path through the pad never delays
the first column. DQ is captured by IDDRX1F, and the rising-edge sample
(Q0) is used.

Take a READ that leaves its fabric register at the ``clk_sys`` edge at
0 ns. The ODDRX1F cells send it at 10 ns and the SDRAM clock rises at
15 ns. With CAS latency 3 the device drives the low column from
t\ :sub:`AC` after its clock edge at 35 ns until t\ :sub:`OH` after the
edge at 45 ns, and the high column one cycle later. The IDDRX1F samples the
low column at the rising edge at 50 ns (READ + 5) and shows it on Q0 after
the edge at 60 ns. ``mem_rvalid`` carries the word after the edge at
80 ns.

Timing budget
~~~~~~~~~~~~~

The budget follows every path from a ``clk_sys`` edge at the I/O cells to
the register that samples it. The speed grade 8 figures come from the
Trellis timing database, as the smallest and largest of its three values.
Figures marked A are assumed. The database gives the LVCMOS33 pad without
drive strength or slew rate, and we take its figures for our 8 mA fast
outputs (A). It also gives a single corner for the grade, so a part faster
than its smallest figures takes the difference off the read hold margin.

==========================================  ==================  ======
Figure                                      Value               Source
==========================================  ==================  ======
ODDRX1F clock to output                     0.739 to 0.743 ns   Trellis
LVCMOS33 output pad                         1.819 to 2.193 ns   Trellis
LVCMOS33 output enable to pad               2.113 to 2.542 ns   Trellis
LVCMOS33 input pad                          0.921 to 0.970 ns   Trellis
IDDRX1F setup and hold                      0.305 ns, 0.197 ns  Trellis
Fabric flip-flop clock to output            0.33 to 0.40 ns     Trellis
Route to the DQ output enables              0 to 2 ns           A
``clk_sys`` skew between SDRAM I/O cells    0.2 ns              A
SDRAM t\ :sub:`AC` (CL 3), t\ :sub:`OH`     5.4 ns, 2.7 ns      A
SDRAM input setup and hold                  1.5 ns, 0.8 ns      A
SDRAM t\ :sub:`HZ`                          5.4 ns              A
Board flight                                6.7 ps/mm           A
Board trace of any SDRAM signal             0 to 150 mm         A
==========================================  ==================  ======

The SDRAM figures are those of a CL3 part of the 143 MHz grade. The pin
plan puts every SDRAM pin on the top edge of the package, in banks 0 and 1,
so the part sits beside that edge. We allow any trace from 0 to 150 mm on
every SDRAM signal, with no length matching. That is several times the
route to a part placed there, and it gives up to 1.0 ns of flight each way.
The read margins depend on the sum R of the clock and DQ flights (0 to
2.0 ns), the command and write margins on the difference between the clock
flight and that of the signal (at most 1.0 ns either way).

On the read path the clock leaves the ODDRX1F and its pad 2.56 to 2.94 ns
after the edge at 15 ns. The low column is therefore valid at the SDRAM
pins from 43.34 ns to 50.26 ns plus the clock flight, and at the IDDRX1F
from 44.31 + R to 51.18 + R ns. With the setup, the hold and the skew
taken off, the three edges near that window give:

==================  ================  ================
Sampling edge       Setup margin      Hold margin
==================  ================  ================
45 ns, falling, Q1  0.19 − R ns       5.78 + R ns
50 ns, rising, Q0   5.19 − R ns       0.78 + R ns
55 ns, falling, Q1  10.19 − R ns      −4.22 + R ns
==================  ================  ================

The falling edge at 45 ns loses its setup margin once the clock and DQ
traces add up to 28 mm, and the one at 55 ns has no hold margin on any
board we allow, so the controller samples at 50 ns. Over 0 to 150 mm per
trace its setup margin runs from 5.19 to 3.18 ns and its hold margin from
0.78 to 2.79 ns. The high column is sampled at 60 ns with the same margins.

Commands and write data reach the SDRAM pins 12.56 to 12.94 ns after the
edge that loads them into their fabric registers, plus their own flight,
and stay until 22.56 ns. The clock edge that samples them arrives at 17.56
to 17.94 ns plus the clock flight. The setup margin is 2.92 ns and the hold
margin 3.62 ns with equal flights, and a flight difference of up to 1.0 ns
leaves at least 1.92 and 2.62 ns. The output enable reaches the pads 2.44
to 4.94 ns after the edge of the WRITE, a cycle before the first column. It turns off 32.44 ns after
that edge at the earliest, while the second column needs to stay until
28.74 ns plus the clock flight, a margin of 3.5 ns with equal flights and
at least 2.5 ns otherwise.

The bus turns around in both directions with time to spare. After a READ
the device lets DQ go at 63.34 ns plus the clock flight at the latest, and
the earliest WRITE (READ + 7) drives the pads from 72.44 ns. After a WRITE
the output enable is off by 34.94 ns, and a READ issued right behind it
has the device drive DQ no earlier than its clock edge at 55 ns (57.56 ns
plus the clock flight).

Configuration flash
-------------------

``mdt_flash`` runs SPI mode 0 at 25 MHz on the CCLK pin through USRMCLK. A
byte given on ``cmd_valid`` and ``cmd_byte`` while ``cmd_ready`` is high is
sent most significant bit first with chip select low, and the byte
received meanwhile comes back on ``rsp_valid`` and ``rsp_byte``. With
``cmd_last`` the chip select rises after the byte and stays high for at
least 80 ns. A command of n bytes takes about 34 n cycles. Any flash
command can be sent this way, such as read identification (0x9F), read
(0x03), write enable, sector erase and page program. The testbench read an
identification and four data bytes from a behavioural flash.

The command port is not yet connected to the register map.

Resources and timing
--------------------

Each unit was synthesized alone with yosys ``synth_ecp5 -nowidelut`` and
packed with ``nextpnr-ecp5 --out-of-context --pack-only``. Packed cells
are the TRELLIS_COMB count of nextpnr, which decides the fit.

=====================  ===========  =====  ======  =====  ========  ======
``mdt_spy``            Packed COMB  FF     LUT4    CCU2C  DPR16X4   DP16KD
=====================  ===========  =====  ======  =====  ========  ======
With chamber queues    2,534        1,042  1,910   145    36        2
Rows and no copies     2,169        820    1,799   121    9         5
=====================  ===========  =====  ======  =====  ========  ======

=============  ==========  ==========  ==============================================
Unit           Cells       Flip-flops  Other
=============  ==========  ==========  ==============================================
``mdt_sdram``  273         217         245 LUT4, 14 CCU2C, 36 ODDRX1F, 16 IDDRX1F
``mdt_flash``  35          38          35 LUT4, USRMCLK
=============  ==========  ==========  ==============================================

The cells of ``mdt_sdram`` and ``mdt_flash`` are LUT4 plus two per CCU2C,
from an earlier synthesis, and were not measured again with the spy.

Most of the saving comes from the chamber queues (27 DPR16X4 and their
pointers), the result holders and the queue multiplexers. Two selections
that the port list forces remain, and together they take about 600 LUTs.
Tying the data inputs to zero in a trial synthesis takes out about 370
LUTs for the result of one of twelve engines (44 bits) and about 230 for
the tube and d of the lowest slot of each chamber (26 bits). The records
FIFO takes three more EBRs than the old one, for its 140-bit rows.

The unit is 469 packed cells over its budget of 1,700.

Place and route ran out of context with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static``, each clock
constrained to its target in a pre-pack script.

===================  ==========  ==========  ==========
``mdt_spy`` clock    Target      Seed 1      Seed 2
===================  ==========  ==========  ==========
``clk_sys``          133 MHz     134.1 MHz   135.0 MHz
``clk_proc``         107 MHz     129.2 MHz   125.1 MHz
``clk_lane_left``    160 MHz     202.3 MHz   201.2 MHz
===================  ==========  ==========  ==========

The margin of ``clk_sys`` is thin. Its critical paths start at the records
FIFO, whose EBR output comes 4.3 ns after the clock, and at the slot state
LUT RAMs. ``mdt_sdram`` and ``mdt_flash`` were synthesized only. The
controller's ports are I/O cells, which nextpnr places only with
constrained pins.

Verification
------------

The unit testbenches run under Icarus Verilog with a behavioural SDRAM that checks the command timing, the mode and bus
contention, and returns read data between t\ :sub:`AC` and t\ :sub:`OH`.
The model stores rows 0 to 63 and 2048 to 2111 of each bank, which covers
the controller's random accesses and the spy's record and raw areas:

* Controller: 256 sequential writes and reads, 4096 random accesses over
  banks and rows and 2100 sequential words across row and bank ends, about
  41 refreshes, all data correct, no timing error and at most 15.06 µs
  between refreshes. A read delay one cycle short and a tRCD of one cycle
  were each seen to fail.
* Spy: seven records from six pretriggers on the four slots, one of them
  with two regions open at once and a word that reached both, every word
  read back over ``rd_*`` and compared. A processing reset in the middle
  of a region, a status read in the first cycle after it, and two more
  regions, whose records were complete and correct while the cut one stayed
  incomplete. Then a flood of hits on all chambers (overflow reported,
  capture stopped), a re-arm, a raw burst of 300 words checked character
  by character, and a lane reset in the middle of a raw burst (overflow
  reported). On the present version the record check was seen to fail
  with the d conversion removed (3 failed checks) and with the result
  words written one word too high (27 failed checks).
* A probe in the spy testbench compares every result that enters the
  records FIFO with the fields its engine gave in the ``res_valid`` cycle.
  It checked 27 results. Built with ``-DSTABLE_BAD``, the testbench changes
  the intercept right after ``res_valid``, and the probe failed on all 27.
* Late fits and reopened slots (see Unit testbenches): 24 regions 15 to 17
  crossings apart with every fit after the release, and four runs of 40
  regions 20 to 60 crossings apart. No overflow, a record started for every
  region, and no record holds another region's segment.

Not covered: a system reset during a capture, the flash erase and program
commands, and the SDRAM I/O timing on the device.
