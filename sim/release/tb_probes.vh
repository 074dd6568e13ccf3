`define TB_DUT ipf_top
