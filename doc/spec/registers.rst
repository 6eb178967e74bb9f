Register file
=============

``mdt_regs`` answers the register requests that the Ethernet unit decodes
from the network. It holds the identification, status and configuration
registers, routes table accesses to the engines and the scheduler, forwards
monitor and spy accesses to their units, and keeps the processing domain's
copy of the configuration up to date. Everything in it runs on ``clk_sys``
except ``mdt_regs_proc``, which holds the processing half of each crossing.
The register map as the host sees it is given with the register protocol.

Configuration, the active bank of every table set and the pending swaps
live in the system domain, which a loss of the bunch clock never resets. The
processing domain only ever holds a copy, so a relock needs no register
write.

Bus
---

The Ethernet unit is the only master. It raises ``bus_req`` for one cycle
with the address, direction and write data, holds the address and write data
until ``bus_ack`` and waits for it. The register file answers every request
with exactly one ``bus_ack`` pulse, which carries ``bus_rdata`` and
``bus_status`` in the same cycle. A new request is accepted only in the cycle
after the previous acknowledge or later. ``bus_rdata`` follows its source in
every cycle and is meaningful only with ``bus_ack``.

========================  ==========================================
Access                    Cycles from ``bus_req`` to ``bus_ack``
========================  ==========================================
Registers of this unit    1
Table read                4
Table write               1
Monitor or spy slave      slave latency + 2, at most 65
PROC_STATUS               7 measured with the processing clock at 80 MHz,
                          at most 65
Refused or timed out      1, or 65 where a slave or bridge timed out
========================  ==========================================

The ``bus_status`` values are those of the protocol (0 ok, 1 bad address,
2 busy, 3 timeout). No access waits longer than 64 cycles for another unit,
so the bus never hangs on a stopped clock.

Ports
-----

=================  ======  ======  ==========  =========================================
Port               Width   Dir     Clock       Function
=================  ======  ======  ==========  =========================================
bus_*                              clk_sys     Requests from the Ethernet unit
cfg_mac, cfg_ip    80      out     clk_sys     Station (48) and IPv4 (32) address
bunch_locked       1       in      async       Synchronized here, STATUS bit 1
local_locked       1       in      async       STATUS bit 0
chamber_synced     3       in      async       STATUS bits 6:4
lane_dead          24      in      async       LANE_DEAD, each bit on its own
pt_locked          2       in      async       STATUS bits 9:8
cfg_valid          1       out     clk_proc    Copy valid, see below
cfg_pt_latency     12      out     clk_proc    Copy of PT_LATENCY
cfg_lookback       6       out     clk_proc    Copy of LOOKBACK
cfg_deadline       5       out     clk_proc    Copy of DEADLINE
cfg_window         11      out     clk_proc    Copy of MATCH_WINDOW
cfg_road           16      out     clk_proc    Copy of ROAD
cfg_bank           4       out     clk_proc    Copy of ACTIVE_BANK
swap_req           4       out     clk_proc    Swap request per set, level
swap_ack           4       in      clk_proc    Swap done per set, one-cycle pulse
bank               4       in      clk_proc    Active bank per set in the processing domain
eng_tbl_*                  out     clk_sys     Engine tables, broadcast to the four
                                               engines of chamber c
eng_tbl_rdata      96      in      clk_sys     Engine 0 of chamber c in bits 32 c + 31:32 c
rgn_tbl_*                  out     clk_sys     Region table in the scheduler
mon_*, spy_*               out     clk_sys     Monitor and spy register slaves
led                4       out     clk_sys     Local lock, bunch lock, cfg_valid, all
                                               chambers synchronized
=================  ======  ======  ==========  =========================================

Table access
------------

A table access drives ``eng_tbl_addr``, ``eng_tbl_sel`` and
``eng_tbl_bank`` (or the ``rgn_tbl_*`` equivalents) from a register, so they
change only on the clock edge after ``bus_req``. ``eng_tbl_bank`` and
``rgn_tbl_bank`` are always the shadow bank, the inverse of the set's bit in
ACTIVE_BANK. A write raises the one bit of ``eng_tbl_we`` that belongs to the
chamber, or ``rgn_tbl_we``, for one cycle together with the address and data.
A read samples ``eng_tbl_rdata`` of the chamber, or ``rgn_tbl_rdata``, in the
second cycle after the address appears. Both tables must therefore deliver
read data exactly two ``clk_sys`` cycles after the address, as a registered
address followed by the EBR output register would. The ``eng_tbl_sel``
codes are 0 and 1 for tube words 0 and 1 and 2 for r(t), with the tube or
r(t) index in ``eng_tbl_addr``. The region table gets the word offset
512 c + 2 region + word in ``rgn_tbl_addr``.

The addresses ``rgn_tbl_addr``, ``mon_addr`` and ``spy_addr`` come from one
address register, which takes ``bus_addr`` at every request. The write data
of every slave (``eng_tbl_wdata``, ``rgn_tbl_wdata`` and ``spy_wdata``) is
``bus_wdata`` itself, which the master holds until the acknowledge, and a
slave's write enable or request comes at most one cycle after ``bus_req``.
Both therefore also change with accesses to other slaves. Every slave samples
them only with its own request or write enable, which is all the slaves
need.

Configuration copy
------------------

``mdt_regs_proc`` copies the configuration with a two-phase toggle handshake
that runs all the time. The processing side toggles its request, the system
side sees it through two flops, captures PT_LATENCY, DEADLINE, LOOKBACK,
MATCH_WINDOW, ROAD, ACTIVE_BANK and the pending swaps into a 55-bit snapshot, and
toggles its acknowledge. When the acknowledge has come back through two
flops, the processing side loads the snapshot into the ``cfg_*`` outputs
and asks again. The snapshot does not change between capture and load, so
the processing side never sees a mix of old and new fields. One round takes
about 5 processing and 3 system cycles (about 90 ns), so a register write
reaches the processing domain within two rounds. The testbench measured 55
ns from the acknowledge of a DEADLINE write to the new ``cfg_deadline``.

``cfg_valid`` is low during a reset and rises with the first load after it,
so everything that depends on the configuration waits for a complete copy.
Until then the ``cfg_*`` outputs hold the reset values of the registers.

After a relock the processing domain therefore gets exactly what the
registers held before the bunch clock was lost, and what the host wrote
while it was gone.

Swaps
-----

The system side keeps, for each of the four sets (chambers 0 to 2 and the
region table), the active bank and a pending flag. A write to TABLE_SWAP
sets the pending flag of each set whose bit is 1. From then on table writes
to that set are refused with status 2. The request reaches the processing
side through the snapshot.

The processing side computes, for each set,

.. code-block:: text

   swap_req = ready and pending and (cfg_bank == bank)

from the snapshot and its own ``bank``, where ready is set from the third
processing cycle after ``cfg_valid`` rises. The request falls as soon as
``bank`` flips, and a stale snapshot taken before the system side saw the
acknowledge cannot raise it again, because its ``cfg_bank`` then differs
from ``bank``. Each ``swap_ack`` pulse toggles a flop whose value reaches
the system side through two flops, and the edge flips the set's active bank
and clears its pending flag. An acknowledge for a set that is not pending is
ignored.

With no region open, a swap takes at least one round of the copy handshake
and the way back, and the unit testbench saw the pending flag clear 130 ns
after the TABLE_SWAP write. A table write that follows closely can therefore
meet either state, and the host must expect status 0 or 2 for it. In one
request the Ethernet unit starts the next operation's access 80 ns after the
previous one.

The processing side (the scheduler) must keep to these rules:

* ``bank`` flips in the same cycle as ``swap_ack`` is asserted, both from
  registers, and only at a cycle in which no region of that chamber is open.
* ``swap_ack`` is a single-cycle pulse per swap.
* ``bank`` is loaded from ``cfg_bank`` whenever ``cfg_valid`` rises, after a
  processing reset and also after a system reset, which clears ``cfg_valid``
  without resetting the processing domain.

Resets
------

Every crossing in ``mdt_regs_proc`` is reset from both sides. Each half is
reset as soon as either ``rst_sys`` or ``rst_proc`` is asserted, and leaves
reset two cycles of its own clock after both are released. The toggle
flops and their synchronizers therefore always restart from equal values,
and no reset on one side can be taken for a request or an acknowledge.

=====================  =============================================================
Reset                  Outcome
=====================  =============================================================
``rst_proc`` alone     ``cfg_valid`` falls at once. Configuration, active banks and
                       pending swaps are unchanged. After the release the processing
                       side takes a fresh copy and ``cfg_valid`` rises about 8
                       processing cycles later. Register accesses that need the
                       processing domain return status 3 meanwhile, all others
                       are served.
``rst_sys``            All registers return to their reset values, so every set
                       is on bank 0 with no swap pending. ``cfg_valid`` falls and
                       rises again with a copy of the reset values.
Processing clock lost  Detected when a processing counter bit has not changed for
                       32 system cycles. STATUS bit 2 clears, and accesses that
                       need the processing domain return status 3.
=====================  =============================================================

A swap that is pending when the processing domain is reset comes out the
same as without the reset. There are three cases:

* The processing side had not swapped. After the reset it loads the old
  bank from ``cfg_bank``, sees the pending flag in its first copy and swaps
  then.
* It had swapped and the acknowledge reached the system side before the
  reset. ACTIVE_BANK already shows the new bank, the pending flag is clear,
  and the copy after the reset carries the new bank.
* It had swapped but the reset cleared the acknowledge on its way. The
  system side still shows the old bank and the pending flag, so the
  processing side comes back on the old bank and swaps again.

In every case the processing bank ends equal to ACTIVE_BANK and the pending
flag clears. The processing side must not have regions open across its own
reset, so the swap after a reset takes place at once.

Crossings
---------

======================  ==========  ==============  =============================
Signal                  From        To              Method
======================  ==========  ==============  =============================
Status inputs           async       clk_sys         Two flops per bit
Copy request            clk_proc    clk_sys         Toggle, two flops
Snapshot                clk_sys     clk_proc        Held by the handshake
Copy acknowledge        clk_sys     clk_proc        Toggle, two flops
Swap acknowledge        clk_proc    clk_sys         Toggle per set, two flops
Clock detector          clk_proc    clk_sys         Counter bit, two flops
cfg_valid               clk_proc    clk_sys         Two flops
Status bridge request   clk_sys     clk_proc        Toggle, two flops
Status word             clk_proc    clk_sys         Held by the handshake
Status acknowledge      clk_proc    clk_sys         Toggle, two flops
======================  ==========  ==============  =============================

The snapshot and the status word are multi-bit data paths between the
clocks. They are safe because the handshake holds them still from well
before the receiving side samples them until it has done so. The routed
delay of these paths must stay below one period of the receiving clock,
which is far less than the two synchronizer cycles that separate capture
from sampling.

Resources and timing
--------------------

Synthesized alone with yosys ``synth_ecp5 -nowidelut`` and packed out of
context by nextpnr-ecp5, the register file takes 651 packed cells (601 LUT4
and 16 CCU2C), 495 flip-flops and no EBR. ``mdt_regs_proc`` accounts for 49
cells and 176 flip-flops of that. Most of the logic is the read selection,
about 200 cells for the registers of this unit and 170 for the table,
monitor, spy and status words.

Placed and routed out of context with nextpnr-ecp5 (``--placer static``), the
unit reaches these clock rates.

=============  ==========  ==========  ==========
Clock          Target      Seed 1      Seed 2
=============  ==========  ==========  ==========
``clk_sys``    133 MHz     227.5 MHz   213.6 MHz
``clk_proc``   107 MHz     401.9 MHz   345.8 MHz
=============  ==========  ==========  ==========
