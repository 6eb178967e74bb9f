Pin and bank plan
=================

The board uses one LFE5U-85F in the CABGA554 package. The pinout was taken
from the package data of the Trellis database and is frozen with the board,
so timing closure never moves a pin. ``constraints/mdt_top.lpf`` holds every
site, I/O standard, bank supply and clock frequency, and
``flow/pincheck.py`` checks it against the package data on every pack.

The chamber lanes sit on the left (banks 6 and 7), the bunch clock and the
pretrigger and segment lanes on the right (banks 2 and 3), all at 2.5 V. The
SDRAM, RGMII and oscillator are on the top banks 0 and 1, the configuration
flash on bank 8 and the board controls on bank 4, at 3.3 V. We use 129 user
pins of 259, plus the dedicated CCLK pin for the flash clock.

Banks
-----

====  =======  =======  ====================================================  ====
Bank  Side     VCCIO    Contents                                              Pins
====  =======  =======  ====================================================  ====
0     top      3.3 V    Oscillator, SDRAM address, bank and write enable      16
1     top      3.3 V    RGMII, MDC, MDIO, PHY reset, SDRAM data and control   38
2     right    2.5 V    Bunch clock, pretrigger lanes, segment lanes 0-2      12
3     right    2.5 V    Segment lanes 3-5                                     6
4     bottom   3.3 V    Board reset, LEDs, PHY interrupt                      6
6     left     2.5 V    Chamber 0 and 1 lanes                                 32
7     left     2.5 V    Chamber 2 lanes                                       16
8     bottom   3.3 V    Configuration flash (CCLK is dedicated)               3
====  =======  =======  ====================================================  ====

Every differential signal is constrained on its true pin only (PIO A of an
A/B pair, or PIO C of a C/D pair). nextpnr takes the complement pin with it.
LVDS inputs have the on-die 100 Ω termination (``DIFFRESISTOR=100``). The
segment outputs use true LVDS drivers, which exist only on A/B pairs of the
left and right banks, so all six are on A/B pairs of banks 2 and 3.

Differential pins
-----------------

Chamber ``c`` lane ``l`` is ``chamber_lane[8c + l]``. Chambers 0 and 1 use
the upper eight rows of bank 6 and leave rows 83 to 92 free, including the
lower-left PLL input (W2/W3). Chamber 2 uses the lower half of bank 7 and
leaves the upper-left PLL input (C2/C1) free.

====================  ====  ==========  ====  ====  ====================
Port                  Dir   Pins (T/C)  Bank  PIO   Note
====================  ====  ==========  ====  ====  ====================
bunch_clk             in    C25 / C26   2     A     URC_GPLL0T_IN
pt_lane[0]            in    D23 / D24   2     A
pt_lane[1]            in    D25 / E26   2     A
seg_lane[0]           out   F25 / F26   2     A
seg_lane[1]           out   F22 / F23   2     A
seg_lane[2]           out   J21 / K21   2     A
seg_lane[3]           out   K25 / J26   3     A
seg_lane[4]           out   L25 / M26   3     A
seg_lane[5]           out   N26 / N25   3     A     N25 is VREF1_3, unused
chamber_lane[0]       in    H3 / J3     6     A
chamber_lane[1]       in    H2 / H1     6     C
chamber_lane[2]       in    K2 / J1     6     A
chamber_lane[3]       in    K3 / L3     6     C
chamber_lane[4]       in    L2 / M1     6     A
chamber_lane[5]       in    K1 / L1     6     C
chamber_lane[6]       in    N1 / N2     6     A     N2 is VREF1_6, unused
chamber_lane[7]       in    N3 / M3     6     C
chamber_lane[8]       in    P4 / P5     6     A
chamber_lane[9]       in    P6 / N4     6     C
chamber_lane[10]      in    R4 / T5     6     A
chamber_lane[11]      in    R6 / T4     6     C
chamber_lane[12]      in    V4 / U5     6     A
chamber_lane[13]      in    U6 / U4     6     C
chamber_lane[14]      in    W4 / V6     6     A
chamber_lane[15]      in    W5 / W6     6     C
chamber_lane[16]      in    F5 / F4     7     A
chamber_lane[17]      in    H5 / H6     7     C     H5 is VREF1_7, unused
chamber_lane[18]      in    J6 / K6     7     A
chamber_lane[19]      in    H4 / L5     7     C
chamber_lane[20]      in    K5 / J4     7     A
chamber_lane[21]      in    M6 / M4     7     C
chamber_lane[22]      in    K4 / L4     7     A
chamber_lane[23]      in    N6 / N5     7     C
====================  ====  ==========  ====  ====  ====================

Single-ended pins
-----------------

All single-ended pins are LVCMOS33. Outputs to the SDRAM and the PHY use
8 mA drive and fast slew. MDIO, the board reset and the PHY interrupt have
the internal pull-up. The SDRAM timing budget (spy section) allows any board
trace from 0 to 150 mm on every SDRAM signal, with no length matching.

==================  ====  ==========================================  ====
Port                Dir   Pins                                        Bank
==================  ====  ==========================================  ====
osc_25m             in    A2 (ULC_GPLL1T_IN)                          0
eth_rxc             in    D13 (PCLKT1_0)                              1
eth_rx_ctl          in    D14                                         1
eth_rxd[3:0]        in    C14, C13, E14, E13                          1
eth_txc             out   B13                                         1
eth_tx_ctl          out   B14                                         1
eth_txd[3:0]        out   E16, D16, A15, A14                          1
eth_mdc             out   B16                                         1
eth_mdio            io    C16                                         1
eth_rst_n           out   A16                                         1
sdram_dq[15:0]      io    B21, A22, A21, A19, A18, B19, C19, D19,     1
                          E19, D18, C18, E17, D17, C17, B17, A17
sdram_dqm[1:0]      out   D21, C21                                    1
sdram_clk           out   E21                                         1
sdram_cke           out   C22                                         1
sdram_cs_n          out   D22                                         1
sdram_ras_n         out   A23                                         1
sdram_cas_n         out   B23                                         1
sdram_we_n          out   B4                                          0
sdram_ba[1:0]       out   D5, A4                                      0
sdram_a[11:0]       out   E8, C8, B8, A9, A8, A6, A5, B6, C6, D6,     0
                          E6, C5
flash_csn           out   AB2 (SN/CSN)                                8
flash_mosi          out   AE2 (D0/MOSI)                               8
flash_miso          in    AD2 (D1/MISO)                               8
board_rst_n         in    AA22                                        4
led[3:0]            out   AB25, AA24, AB24, AA23                      4
phy_int_n           in    AA25                                        4
==================  ====  ==========================================  ====

The flash clock leaves on the dedicated CCLK pin through ``USRMCLK`` and has
no LPF entry. The SDRAM has 12 address lines and 2 bank lines, which suits
a 128 Mb part (4 banks of 4096 rows, 512 columns of 16 bits, 16 MB). That
fixes the 22-bit address of 32-bit words on the request port of
``mdt_sdram``. The flash's write-protect and hold pins must be pulled up on the
board, because no FPGA pin drives them.

Rules checked
-------------

``flow/pincheck.py`` reads the LPF, the port list of ``rtl/mdt_top.v`` and
``iodb.json`` of the Trellis database, and fails on any of these:

* a statement it cannot parse, a port without site or I/O standard, or a
  constrained name that is not a top-level port;
* a site that is not a CABGA554 pin, or a pin used twice (the complement of
  a differential pair counts as used);
* a differential port that is not on the true pin of a pair, a C/D pair
  outside banks 2, 3, 6 and 7, or an LVDS output that is not on an A/B pair
  of bank 2 or 3;
* a bank without a VCCIO statement, or an I/O standard whose supply differs
  from its bank's VCCIO;
* a port outside the banks of its group in the table above;
* ``bunch_clk`` off the URC PLL input, ``osc_25m`` off a PLL input, or
  ``eth_rxc`` off a true PCLK pin;
* a clock input or a ``clk_*`` wire of the top level without a FREQUENCY
  constraint, or a FREQUENCY on a name that does not exist.

``make pincheck`` runs the check on the real LPF and then on twelve broken
copies (``flow/pincheck_bad.py``), each of which must fail with its own
message, for example an LVDS output moved to a C/D pair (C23) or two lanes
sharing H1.
