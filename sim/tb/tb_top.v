`timescale 1ps/1ps
`default_nettype none

`include "tb_probes.vh"

module tb_top (
    input  wire        ref_clk,
    input  wire        reset_n,
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_host_data,
    input  wire        qspi_host_drive,
    output wire [3:0]  qspi_io_seen,
    output wire        host_irq_n,
    input  wire        core_reset_force,
    output wire        core_reset_reachable,
    input  wire        tx_reset_force,
    output wire        tx_reset_reachable,
    input  wire        sdram_reset_force,
    output wire        sdram_reset_reachable,
    output wire [31:0] sdram_violations,
    output wire        mdc_seen,
    output wire        mdio_seen,
    input  wire        mdio_phy_drive,
    input  wire        mdio_phy_data,
    output wire [79:0] tx_fifo_free
);

    wire [3:0] qspi_io = qspi_host_drive ? qspi_host_data : 4'bzzzz;
    assign qspi_io_seen = qspi_io;

    // phy management bus, with the phy model of the harness as a second driver
    wire        phy_mdc;
    tri1        phy_mdio;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  phy_reset_n;
    /* verilator lint_on UNUSEDSIGNAL */

    assign phy_mdio = mdio_phy_drive ? mdio_phy_data : 1'bz;
    assign mdc_seen = phy_mdc;
    assign mdio_seen = phy_mdio;

    // sdram on the board
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        board_clk;

    // clock-to-pad and flight time of the forwarded clock, the middle of the 7.5 to 9.5 ns
    // that the SDRAM budget gives from the launching edge, less the half period of the inversion
    assign #(3500) board_clk = sdram_clk;

    sdram_model u_sdram (
        .clk(board_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
        .dq(sdram_dq)
    );

    assign sdram_violations = u_sdram.error_count;

    `TB_DUT dut (
        .ref_clk(ref_clk),
        .reset_n(reset_n),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .phy_int_n(2'b11),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq),
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io(qspi_io),
        .host_irq_n(host_irq_n)
    );

`ifdef TB_LANES
    import "DPI-C" function void tb_gather(input int lane, input int token);
    import "DPI-C" function void tb_extract(input int lane, input int token, input int exception,
                                            input bit [767:0] fields);
    import "DPI-C" function void tb_verdict(input int lane, input int token, input int kind,
                                            input int action, input int rule, input int exception);

    // lane taps, sampled on the clock edge that completes each transfer
    always @(posedge `TB_CORE_CLK) begin
        if (`TB_GATHER0.frame_start)
            tb_gather(0, {9'd0, `TB_GATHER0.frame_token});
        if (`TB_GATHER1.frame_start)
            tb_gather(1, {9'd0, `TB_GATHER1.frame_token});
        if (`TB_EXTRACT0.fv_valid && `TB_EXTRACT0.fv_ready)
            tb_extract(0, {9'd0, `TB_EXTRACT0.fv_token}, {29'd0, `TB_EXTRACT0.fv_exception},
                       `TB_EXTRACT0.fv_fields);
        if (`TB_EXTRACT1.fv_valid && `TB_EXTRACT1.fv_ready)
            tb_extract(1, {9'd0, `TB_EXTRACT1.fv_token}, {29'd0, `TB_EXTRACT1.fv_exception},
                       `TB_EXTRACT1.fv_fields);
        if (`TB_CLASSIFY0.verdict_valid)
            tb_verdict(0, {9'd0, `TB_CLASSIFY0.verdict_token}, {30'd0, `TB_CLASSIFY0.verdict_kind},
                       {28'd0, `TB_CLASSIFY0.verdict_action}, {21'd0, `TB_CLASSIFY0.verdict_rule},
                       {29'd0, `TB_CLASSIFY0.verdict_exc});
        if (`TB_CLASSIFY1.verdict_valid)
            tb_verdict(1, {9'd0, `TB_CLASSIFY1.verdict_token}, {30'd0, `TB_CLASSIFY1.verdict_kind},
                       {28'd0, `TB_CLASSIFY1.verdict_action}, {21'd0, `TB_CLASSIFY1.verdict_rule},
                       {29'd0, `TB_CLASSIFY1.verdict_exc});
    end
`endif

`ifdef TB_CORE_RESET
    // holds the core domain's own reset input, leaving every other domain running
    always @(core_reset_force)
        if (core_reset_force)
            force `TB_CORE_RESET = 1'b1;
        else
            release `TB_CORE_RESET;
    assign core_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_core_force = core_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign core_reset_reachable = 1'b0;
`endif

`ifdef TB_TX_FIFO_FREE
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : tx_levels
            assign tx_fifo_free[10*port +: 10] = `TB_TX_FIFO_FREE(port);
        end
    endgenerate
`else
    assign tx_fifo_free = {80{1'b1}};
`endif

`ifdef TB_SDRAM_RESET
    always @(sdram_reset_force)
        if (sdram_reset_force)
            force `TB_SDRAM_RESET = 1'b1;
        else
            release `TB_SDRAM_RESET;
    assign sdram_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_sdram_force = sdram_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sdram_reset_reachable = 1'b0;
`endif

`ifdef TB_TX_RESET
    always @(tx_reset_force)
        if (tx_reset_force)
            force `TB_TX_RESET = 1'b1;
        else
            release `TB_TX_RESET;
    assign tx_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_tx_force = tx_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign tx_reset_reachable = 1'b0;
`endif

endmodule

`default_nettype wire
