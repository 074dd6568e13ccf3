# expect: rgmii_txd[32] is not a top-level port bit
# reference clock and board reset
LOCATE COMP "ref_clk" SITE "B3";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "A2";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# rgmii port 0, left
LOCATE COMP "rgmii_rxc[0]" SITE "P6";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "N7";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "P7";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "N4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "L6";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "K6";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "K7";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "K5";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "L4";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "H6";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "H5";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "J7";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 1, left
LOCATE COMP "rgmii_rxc[1]" SITE "N6";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "J6";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "L2";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "L3";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "J4";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "K4";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "K2";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "J1";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "K1";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "L1";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "H2";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "H3";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 2, left
LOCATE COMP "rgmii_rxc[2]" SITE "R7";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "P4";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "T7";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "T6";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "U7";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "R4";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "T5";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "T4";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "U5";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "U4";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "V4";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "V6";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 3, left
LOCATE COMP "rgmii_rxc[3]" SITE "P5";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "V7";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "P2";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "P3";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "R3";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "T3";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "N1";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "P1";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "U2";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "U3";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "R1";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "T2";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 4, right
LOCATE COMP "rgmii_rxc[4]" SITE "P27";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "N26";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]" SITE "P26";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]" SITE "N29";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]" SITE "L27";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]" SITE "K27";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]" SITE "K26";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "K28";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "L29";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "H27";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "H28";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "J26";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 5, right
LOCATE COMP "rgmii_rxc[5]" SITE "N27";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "J27";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]" SITE "L31";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]" SITE "L30";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]" SITE "J29";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]" SITE "K29";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "K31";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "J32";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "K32";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "L32";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "H31";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "H30";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 6, right
# rxc of ports 6 and 7 sit on GR_PCLK pins and reach the clock network through
# fabric routing, so their data inputs carry a longer delay and the routed clock
# delay is bounded after routing by scripts/check_rx_clock_routes.py
LOCATE COMP "rgmii_rxc[6]" SITE "L26";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[6]" SITE "J30";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[24]" SITE "K30";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[25]" SITE "F31";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[26]" SITE "E32";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[27]" SITE "F32";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]" SITE "H32";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "F30";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]" SITE "E30";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]" SITE "C32";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]" SITE "D32";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]" SITE "B32";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# rgmii port 7, right
LOCATE COMP "rgmii_rxc[7]" SITE "N30";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[7]" SITE "C31";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[28]" SITE "D30";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[29]" SITE "D31";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[30]" SITE "D29";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[31]" SITE "E29";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]" SITE "F29";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "F28";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]" SITE "C28";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]" SITE "D28";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]" SITE "C29";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]" SITE "C30";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# phy management
LOCATE COMP "phy_mdc" SITE "W3";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "Y3";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]" SITE "T1";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[1]" SITE "U1";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_int_n[0]" SITE "V1";
IOBUF PORT "phy_int_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_int_n[1]" SITE "W1";
IOBUF PORT "phy_int_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# sdram data, bank 3
LOCATE COMP "sdram_dq[0]" SITE "AB32";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "AC32";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "AD32";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "AE32";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "AC30";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "AB31";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "AC31";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "AE31";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "W31";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "Y32";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "AD30";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "AE30";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "AB30";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "AB29";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "AC28";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "AD29";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "AD27";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "AE27";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "AE28";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "AE29";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "AB28";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "AB27";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "AC26";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "AD26";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "Y29";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "W29";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "AB26";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "AC27";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "Y26";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "Y27";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "Y28";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "W28";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "T32";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "U32";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "V32";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "W32";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram clock, address and command, bank 4
LOCATE COMP "sdram_clk" SITE "AM28";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "AM29";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "AL28";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "AK28";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "AK32";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "AJ32";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "AM30";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "AL30";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "AK31";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "AJ31";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "AM31";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "AL32";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "AG28";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "AG29";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "AJ28";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "AH28";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "AH30";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "AG30";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "AK29";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "AK30";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "AH32";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# host qspi
LOCATE COMP "qspi_sck" SITE "C17";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n" SITE "D16";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "C16";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[1]" SITE "F16";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[2]" SITE "E16";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[3]" SITE "C15";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "host_irq_n" SITE "A15";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_txd[32]" SITE "AJ30";
