`default_nettype none

module ipf_top (
    input  wire        ref_clk,
    input  wire        reset_n,

    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,

    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire [1:0]  phy_reset_n,
    // no mdio master yet, so the phy interrupts have no reader
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  phy_int_n,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_irq_n
);

    // clocks
    // the sdram clocks run ahead of their controller
    wire tx_clk;
    wire core_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    wire sdram_pll_clk;
    wire sdram_capture_clk;
    /* verilator lint_on UNUSEDSIGNAL */
    wire locked;

    ipf_clocks u_clocks (
        .ref_clk(ref_clk),
        .tx_clk(tx_clk),
        .sdram_clk(sdram_pll_clk),
        .sdram_capture_clk(sdram_capture_clk),
        .core_clk(core_clk),
        .locked(locked)
    );

    // resets
    // the hold wires are constant zero in the image; the testbench forces them to reset one domain alone
    wire core_reset_hold /*verilator forceable*/ = 1'b0;
    wire tx_reset_hold /*verilator forceable*/ = 1'b0;
    wire power_on = ~reset_n | ~locked;
    wire core_reset;
    wire core_power_on_reset;
    wire tx_reset;

    reset_sync u_core_reset (.clk(core_clk), .reset_in(power_on | core_reset_hold), .reset_out(core_reset));
    reset_sync u_core_power_on (.clk(core_clk), .reset_in(power_on), .reset_out(core_power_on_reset));
    reset_sync u_tx_reset (.clk(tx_clk), .reset_in(power_on | tx_reset_hold), .reset_out(tx_reset));

    // ports, port q on pins [4q+3:4q] and bit q
    wire [7:0]   gather_valid;
    wire [71:0]  gather_start;
    wire [87:0]  gather_length;
    wire [7:0]   gather_take;
    wire [7:0]   gather_read;
    wire [71:0]  gather_address;
    wire [7:0]   forward_valid;
    wire [71:0]  forward_start;
    wire [87:0]  forward_length;
    wire [7:0]   forward_read;
    wire [71:0]  forward_address;
    wire [7:0]   forward_grant;
    wire [7:0]   forward_release;
    wire [511:0] read_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   port_ready /*verilator public*/;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [79:0]  tx_free_words;
    wire [7:0]   tx_write;
    wire [511:0] tx_data;
    wire [7:0]   tx_end;
    wire [87:0]  tx_length;
    wire [7:0]   tx_ready;
    wire [7:0]   count_forwarded;
    wire [7:0]   count_dropped;
    wire [7:0]   count_exception;
    wire [3:0]   counter_read_index;
    wire [255:0] counter_read_value;
    wire [7:0]   counter_subtract;
    wire [3:0]   counter_subtract_index;
    wire [31:0]  counter_subtract_amount;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : ports
            // ports 6 and 7 take rxc through fabric routing, so their data is delayed 20 taps more
            port_mac #(.RX_DELAY_TAPS(port >= 6 ? 20 : 0)) u_port (
                .rxc(rgmii_rxc[port]),
                .rxd(rgmii_rxd[4*port +: 4]),
                .rx_ctl(rgmii_rx_ctl[port]),
                .txc(rgmii_txc[port]),
                .txd(rgmii_txd[4*port +: 4]),
                .tx_ctl(rgmii_tx_ctl[port]),
                .tx_clk(tx_clk),
                .tx_reset(tx_reset),
                .core_clk(core_clk),
                .core_reset(core_reset),
                .gather_valid(gather_valid[port]),
                .gather_start(gather_start[9*port +: 9]),
                .gather_length(gather_length[11*port +: 11]),
                .gather_take(gather_take[port]),
                .gather_read(gather_read[port]),
                .gather_address(gather_address[9*port +: 9]),
                .forward_valid(forward_valid[port]),
                .forward_start(forward_start[9*port +: 9]),
                .forward_length(forward_length[11*port +: 11]),
                .forward_read(forward_read[port]),
                .forward_address(forward_address[9*port +: 9]),
                .forward_grant(forward_grant[port]),
                .forward_release(forward_release[port]),
                .read_data(read_data[64*port +: 64]),
                .port_ready(port_ready[port]),
                .tx_free_words(tx_free_words[10*port +: 10]),
                .tx_write(tx_write[port]),
                .tx_data(tx_data[64*port +: 64]),
                .tx_end(tx_end[port]),
                .tx_length(tx_length[11*port +: 11]),
                .tx_ready(tx_ready[port]),
                .forwarded(count_forwarded[port]),
                .dropped(count_dropped[port]),
                .exception(count_exception[port]),
                .read_index(counter_read_index),
                .read_value(counter_read_value[32*port +: 32]),
                .subtract(counter_subtract[port]),
                .subtract_index(counter_subtract_index),
                .subtract_amount(counter_subtract_amount)
            );
        end
    endgenerate

    // host qspi
    wire [3:0]  qspi_in;
    wire [3:0]  qspi_out;
    wire        qspi_drive;
    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [23:0] request_address;
    wire [31:0] request_data;
    wire        request_clear;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_failed;
    wire        core_running;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : qspi_pads
            BB u_pad (.I(qspi_out[line]), .T(~qspi_drive), .O(qspi_in[line]), .B(qspi_io[line]));
        end
    endgenerate

    qspi_slave u_qspi (
        .power_on_reset(power_on),
        .core_running(core_running),
        .sck(qspi_sck),
        .cs_n(qspi_cs_n),
        .io_in(qspi_in),
        .io_out(qspi_out),
        .io_oe(qspi_drive),
        .request_toggle(request_toggle),
        .request_kind(request_kind),
        .request_address(request_address),
        .request_data(request_data),
        .request_clear(request_clear),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data),
        .response_failed(response_failed)
    );

    // core
    ipf_core u_core (
        .clk(core_clk),
        .reset(core_reset),
        .power_on_reset(core_power_on_reset),
        .gather_valid(gather_valid),
        .gather_start(gather_start),
        .gather_length(gather_length),
        .gather_take(gather_take),
        .gather_read(gather_read),
        .gather_address(gather_address),
        .forward_valid(forward_valid),
        .forward_start(forward_start),
        .forward_length(forward_length),
        .forward_read(forward_read),
        .forward_address(forward_address),
        .forward_grant(forward_grant),
        .forward_release(forward_release),
        .read_data(read_data),
        .tx_free_words(tx_free_words),
        .tx_ready(tx_ready),
        .tx_write(tx_write),
        .tx_data(tx_data),
        .tx_end(tx_end),
        .tx_length(tx_length),
        .count_forwarded(count_forwarded),
        .count_dropped(count_dropped),
        .count_exception(count_exception),
        .counter_read_index(counter_read_index),
        .counter_read_value(counter_read_value),
        .counter_subtract(counter_subtract),
        .counter_subtract_index(counter_subtract_index),
        .counter_subtract_amount(counter_subtract_amount),
        .request_toggle(request_toggle),
        .request_kind(request_kind),
        .request_address(request_address),
        .request_data(request_data),
        .request_clear(request_clear),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data),
        .response_failed(response_failed),
        .core_running(core_running),
        .host_irq_n(host_irq_n)
    );

    // phy management, held until the mdio master is built
    assign phy_mdc = 1'b0;
    assign phy_reset_n = {2{~core_power_on_reset}};

    BB u_mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(phy_mdio));

    // sdram idle until its controller is built: clock low, deselected, data lines released
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'b00;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 4'hF;

    generate
        for (line = 0; line < 32; line = line + 1) begin : sdram_pads
            BB u_pad (.I(1'b0), .T(1'b1), .O(), .B(sdram_dq[line]));
        end
    endgenerate

endmodule

`default_nettype wire
