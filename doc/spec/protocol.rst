Register protocol
=================

The host reaches the board's registers with UDP datagrams sent to the board's
IPv4 address. Each request carries a 32-bit sequence number and a list of
operations, which the board executes in order. It answers every request with
one datagram that echoes the sequence number and gives the status of each
operation and the data it read. A second UDP port reads spy captures from the
SDRAM. The board also answers ARP requests for its address and ICMP echo
requests, so ``ping`` and the host's ARP cache work as usual.

Addresses and ports
-------------------

=================  =======================  ====================================
Item               Value after reset        Notes
=================  =======================  ====================================
Station address    02:00:4D:44:54:01        MAC_HIGH and MAC_LOW
IPv4 address       192.168.1.10             IP_ADDR
Register port      50000                    UDP destination port of requests
Spy port           50001                    UDP destination port of spy reads
=================  =======================  ====================================

Every reply goes to the source MAC, IPv4 address and UDP port of its request,
from the port the request was sent to. The board keeps no host table and
accepts requests from any source. A reply is sent from the station and IPv4
address that hold when its headers are built, so the reply to a request
that writes MAC_HIGH, MAC_LOW or IP_ADDR already carries the new address.

All multi-byte fields are big-endian (network order). Data words are 32 bits,
most significant byte first.

Register requests
-----------------

A request is the UDP payload below. Operations follow one another with no
padding, and the payload must end exactly after the last one.

=============  =====  ==========================================================
Payload bytes  Size   Field
=============  =====  ==========================================================
0 to 3         4      Sequence number, chosen by the host
4 onward       8, 12  Operations
=============  =====  ==========================================================

Each operation starts with a header word and an address word. A write adds a
data word.

=======  ========  ======================================================
Word     Bits      Field
=======  ========  ======================================================
header   31:24     Opcode: 1 read, 2 write, 3 burst read
header   23:16     Reserved, must be 0
header   15:0      Count: 1 for read and write, 1 to 256 for a burst read
address  31:0      Word address, 0 to 0x3FFFF
data     31:0      Write data (write only)
=======  ========  ======================================================

A burst read reads ``count`` consecutive addresses starting at the given
address. Example of a payload with a write of 0x12345678 to SCRATCH and a
burst read of the six configuration registers::

   00 00 00 07                                  sequence number 7
   02 00 00 01  00 00 00 02  12 34 56 78        write SCRATCH
   03 00 00 06  00 00 01 00                     burst read 0x00100 to 0x00105

Register replies
----------------

=============  =====  ==========================================================
Payload bytes  Size   Field
=============  =====  ==========================================================
0 to 3         4      Sequence number of the request
4              1      Result: 0 executed, otherwise the malformed code below
5 to 7         3      Number of operation records that follow (bits 15:0)
8 onward       4 n    One record per operation, in request order
=============  =====  ==========================================================

A record is a status word followed, for a read, by one data word and, for a
burst read, by ``count`` data words.

=======  ========  ==========================================================
Word     Bits      Field
=======  ========  ==========================================================
status   31:24     Opcode of the operation
status   23:18     Zero
status   17:16     Status: 0 ok, 1 bad address, 2 busy, 3 timeout
status   15:0      Accesses that completed with status 0
data     31:0      Read data, zero where the access did not return status 0
=======  ========  ==========================================================

A burst stops at its first access whose status is not 0. That status is
the record's status, and the data words from there to the end of the burst
are zero. The operations after it are still executed. The reply for the
example above is::

   00 00 00 07  00 00 00 02
   02 00 00 01
   03 00 00 06  00 00 00 3C  00 00 00 1A  00 00 00 18  00 00 04 40  00 00 00 00  00 00 00 00

Statuses
~~~~~~~~

======  ===========  ==================================================================
Status  Name         Cause
======  ===========  ==================================================================
0       ok           The access was carried out.
1       bad address  No register at the address, or a write to a read-only register.
                     Nothing is changed.
2       busy         A write to a table set whose swap is pending. Nothing is changed.
3       timeout      The register sits behind the processing domain while its clock is
                     gone or it is in reset, a slave did not answer within 64 system
                     clock cycles, or a slave that timed out earlier has not answered
                     since. A write that times out may or may not have taken effect,
                     except TABLE_SWAP, which then records no request.
======  ===========  ==================================================================

Malformed requests
~~~~~~~~~~~~~~~~~~

The board checks the whole request before it executes any operation. A
request that fails a check executes nothing and is answered with the result
code and no records.

====  ================  ===========================================================
Code  Name              Cause
====  ================  ===========================================================
1     length            Payload shorter than 4 bytes, not a multiple of 4 bytes, or
                        ending inside an operation
2     opcode            Opcode other than 1 to 3, or a reserved byte not zero
3     count             Read or write with count not 1, burst with count 0 or above
                        256
4     address           Address above 0x3FFFF, or a burst that runs past 0x3FFFF
5     reply size        The reply would exceed 1472 bytes (368 words)
====  ================  ===========================================================

A request with several faults gets code 1 for a fault of the payload length
first. Otherwise the operations are checked in order and the request is
answered with the code of the first operation that fails, where one
operation is checked for its opcode, count, address, payload ending inside
it and reply size, in that order.

When the payload is shorter than 4 bytes the reply carries sequence number
zero.

Repeated sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

The board keeps the reply of the last executed register request. A request
whose sequence number equals that reply's is answered with the kept reply
and not executed again, whatever its operations are. This lets the host
resend a request whose reply was lost without repeating its writes. The host
must therefore use a new sequence number for every new request, for example
by counting up.

Only executed requests are kept. A malformed request or a spy read leaves
the kept reply as it was. A register request empties the cache when its
execution starts and fills it when the execution ends. Any reset of the
Ethernet unit empties it too.

The host sends its next request after the previous reply has arrived, or
after a timeout, and resends with the same sequence number. The board
handles one request at a time. It has room for about 2 KB of received
frames, and frames that arrive while that room is full are dropped.

Spy readout
-----------

A spy read request is exactly 12 bytes of payload, sent to the spy port.

=============  =====  ==========================================================
Payload bytes  Size   Field
=============  =====  ==========================================================
0 to 3         4      Sequence number
4 to 7         4      First word address in the spy memory, 0 to 0xFFFFFF
8 to 11        4      Word count, 1 to 256
=============  =====  ==========================================================

The reply echoes the request and appends the words read.

=============  =====  ==========================================================
Payload bytes  Size   Field
=============  =====  ==========================================================
0 to 3         4      Sequence number
4 to 7         4      Bits 17:16 status (0 ok, 3 timeout), bits 15:0 words read
8 to 11        4      First word address
12 onward      4 n    ``count`` words, zero from the first word not delivered
=============  =====  ==========================================================

Status 3 is given when the SDRAM side ends the read with fewer words than
asked or delivers no word for 65536 system clock cycles (655 µs). Spy reads
are not kept, so a repeated sequence number reads the memory again. A spy
request of the wrong length or with a bad count or address gets a malformed
reply, laid out as for a register request (result code in byte 4, no data),
and is sent from the spy port.

Frames the board answers
------------------------

A received frame must have a valid FCS, a length from 64 to 1518 bytes with
the FCS, and no receive error signalled by the PHY. Other frames are dropped
and counted. Of the good frames, the board answers:

* ARP requests (hardware type 1, protocol 0x0800, operation 1) whose target
  protocol address is IP_ADDR, sent to the broadcast or station address. The
  reply is an ARP reply to the sender's hardware and protocol address.
* IPv4 datagrams sent to the station address and IP_ADDR with a header of 20
  bytes, a valid header checksum and no fragmentation, carrying an ICMP echo
  request (type 8, code 0). The echo reply returns the identifier, sequence
  number and data unchanged. Its checksum is updated from the request's, so a
  request with a wrong ICMP checksum gets a reply with a wrong one.
* UDP datagrams as above to the register or spy port. Their UDP checksum is
  not checked, and replies carry a UDP checksum of zero.

Everything else is dropped without a reply. Replies are IPv4 with
identification 0, the don't-fragment flag and a TTL of 64.

Register map
------------

The host sees a flat space of 32-bit registers with 18-bit word addresses.
Addresses not listed give status 1. Unused bits read as zero and are ignored
on write.

====================  ======  ==============================================
Word address          Access  Contents
====================  ======  ==============================================
0x00000 to 0x000FF    R/W     Identification, control and status
0x00100 to 0x001FF    R/W     Configuration of the trigger path
0x01000 to 0x01FFF    R       Rate and error monitors
0x02000 to 0x020FF    R/W     Spy control and status
0x04000 to 0x045FF    R/W     Region table, shadow bank
0x08000 to 0x097FF    R/W     Tube tables, shadow bank
0x10000 to 0x10BFF    R/W     r(t) tables, shadow bank
====================  ======  ==============================================

Identification, control and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======  ============  ============================================
Address    Name         Access  Reset         Contents
=========  ===========  ======  ============  ============================================
0x00000    ID           R       0x4D445442    Board identifier, ASCII "MDTB"
0x00001    VERSION      R       0x00010000    Register map version 1.0
0x00002    SCRATCH      R/W     0             Free for the host
0x00003    STATUS       R                     See below
0x00004    LANE_DEAD    R                     Bit 8 c + l: lane l of chamber c is dead
0x00005    MAC_HIGH     R/W     0x0200        Station address bits 47:32 in bits 15:0
0x00006    MAC_LOW      R/W     0x4D445401    Station address bits 31:0
0x00007    IP_ADDR      R/W     0xC0A8010A    IPv4 address
0x00008    PROC_STATUS  R                     Processing domain state, read through the
                                              processing clock. See below.
=========  ===========  ======  ============  ============================================

======  ===================================================================
STATUS  Meaning when set
======  ===================================================================
0       Local PLL locked
1       Bunch PLL locked
2       Processing clock running and its configuration copy valid, so
        accesses that need the processing domain can succeed
3       Configuration copy valid in the processing domain (cfg_valid)
6:4     Chamber c synchronized to its orbit marker, bit 4 + c
9:8     Pretrigger lane p locked, bit 8 + p
======  ===================================================================

===========  ===============================================================
PROC_STATUS  Meaning
===========  ===============================================================
3:0          Active bank of each table set in the processing domain
7:4          Swap requests seen by the processing domain
8            cfg_valid
===========  ===============================================================

PROC_STATUS returns status 3 when STATUS bit 2 is clear.

Configuration of the trigger path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  =====  ======  ===========  =====================================
Address    Name          Bits   Reset   Range        Meaning
=========  ============  =====  ======  ===========  =====================================
0x00100    PT_LATENCY    11:0   60      0 to 3563    P, crossings from collision N to the
                                                     nominal pretrigger frame start on the
                                                     chambers' arrival stamps
0x00101    DEADLINE      4:0    26      0 to 30      D, crossings
0x00102    LOOKBACK      5:0    24      0 to 63      L, crossings
0x00103    MATCH_WINDOW  10:0   1088    0 to 2047    W, hit-time window in 0.78125 ns bins
0x00104    TABLE_SWAP    3:0    0                    Write 1 to bit c to swap the tables
                                                     of chamber c, bit 3 for the region
                                                     table. Reads the pending swaps.
0x00105    ACTIVE_BANK   3:0    0                    Active bank of each set (read only)
=========  ============  =====  ======  ===========  =====================================

A value written above a field's range is clamped to the top of the range,
and the clamped value reads back (DEADLINE written with 40 reads 30). The
written word is compared as an unsigned 32-bit number. The processing
domain sees a new value a few processing clock cycles after the write.

Tables and swaps
~~~~~~~~~~~~~~~~

Table windows read and write the shadow bank of a set, the bank that
ACTIVE_BANK does not name. The layout of the entries is given in the
interface document. A tube index from 512 to 1023 and chamber 3 give status
1.

========================  ===============  =====================================
Window                    Set              Address
========================  ===============  =====================================
Region table              3                0x04000 + 512 c + 2 region + word
Tube table                c                0x08000 + 2048 c + 2 tube + word
r(t) table                c                0x10000 + 1024 c + index
========================  ===============  =====================================

A swap runs as follows.

#. The host writes the whole shadow bank of a set.
#. The host writes 1 to the set's bit of TABLE_SWAP. The bit reads 1 while
   the swap is pending. From this write until the swap has taken place,
   every write to that set's table window is refused with status 2 and
   changes nothing. Reads still return the shadow bank.
#. The processing domain swaps at its first cycle in which no region of that
   chamber is open. ACTIVE_BANK then flips, and TABLE_SWAP clears.
#. The shadow bank now holds the tables that were active before, so the host
   writes it in full before the next swap.

A write of 1 to a set whose swap is already pending changes nothing and
returns status 0. While the processing clock is gone or its domain is in
reset (STATUS bit 2 clear), a write that requests a new swap returns status
3 and records nothing. A swap that is pending when the processing domain is
reset is carried out after the reset, when the configuration has been copied
again, so the outcome is the same as without the reset. The host can poll
TABLE_SWAP until it reads zero.

Monitor and spy windows
~~~~~~~~~~~~~~~~~~~~~~~

The monitor window 0x01000 to 0x01FFF passes word offset 0 to 0xFFF to the
monitors and is read-only. The spy window 0x02000 to 0x020FF passes offset
0 to 0xFF to the spy controller. Their registers are specified with those
units.
