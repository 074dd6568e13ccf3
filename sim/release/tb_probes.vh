`define TB_DUT ipf_top
`define TB_CORE_CLK dut.core_clk
