`define TB_DUT ipf_stub
`define TB_CORE_RESET dut.core_reset_in
`define TB_TX_RESET dut.tx_reset_in
