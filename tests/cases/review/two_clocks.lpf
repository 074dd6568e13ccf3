FREQUENCY PORT "write_clk" 125.000000 MHz;
FREQUENCY PORT "read_clk" 90.000000 MHz;
