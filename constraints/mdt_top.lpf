# Pin plan of the segment-trigger board, LFE5U-85F CABGA554 (frozen with the board)

# Bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# Bunch clock, upper-right PLL input
LOCATE COMP "bunch_clk" SITE "C25";
IOBUF PORT "bunch_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "bunch_clk" 40.079000 MHZ;

# Local oscillator, upper-left PLL input
LOCATE COMP "osc_25m" SITE "A2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25.000000 MHZ;

# Chamber 0 lanes, bank 6
LOCATE COMP "chamber_lane[0]" SITE "H3";
IOBUF PORT "chamber_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[1]" SITE "H2";
IOBUF PORT "chamber_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[2]" SITE "K2";
IOBUF PORT "chamber_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[3]" SITE "K3";
IOBUF PORT "chamber_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[4]" SITE "L2";
IOBUF PORT "chamber_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[5]" SITE "K1";
IOBUF PORT "chamber_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[6]" SITE "N1";
IOBUF PORT "chamber_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[7]" SITE "N3";
IOBUF PORT "chamber_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Chamber 1 lanes, bank 6
LOCATE COMP "chamber_lane[8]" SITE "P4";
IOBUF PORT "chamber_lane[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[9]" SITE "P6";
IOBUF PORT "chamber_lane[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[10]" SITE "R4";
IOBUF PORT "chamber_lane[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[11]" SITE "R6";
IOBUF PORT "chamber_lane[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[12]" SITE "V4";
IOBUF PORT "chamber_lane[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[13]" SITE "U6";
IOBUF PORT "chamber_lane[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[14]" SITE "W4";
IOBUF PORT "chamber_lane[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[15]" SITE "W5";
IOBUF PORT "chamber_lane[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Chamber 2 lanes, bank 7
LOCATE COMP "chamber_lane[16]" SITE "F5";
IOBUF PORT "chamber_lane[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[17]" SITE "H5";
IOBUF PORT "chamber_lane[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[18]" SITE "J6";
IOBUF PORT "chamber_lane[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[19]" SITE "H4";
IOBUF PORT "chamber_lane[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[20]" SITE "K5";
IOBUF PORT "chamber_lane[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[21]" SITE "M6";
IOBUF PORT "chamber_lane[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[22]" SITE "K4";
IOBUF PORT "chamber_lane[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "chamber_lane[23]" SITE "N6";
IOBUF PORT "chamber_lane[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Pretrigger lanes, bank 2
LOCATE COMP "pt_lane[0]" SITE "D23";
IOBUF PORT "pt_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "pt_lane[1]" SITE "D25";
IOBUF PORT "pt_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Segment lanes, true LVDS outputs on A/B pairs
LOCATE COMP "seg_lane[0]" SITE "F25";
IOBUF PORT "seg_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "seg_lane[1]" SITE "F22";
IOBUF PORT "seg_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "seg_lane[2]" SITE "J21";
IOBUF PORT "seg_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "seg_lane[3]" SITE "K25";
IOBUF PORT "seg_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "seg_lane[4]" SITE "L25";
IOBUF PORT "seg_lane[4]" IO_TYPE=LVDS;
LOCATE COMP "seg_lane[5]" SITE "N26";
IOBUF PORT "seg_lane[5]" IO_TYPE=LVDS;
# RGMII and PHY management, bank 1
LOCATE COMP "eth_rxc" SITE "D13";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_rxc" 125.000000 MHZ;
LOCATE COMP "eth_rx_ctl" SITE "D14";
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[0]" SITE "E13";
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[1]" SITE "E14";
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[2]" SITE "C13";
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[3]" SITE "C14";
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_txc" SITE "B13";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_tx_ctl" SITE "B14";
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_txd[0]" SITE "A14";
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_txd[1]" SITE "A15";
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_txd[2]" SITE "D16";
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_txd[3]" SITE "E16";
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "eth_mdc" SITE "B16";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_mdio" SITE "C16";
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "eth_rst_n" SITE "A16";
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS33;

# SDRAM, banks 1 and 0
LOCATE COMP "sdram_dq[0]" SITE "A17";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "B17";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "C17";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "D17";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "E17";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "C18";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "D18";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "E19";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "D19";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "C19";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "B19";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "A18";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "A19";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "A21";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "A22";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "B21";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "C21";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "D21";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "E21";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "C22";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "D22";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "A23";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "B23";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "B4";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "A4";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "D5";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "C5";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "E6";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "D6";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "C6";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "B6";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "A5";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "A6";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "A8";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "A9";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "B8";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "C8";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E8";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Configuration flash, bank 8 (clock on the dedicated CCLK pin through USRMCLK)
LOCATE COMP "flash_csn" SITE "AB2";
IOBUF PORT "flash_csn" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;

# Board reset, LEDs and PHY interrupt, bank 4
LOCATE COMP "board_rst_n" SITE "AA22";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "AA23";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "AB24";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[2]" SITE "AA24";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[3]" SITE "AB25";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "phy_int_n" SITE "AA25";
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Internal clocks
FREQUENCY NET "clk_eclk_right" 240.474000 MHZ;
FREQUENCY NET "clk_eclk_left" 240.474000 MHZ;
FREQUENCY NET "clk_lane_right" 120.237000 MHZ;
FREQUENCY NET "clk_lane_left" 120.237000 MHZ;
FREQUENCY NET "clk_proc" 80.158000 MHZ;
FREQUENCY NET "clk_sys" 100.000000 MHZ;
FREQUENCY NET "clk_tx" 125.000000 MHZ;
FREQUENCY NET "clk_tx90" 125.000000 MHZ;
