Clock and reset plan
====================

The board has two clock sources. The bunch clock drives the bunch PLL,
which makes everything that touches the chamber, pretrigger and segment
lanes and the engines. The 25 MHz local oscillator drives the local
PLL, which makes the system and Ethernet clocks. The two halves never share
a clock, so the register map and Ethernet keep running when the bunch clock
is lost. All of it is in ``rtl/mdt_clocks.v``, and the resets are built in
``rtl/mdt_top.v``.

Clocks
------

==============  =======  ==========================================  ================================
Net             MHz      Source                                      Used by
==============  =======  ==========================================  ================================
bunch_clk       40.079   LVDS pin C25/C26 (URC_GPLL0T_IN)            bunch PLL reference
clk_eclk_right  240.474  bunch PLL CLKOP, ECLKSYNCB, banks 2 and 3   ODDRX2F, IDDRX2F of mdt_trigger
clk_lane_right  120.237  CLKDIVF /2 of clk_eclk_right                pretrigger and segment lanes
clk_eclk_left   240.474  bunch PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB,   IDDRX2F of the chamber lanes
                         banks 6 and 7
clk_lane_left   120.237  CLKDIVF /2 of clk_eclk_left                 chamber receivers, ring writes
clk_proc        80.158   bunch PLL CLKOS                             matcher readers, engines,
                                                                     scheduler
osc_25m         25       pin A2 (ULC_GPLL1T_IN)                      local PLL reference
clk_sys         100      local PLL CLKOS2                            registers, tables, monitors,
                                                                     spy, SDRAM, flash
clk_tx          125      local PLL CLKOP                             RGMII transmit
clk_tx90        125      local PLL CLKOS, 90°                        forwarded eth_txc
eth_rxc         125      PHY, pin D13 (PCLKT1_0)                     RGMII receive
==============  =======  ==========================================  ================================

Every net in this table has a FREQUENCY constraint in the LPF, at the
frequency shown. ``bunch_clk`` is the LHC bunch clock, 40.079 MHz, and the
trigger path is specified and constrained at that frequency. The ±6 % window
of the bunch-clock supervision only detects a lost or runaway clock.

=============  ==========  ==========  =========  ==========  ==============================
PLL            Site        Reference   CLKI_DIV   CLKFB_DIV   Outputs (divider, CPHASE)
=============  ==========  ==========  =========  ==========  ==============================
bunch_pll      EHXPLL_UR   40.079 MHz  1          6           CLKOP 240.474 MHz (3, 2),
                                                              CLKOS 80.158 MHz (9, 8)
local_pll      EHXPLL_UL   25 MHz      1          5           CLKOP 125 MHz (4, 3),
                                                              CLKOS 125 MHz 90° (4, 4),
                                                              CLKOS2 100 MHz (5, 4)
=============  ==========  ==========  =========  ==========  ==============================

Both PLLs feed back from CLKOP. The bunch VCO runs at 721.4 MHz and the local
VCO at 500 MHz. A CPHASE of divider minus one is zero phase, so the one
extra VCO cycle on CLKOS of the local PLL (2 ns) gives the 90° of
``clk_tx90``.

Edge clocks
-----------

The bunch PLL sits in the upper-right corner, next to its reference pin.
Its CLKOP reaches the right-side ECLKSYNCB directly. The left banks have
no dedicated path from that PLL, and nextpnr refuses to build one:

.. code-block:: text

   ERROR: Unable to route edge clock source 'eb' to pin 'esr.ECLKI' using
   dedicated routing.

We therefore pass CLKOP through ``ECLKBRIDGECS`` to the left-side
ECLKSYNCB, which nextpnr routes on dedicated resources. Its second input
stays unconnected, because nextpnr cannot route a constant onto the
edge-clock network either (``Unable to route edge clock source
'$PACKER_GND_NET' to pin 'br.CLK1'``). nextpnr promotes the left ECLKSYNCB
output to ECLK0 of both bank 6 and bank 7, and the right one to ECLK0 of
banks 2 and 3.

The other option, a PLL in the lower-left corner fed from the bunch PLL's
CLKOP, was also accepted by nextpnr (placed at ``X2/Y94/EHXPLL_LL`` in a
small test design). We keep the bridge, because both sides then take their
edge clock from one VCO, with no second PLL whose phase and jitter would
move after each relock, and the lower-left PLL stays free.

Each side has one CLKDIVF, which makes its 120 MHz lane clock on a primary
clock net. The two lane clocks come from the same edge clock but never
exchange data.

Bunch-clock supervision
-----------------------

We judge the bunch side from the system clock, because the bunch side
cannot see its own loss. Two conditions must hold:

* the bunch PLL's LOCK, through a two-flop synchronizer;
* the rate of ``clk_proc``. Bit 3 of a free-running counter in
  ``clk_proc`` toggles every 8 cycles. In a window of 256 ``clk_sys``
  cycles (2.56 µs) we expect 25.6 toggles and accept 24 to 27, which is
  ±6 %. A stopped or runaway PLL output fails this within two windows.

When both hold for 1024 ``clk_sys`` cycles (10.24 µs), the edge clocks are
started in a fixed order: both CLKDIVFs leave reset while the ECLKSYNCBs
are stopped, then the ECLKSYNCBs start 8 cycles later, and ``bunch_ready``
rises 16 cycles after that. All dividers and gearboxes of one side
therefore begin on the same edge-clock edge. When either condition fails,
``bunch_ready`` falls in the next ``clk_sys`` cycle, the edge clocks are
stopped and the dividers reset.

Resets
------

Each domain has its own reset, asserted asynchronously and released on the
third rising edge of its own clock by ``rtl/mdt_reset_sync.v``.

==================  ==============  ==============================================
Reset               Clock           Asserted while
==================  ==============  ==============================================
rst_sys             clk_sys         board_rst_n low or local PLL unlocked
rst_tx              clk_tx          board_rst_n low or local PLL unlocked
rst_rx              eth_rxc         board_rst_n low or local PLL unlocked
rst_proc            clk_proc        rst_sys, or bunch_ready low
rst_lane_left       clk_lane_left   rst_sys, or bunch_ready low
rst_lane_right      clk_lane_right  rst_sys, or bunch_ready low
edge clocks         none            CLKDIVF RST and ECLKSYNCB STOP, sequenced as
                                    above
==================  ==============  ==============================================

The bunch resets follow ``bunch_hold``, a register in ``clk_sys`` that is
set by ``rst_sys`` and otherwise follows the inverse of ``bunch_ready``.
Because a reset synchronizer releases only on edges of its own clock,
``rst_proc`` and the lane resets are released about three cycles after
their clocks start. Note that ``rst_rx`` cannot be released while the PHY
sends no ``eth_rxc``.

No unit takes the synchronizer output itself. Each takes its own copy
(``rtl/mdt_reset_copy.v``), a register on the synchronizer output that is
set asynchronously by ``bunch_hold``: one per chamber for the receiver's
lanes, one for its decode, buffers, live set and word stages and one for
the matcher, one per engine, and one each for the trigger,
register map, monitor and spy. Every copy therefore leaves reset exactly
one cycle after its synchronizer, in the same cycle as all the others, and
each can be placed next to its loads. We added them after the first place
and route, where the single ``rst_lane_left`` flop sat in the middle of the
die and its net took 5.94 ns of the 8.33 ns lane cycle to reach the far
lanes (121.6 MHz against 120 MHz). With the copies, a later build reached
141.4 MHz on the same clock, limited by lane logic.

A reset of one domain alone does the following:

* bunch domains (loss of the bunch clock, or ``bunch_ready`` low): the
  chamber receivers, matchers, engines and trigger restart. The lanes
  retune and realign and the matchers wait for the next orbit marker.
  Configuration stays in the system domain and is copied again after the
  release, so no register write is needed.
* system domain (board reset or loss of the local PLL): registers return
  to their reset values, and because ``bunch_hold`` follows ``rst_sys``,
  the bunch domains are reset with it.
* Ethernet transmit or receive domain: only the MAC side of that clock
  restarts. Its crossing FIFOs are reset from both sides, as for every
  crossing.

Clock crossings
---------------

Every crossing is treated as asynchronous, even between outputs of one PLL,
so no crossing depends on a phase that a relock can change. nextpnr cannot
be told to ignore a path, so the delay of every crossing path appears in
its report as an ordinary path between two constrained clocks.

====  ================  ================  ======================================  ========================
No.   From              To                Signals                                 Method, where
====  ================  ================  ======================================  ========================
1     bunch PLL LOCK    clk_sys           lock status                             two flops, mdt_clocks
2     clk_proc          clk_sys           rate toggle (counter bit 3)             two flops, mdt_clocks
3     clk_sys           edge clocks       ECLKSYNCB STOP, CLKDIVF RST             sequenced, mdt_clocks
4     clk_sys           clk_proc,         bunch_hold                              reset synchronizers,
                        lane clocks                                               mdt_top
5     board_rst_n,      clk_sys, clk_tx,  local_hold                              reset synchronizers,
      local PLL LOCK    eth_rxc                                                   mdt_top
6     phy_int_n pin     clk_sys           PHY interrupt                           two flops, mdt_top
7     clk_lane_left     clk_proc          hit words, pointer table                dual-clock EBR and Gray
                                                                                  pointers, mdt_matcher
8     clk_proc          clk_lane_right    engine done flags; result fields and    two flops per flag; the
                                          slot tags, taken only with a flag seen  fields are stable data,
                                                                                  mdt_trigger
9     clk_lane_right    clk_proc          accepted regions, and their records     two FIFOs with Gray
                                          ahead of S and U                        pointers, mdt_trigger
10    clk_sys           clk_proc          configuration, swap requests and        handshake, mdt_regs
                                          acknowledges
11    clk_sys           clk_proc          engine tables                           second EBR port,
                                                                                  mdt_engine
12    clk_sys           clk_proc,         region table                            second EBR port,
                        clk_lane_right                                            mdt_trigger
13    clk_lane_left,    clk_sys           chamber_synced, lane_dead, pt_locked    two flops, mdt_regs
      clk_lane_right
14    eth_rxc           clk_sys           received frames                         FIFO, mdt_eth
15    clk_sys           clk_tx            frames to send                          FIFO, mdt_eth
16    clk_lane_left,    clk_sys           monitor events                          mdt_monitor (stub)
      clk_proc,
      clk_lane_right
17    clk_proc,         clk_sys           spy records, raw lane characters        mdt_spy (stub)
      clk_lane_left
18    clk_eclk_*        clk_lane_*        serial bits                             IDDRX2F, ODDRX2F
====  ================  ================  ======================================  ========================

Crossings 7 to 17 are built inside the units, and the unit's part of the
specification gives the synchronizer and its bound. Crossing 18 is inside
the I/O cells and follows from the start-up order above. The ``clk_tx90``
copy drives only the forwarded clock and carries no data from ``clk_tx``.
