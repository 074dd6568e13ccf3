`define TB_DUT ipf_top
`define TB_LANES
`define TB_CORE_CLK dut.core_clk
`define TB_GATHER0 dut.u_core.lanes[0].u_lane
`define TB_GATHER1 dut.u_core.lanes[1].u_lane
`define TB_EXTRACT0 dut.u_core.lanes[0].u_lane
`define TB_EXTRACT1 dut.u_core.lanes[1].u_lane
`define TB_CLASSIFY0 dut.u_core.lanes[0].u_lane
`define TB_CLASSIFY1 dut.u_core.lanes[1].u_lane
`define TB_CORE_RESET dut.core_reset_hold
`define TB_TX_RESET dut.tx_reset_hold
`define TB_TX_FIFO_FREE(port) dut.ports[port].u_port.tx_free_words
`define TB_FORWARD_READ dut.forward_read
`define TB_FORWARD_GRANT dut.forward_grant
`define TB_LANE(lane) dut.u_core.lanes[lane].u_lane
`define TB_PORT_CORE(port) dut.u_core.ports[port]
`define TB_RX_BUFFER(port) dut.ports[port].u_port.u_rx_buffer
`ifdef TB_HAVE_SDRAM_RESET
`define TB_SDRAM_RESET dut.sdram_reset_hold
`endif
