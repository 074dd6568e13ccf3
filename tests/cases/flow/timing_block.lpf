BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# reference clock, the plls derive tx_clk, sdram_clk and core_clk from it
FREQUENCY PORT "ref_clk" 25.000000 MHz;

# rgmii receive clocks
FREQUENCY PORT "rgmii_rxc[0]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[1]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[2]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[3]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[4]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[5]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[6]" 125.000000 MHz;
FREQUENCY PORT "rgmii_rxc[7]" 125.000000 MHz;

# host
FREQUENCY PORT "qspi_sck" 50.000000 MHz;
