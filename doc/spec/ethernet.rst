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
finds the buffer full. Frames are not filtered by address here.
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
buffer and the transmit buffer has room for the largest reply (381 words).
It reads frame words 1 to 11, which hold every header field it needs, one
per cycle. As each word goes by, the engine compares it with the station
and IPv4 address and the fixed ARP and IPv4 fields, keeps only the result
of the compare, and adds words 5 to 9 into the IPv4 header sum. Besides
these flags it keeps the peer's station and IPv4 address (the ARP sender
for an ARP request, the frame's source otherwise), the IPv4 length and
protocol, and words 10 and 11, which is about 180 bits instead of the 352
of the words themselves. It then classifies the frame as described with
the protocol and builds the reply in the transmit
buffer. The payload comes first (register results, spy data or the copied
echo data), then the headers in words 1 to 11, whose lengths and checksums
are known by then, and last the header word, after which the frame is
committed. The received frame is released after that.

A register request is passed over twice. The first pass checks every
operation and adds up the reply size, and any fault ends it with a malformed
reply before anything has been executed. The second pass executes the
operations one by one on the register bus and writes each record and data
word both to the transmit buffer and to the reply cache (one EBR, 512
words). The cache keeps the last executed reply with its sequence number
and answers a repeated sequence number, as specified with the protocol. It
is marked empty when an execution starts and filled when it ends.

The bus master waits for ``bus_ack`` for at most 1023 cycles and then
records status 3, as a guard against a register file that never answers.
It never issues a request while one is outstanding, even after the engine
has been reset, so a late acknowledge cannot be taken for the next
request. The spy master pulses ``spy_rd_req`` with the word address and
count, and stores every ``spy_rd_valid`` word up to the count until
``spy_rd_done``. It gives up after 65536 cycles without a word. The spy
side may deliver a word in any cycle, because the engine never holds it
back, and words beyond ``spy_rd_len`` are dropped.

``bus_wdata``, ``spy_rd_addr`` and ``spy_rd_len`` are wired to the
operation registers of the engine rather than registered again, so they
change whenever the engine loads a new operation. They are valid with
their request pulse and stay still until the request has been answered,
which is all that the register file and the spy sample.

Measured from the end of a request frame on the RGMII pins to the first
preamble byte of its reply, the testbench saw 0.9 µs for an ARP request,
1.3 µs for a 56-byte echo request, 11.3 µs for a 1472-byte echo request,
1.0 to 3.7 µs for register requests of up to ten operations, and 19.3 µs for
a burst read of 256 table words. A long echo request takes three passes
over its words, each one word per cycle: the receive buffer publishes the
frame to ``clk_sys``, the engine copies it, and the transmit buffer
publishes the reply to ``clk_tx``.

Transmit MAC
------------

The transmit MAC waits until a whole frame is published in the transmit
buffer, then sends seven 0x55, 0xD5, the frame, zero padding up to 60
bytes and the FCS, and keeps TX_EN low for 12 byte times before the next
frame. A sequencer picks each byte from the buffer, and an output stage one
byte behind it keeps the CRC and inserts the FCS, so the CRC logic is not in
the path from the buffer.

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

The figures come from yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 with
``--placer static``. The RGMII pins need IOLOGIC sites, which nextpnr gives
only to constrained pins, so the unit was placed inside a small harness with
the RGMII pins in bank 1 and its other ports fed from a shift register,
rather than out of context. The resource figures are those of ``mdt_eth``
alone.

Logic cells count LUT4 plus two per CCU2C carry cell, as the unit is
measured throughout the project.

=====================  ==========  ==========
Block                  Cells       Flip-flops
=====================  ==========  ==========
``mdt_eth_proto``      2,445       985
``mdt_eth_rx``         307         180
``mdt_eth_tx``         323         141
``mdt_eth_fifo`` (x2)  76 each     136 each
``mdt_eth``            3,244       1,607
=====================  ==========  ==========

``mdt_eth`` uses 2,312 LUT4 and 466 CCU2C, 3 EBR (the two buffers and the
reply cache), and 5 IDDRX1F and 6 ODDRX1F.

=============  ==========  ==========  ==========  ==========
Clock          Target      Seed 1      Seed 2      Seed 3
=============  ==========  ==========  ==========  ==========
``clk_sys``    133 MHz     138.9 MHz   139.6 MHz   148.1 MHz
``clk_tx``     167 MHz     182.7 MHz   184.0 MHz   189.0 MHz
``clk_rx``     167 MHz     177.2 MHz   185.5 MHz   171.0 MHz
=============  ==========  ==========  ==========  ==========

On seed 1 the worst ``clk_sys`` path runs from the registered bus
acknowledge into the write enable of the transmit buffer (7.2 ns, of which
1.8 ns is logic), and the worst ``clk_rx`` path from the buffer-full logic
of the receive MAC to its dropped-frame event. Both are mostly routing.
A version that differed only in two comparators reached 133.6 MHz on
``clk_sys`` with seed 2, so its margin is thin.

The RGMII interface timing at the pins (setup and hold of RXD against RXC,
and of TXD against TXC at the PHY) is not analysed by nextpnr and has not
been checked. It rests on the PHY's internal receive delay and on the 90°
transmit clock.
