BLOCK RESETPATHS;
BLOCK ASYNCPATHS;
FREQUENCY PORT "clk" 50.000000 MHz;
