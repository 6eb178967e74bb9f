Ethernet unit
=============

``mdt_eth`` connects the board to a gigabit PHY over RGMII and carries the
register protocol, spy readout, ARP and ICMP echo. A receive MAC in the
PHY's clock checks each frame and stores the good ones in a receive buffer.
A packet engine in ``clk_sys`` takes one frame at a time, works out what it
is, executes register or spy requests, and writes the reply into a transmit
buffer. A transmit MAC in ``clk_tx`` sends each complete reply with preamble,
padding and FCS. The host-visible formats are given with the register
protocol.

========================  ================  ======================
Block                     Clock             File
========================  ================  ======================
DDR capture, receive MAC  clk_rx            ``mdt_eth_rx.v``
Receive buffer            clk_rx, clk_sys   ``mdt_eth_fifo.v``
Packet engine, cache      clk_sys           ``mdt_eth_proto.v``
Transmit buffer           clk_sys, clk_tx   ``mdt_eth_fifo.v``
Transmit MAC, DDR output  clk_tx            ``mdt_eth_tx.v``
CRC-32 step               any               ``mdt_eth_crc32.v``
========================  ================  ======================

Ports
-----

==================  =====  ===  =========  ==============================================
Port                Width  Dir  Clock      Function
==================  =====  ===  =========  ==============================================
clk_sys, rst_sys    1      in              100 MHz system clock and its reset
clk_tx, rst_tx      1      in              125 MHz transmit clock and its reset
clk_tx90            1      in              clk_tx shifted by 90°, drives TXC only
clk_rx, rst_rx      1      in              RXC from the PHY and its reset
eth_txc             1      out  clk_tx90   Forwarded transmit clock
eth_tx_ctl          1      out  clk_tx     TX_CTL, DDR
eth_txd             4      out  clk_tx     TXD, DDR
eth_rx_ctl          1      in   clk_rx     RX_CTL, DDR
eth_rxd             4      in   clk_rx     RXD, DDR
eth_mdc             1      out             Held low
eth_mdio            1      io              Released (high impedance)
eth_rst_n           1      out  clk_sys    PHY reset, released 10 ms after rst_sys
cfg_mac, cfg_ip     80     in   clk_sys    Station and IPv4 address
bus_*                           clk_sys    Register bus master
spy_rd_*                        clk_sys    Spy readout master
ev_rx_frame         8      out  clk_sys    Event pulses for the monitors
link_up             1      out  clk_sys    Link bit of the RGMII in-band status
==================  =====  ===  =========  ==============================================

======  ===========================================================
Event   One-cycle pulse on ``ev_rx_frame`` when
======  ===========================================================
0       a good frame is taken from the receive buffer, again when it is
        started over after a transmit reset
1       a frame is dropped for its FCS, its length or a receive error
2       a register request arrives
3       a register or spy request is malformed
4       a frame is dropped because the receive buffer is full
5       an ARP reply is built
6       an ICMP echo reply is built
7       a spy request arrives
======  ===========================================================

RGMII
-----

Each receive pin goes through an ``IDDRX1F`` clocked by ``clk_rx``. The
bits taken at the rising edge form the low nibble and those at the
following falling edge the high nibble of the same byte, and RX_CTL gives
RX_DV at the rising edge and RX_DV xor RX_ER at the falling edge. The PHY
must delay RXC internally (RGMII-ID), because the FPGA side adds no delay.

Each transmit pin goes through an ``ODDRX1F`` clocked by ``clk_tx`` with the
low nibble in D0. TXC comes from an ``ODDRX1F`` clocked by ``clk_tx90`` with
D0 = 1 and D1 = 0, so TXC rises 2 ns after the data changes, in the middle
of the data eye. The PHY must therefore not add its own transmit delay.

MDIO is left idle with MDC low, and the PHY runs on its strap settings.
``link_up`` follows the link bit (RXD0) of the in-band status that an RGMII
PHY sends between frames. A PHY that does not send in-band status leaves
``link_up`` low, and the unit still works.

Receive MAC
-----------

The receive MAC waits for RX_DV with 0x55, accepts any number of 0x55 and
then 0xD5, and stores the following bytes until RX_DV falls. It keeps the
CRC-32 of all of them, FCS included, and the frame is good when the
remainder is 0xDEBB20E3, the length with FCS is 64 to 1518 bytes and RX_ER
was never asserted. A good frame is committed to the receive buffer. A
frame that fails any check is taken back and counted, and so is a frame that
finds the buffer full, which is judged from the distance between the
MAC's write pointer and the engine's read pointer, two cycles old and kept
four words short. Between frames the write pointer rests on the next
header slot, so the same distance tells whether a new frame may start.
Frames are not filtered by address here.
After RX_DV falls, the last partial word is filled up with zero bytes, one
per cycle, and the header word follows, so a frame is committed at most
five ``clk_rx`` cycles after its last byte. The inter-frame gap of 12
bytes leaves room for that, and a frame whose preamble starts earlier is
dropped without being counted.

The buffer holds 32-bit words, most significant byte first. Each frame
starts with a header word (data words in bits 25:16, length without FCS in
bits 10:0) followed by two zero bytes and the frame from the destination
address onward. The two bytes put the IPv4 header, the UDP payload and the
ICMP payload on word boundaries.

Packet engine
-------------

The engine reads the header word and waits until the whole frame is in the
buffer and at most 127 words of the transmit buffer are in use, which leaves
room for the largest reply (381 words). It then classifies the frame, builds
the reply payload, builds the reply headers, writes the header word last and
commits the reply. The received frame stays in the receive buffer until then
and is released after the commit, so the engine reads fields of the request
again where it needs them instead of keeping them in registers.

Header walks
~~~~~~~~~~~~

Received and reply headers are handled 16 bits at a time by one selector and
one ones' complement adder, driven by a small program. The program sits in
the top quarter of the reply cache EBR (addresses 384 to 511), is loaded with
the configuration and is never written. A cached reply uses addresses 12 to
379 at most, and a reset leaves the program intact. Each step is one 32-bit
word.

==========  ====================================================================
Bits        Field
==========  ====================================================================
15:0        Constant, ORed with the source
19:16       Source: none, one of the three station address halves, one of the
            two IPv4 address halves, high or low half of the receive word,
            ``reply_len``, the sum, the inverted sum, the inverted low half
23:20       Frame word that a write goes to, or that a received-header step checks
27:24       Receive word to read for the step three places on
31:28       Flags: add into the sum, hold as high half, write the word, last step
==========  ====================================================================

The receive buffer delivers a word three cycles after its index, so each step
names the word that the step three places after it will see, and each
program starts with three steps that only fetch. The sum adds the carry out
of one step into the next and is folded by a step that adds zero. A write
clears the sum.

=============================  =====  ===============================================
Program                        Steps  Work
=============================  =====  ===============================================
Received header                18     Flags of words 1 to 11, sum of words 5 to 9
ARP reply                      25     Words 1 to 11
ICMP echo reply                41     Echo checksum, IPv4 length and header sum,
                                      words 1 to 11
UDP reply                      41     IPv4 and UDP lengths, header sum, words 1 to 11
=============================  =====  ===============================================

The received-header walk compares words 1 to 11 with the station and IPv4
address and the fixed ARP and IPv4 fields as they go by and keeps only the
results, the IPv4 and UDP lengths and the flags of the ICMP type and the two
UDP ports. The IPv4 and UDP lengths keep 11 bits and a flag for 2048 or more,
which no good frame carries. The frame is then classified as described with
the protocol.

A reply walk reads the peer's station and IPv4 address from the request,
from words 7 to 9 (the sender) for an ARP request and from words 3, 4 and 8
(the source) for any other frame, and the ports from word 10. The IPv4 total length and the UDP length
are formed in the adder as ``reply_len`` plus 0xFFF1 or 0xFFDD, the ones'
complements of 14 and 34, which is exact because ``reply_len`` is at least
42. The echo checksum is updated from the request's as the complement of
the request's inverted checksum plus 0xF7FF, the change from type 8 to 0.

Register and spy requests
~~~~~~~~~~~~~~~~~~~~~~~~~

A register request is passed over twice, and both passes read each
operation's header and address in the same way. The first pass checks every
operation and adds up the reply size, and any fault ends it with a malformed
reply before anything has been executed. The second pass executes the
operations one by one on the register bus and writes each record and data
word both to the transmit buffer and to the reply cache (one EBR). Payload
word n of a reply is kept at cache address n, so the sequence number of the
cached reply is cache word 12 and is compared there. The sequence number of
a new reply, and the word address of a spy reply, are read from the request
again when the reply is finished. The cache keeps the last executed reply and
answers a repeated sequence number, as specified with the protocol. It is
marked empty when an execution starts and filled when it ends.

The bus master waits for ``bus_ack`` for at most 1023 cycles and then
records status 3, as a guard against a register file that never answers.
It never issues a request while one is outstanding, even after the engine
has been reset, so a late acknowledge cannot be taken for the next
request. The spy master pulses ``spy_rd_req`` with the word address and
count, and stores every ``spy_rd_valid`` word up to the count until
``spy_rd_done``. It gives up after 65536 cycles without a word, and keeps a
word that arrives in that last cycle. The spy side may deliver a word in any
cycle, because the engine never holds it back, and words beyond
``spy_rd_len`` are dropped.

``bus_addr``, ``bus_wdata``, ``spy_rd_addr`` and ``spy_rd_len`` are wired to
the operation registers of the engine rather than registered again. They
change whenever the engine loads a new operation, and ``bus_addr`` counts up
after each access of a burst. They are valid with their request pulse and
stay still until the request has been answered, which is all that the
register file and the spy sample.

Measured from the end of a request frame on the RGMII pins to the first
preamble byte of its reply, the testbench saw 1.0 µs for an ARP request,
1.5 µs for a 56-byte echo request, 11.5 µs for a 1472-byte echo request,
1.2 to 3.8 µs for register requests of up to ten operations, and 19.5 µs for
a burst read of 256 table words. With a register file that answers in one
cycle, the accesses of consecutive operations start 8 cycles apart and those
of one burst 3 cycles apart. A long echo request takes three passes over its
words, each one word per cycle: the receive buffer publishes the frame to
``clk_sys``, the engine copies it, and the transmit buffer publishes the
reply to ``clk_tx``.

Transmit MAC
------------

The transmit MAC waits until a whole frame is published in the transmit
buffer, then sends seven 0x55, 0xD5, the frame, zero padding up to 60
bytes and the FCS, and keeps TX_EN low for 12 byte times before the next
frame. A sequencer picks each byte from the buffer, and an output stage one
byte behind it keeps the CRC and inserts the FCS, so the CRC logic is not in
the path from the buffer. The buffer address is a word counter that steps
after the byte in lane 1, two bytes early, because the buffer reads in two
cycles.

Clock crossings
---------------

Both buffers (``mdt_eth_fifo``) are dual-port EBRs of 512 words with the
write port in one clock and the read port in the other. Read data comes two
cycles after the address, because a fabric register follows the EBR output.
Their pointers cross as Gray codes through two flops, and the decoded value
is registered once more. The writer may fill a whole frame, including its
header word, before it commits, and the reader may read a frame in any order
before it releases it. A commit or release moves the published pointer one step per
clock toward its new value, so consecutive samples never differ in more
than one bit. A reader must not read a word before the writer's published
pointer has passed it.

======================  ==========  ==========  =============================
Signal                  From        To          Method
======================  ==========  ==========  =============================
Received frames         clk_rx      clk_sys     Receive buffer, Gray pointers
Replies                 clk_sys     clk_tx      Transmit buffer, Gray pointers
Dropped-frame events    clk_rx      clk_sys     Toggle, three flops
Link status             clk_rx      clk_sys     Two flops
======================  ==========  ==========  =============================

Resets
------

Each buffer, with the MAC and engine logic around it, is reset as soon as
the reset of either of its clocks is asserted, and each side leaves reset
two cycles of its own clock after both resets are released. A reset of one
domain therefore never leaves stale frames or half-built replies behind.

=================  ==================================================================
Reset              Outcome
=================  ==================================================================
``rst_rx`` alone   Frames in reception and in the receive buffer are lost. The
                   engine drops the request it is working on, without a reply, and
                   starts again with an empty receive buffer. Replies already
                   committed are still sent.
``rst_tx`` alone   Replies in the transmit buffer are lost, and a frame on the wire
                   is cut short, so the host sees a bad FCS. The engine starts the
                   request it was working on again from the beginning and answers
                   it, so the operations before the reset are executed twice.
                   Reception goes on.
``rst_sys``        Everything above, plus the PHY reset (low again for 10 ms) and
                   the register file. Every reset empties the reply cache.
=================  ==================================================================

When a request is dropped or restarted in the middle of its execution,
some of its operations may have been carried out twice or without a reply,
and the host's resend with the same sequence number executes it again,
because the cache is empty.

Resources and timing
--------------------

The resource figures are those of each block synthesized alone with yosys
``synth_ecp5 -nowidelut`` and packed by nextpnr-ecp5 (``--pack-only``).
nextpnr gives IOLOGIC sites only to constrained pins, so the RGMII pins were
constrained to their sites of the board's pin plan and the other ports left
unconstrained, rather than packing out of context. Packed cells
(TRELLIS_COMB) are what the device fit depends on. They count one per LUT4,
two per CCU2C carry cell and one more at the end of each chain whose carry
out is used.

=====================  ============  ==========  ======  ======  ====
Block                  Packed cells  Flip-flops  LUT4    CCU2C   EBR
=====================  ============  ==========  ======  ======  ====
``mdt_eth_proto``      1,541         601         1,065   173     1
``mdt_eth_rx``         305           157         217     31      0
``mdt_eth_tx``         315           139         211     37      0
``mdt_eth_fifo`` (x2)  86 each       136 each    56      10      1
``mdt_eth``            2,347         1,198       1,601   272     3
=====================  ============  ==========  ======  ======  ====

The blocks are synthesized one at a time, so their sum differs a little from
``mdt_eth``. The unit also uses 5 IDDRX1F and 6 ODDRX1F. Its three EBRs are
the two buffers and the reply cache, which also holds the walk programs.

For timing the unit was placed with nextpnr-ecp5 (``--placer static``)
inside a small harness, with the RGMII pins in bank 1 and its other ports fed
from a shift register, for the same reason.

=============  ==========  ==========  ==========  ==========
Clock          Target      Seed 1      Seed 2      Seed 3
=============  ==========  ==========  ==========  ==========
``clk_sys``    133 MHz     148.3 MHz   145.5 MHz   143.7 MHz
``clk_tx``     166 MHz     189.5 MHz   193.0 MHz   180.6 MHz
``clk_rx``     166 MHz     176.4 MHz   181.8 MHz   176.9 MHz
=============  ==========  ==========  ==========  ==========

On seed 2 the worst ``clk_sys`` path runs from a field of the current walk
step through the 16-bit selector into the checksum adder.

The RGMII interface timing at the pins (setup and hold of RXD against RXC,
and of TXD against TXC at the PHY) is not analysed by nextpnr and has not
been checked. It rests on the PHY's internal receive delay and on the 90°
transmit clock.
