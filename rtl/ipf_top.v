`default_nettype none

module ipf_top #(
    parameter CORE_CLK_KHZ = 78125
) (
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
    input  wire [1:0]  phy_int_n,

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
    wire tx_clk;
    wire core_clk;
    wire sdram_pll_clk;
    wire sdram_capture_clk;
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
    wire sdram_reset_hold /*verilator forceable*/ = 1'b0;
    wire power_on = ~reset_n | ~locked;
    wire core_reset;
    wire core_power_on_reset;
    wire tx_reset;

    reset_sync u_core_reset (.clk(core_clk), .reset_in(power_on | core_reset_hold), .reset_out(core_reset));
    reset_sync u_core_power_on (.clk(core_clk), .reset_in(power_on), .reset_out(core_power_on_reset));
    reset_sync u_tx_reset (.clk(tx_clk), .reset_in(power_on | tx_reset_hold), .reset_out(tx_reset));

    wire sdram_reset;

    reset_sync u_sdram_reset (.clk(sdram_pll_clk), .reset_in(power_on | sdram_reset_hold), .reset_out(sdram_reset));

    // The controller and the pin stage take a reset copy of their own from the same source. The
    // capture path's copy also reaches core_clk logic, and its net ran 9.99 ns to the controller
    // (run 39, seed 3). Both copies leave reset long before the controller's first request.
    wire sdram_pins_reset;

    reset_sync u_sdram_pins_reset (
        .clk(sdram_pll_clk), .reset_in(power_on | sdram_reset_hold), .reset_out(sdram_pins_reset)
    );

    // ports, port q on pins [4q+3:4q] and bit q
    wire [71:0]  open_start;
    wire [47:0]  open_words;
    wire [7:0]   gather_valid;
    wire [87:0]  gather_length;
    wire [7:0]   gather_cancelled;
    wire [7:0]   gather_take;
    wire [7:0]   gather_frozen;
    wire [7:0]   lane_idle;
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
            port_mac #(.RX_DELAY_TAPS(port >= 6 ? 20 : 0), .CORE_CLK_KHZ(CORE_CLK_KHZ)) u_port (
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
                .open_start(open_start[9*port +: 9]),
                .open_words(open_words[6*port +: 6]),
                .gather_valid(gather_valid[port]),
                .gather_length(gather_length[11*port +: 11]),
                .gather_cancelled(gather_cancelled[port]),
                .gather_take(gather_take[port]),
                .gather_frozen(gather_frozen[port]),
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
                .lane_idle(lane_idle[port]),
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
    wire [3:0]  qspi_release;
    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [23:0] request_address;
    wire [31:0] request_data;
    wire        request_clear;
    wire [3:0]  request_tag;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_failed;
    wire        response_empty;
    wire        core_running;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : qspi_pads
            BB u_pad (.I(qspi_out[line]), .T(qspi_release[line]), .O(qspi_in[line]), .B(qspi_io[line]));
        end
    endgenerate

    qspi_slave u_qspi (
        .power_on_reset(power_on),
        .core_running(core_running),
        .sck(qspi_sck),
        .cs_n(qspi_cs_n),
        .io_in(qspi_in),
        .io_out(qspi_out),
        .io_release(qspi_release),
        .request_toggle(request_toggle),
        .request_kind(request_kind),
        .request_address(request_address),
        .request_data(request_data),
        .request_clear(request_clear),
        .request_tag(request_tag),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data),
        .response_failed(response_failed),
        .response_empty(response_empty)
    );

    // capture path between the lanes and the sdram
    wire [1:0]   verdict_valid;
    wire [45:0]  verdict_token;
    wire [3:0]   verdict_kind;
    wire [7:0]   verdict_action;
    wire [21:0]  verdict_rule;
    wire [5:0]   verdict_exc;
    wire [1:0]   window_read;
    wire [7:0]   window_slot;
    wire [9:0]   window_index;
    wire [127:0] window_data;
    wire [31:0]  capture_free;
    wire [8:0]   snap_length;
    wire [31:0]  time_count;
    wire [31:0]  ring_read;
    wire         ring_read_written;
    wire         capture_drop;
    wire         ring_flushed;
    wire [31:0]  capture_drops;
    wire [31:0]  ring_write;
    wire         capture_available;
    wire [31:0]  capture_word;
    wire         capture_take;
    wire         mdc;
    wire         mdio_out;
    wire         mdio_oe;
    wire         mdio_in;

    // core
    ipf_core #(.CORE_CLK_KHZ(CORE_CLK_KHZ)) u_core (
        .clk(core_clk),
        .reset(core_reset),
        .power_on_reset(core_power_on_reset),
        .open_start(open_start),
        .open_words(open_words),
        .gather_valid(gather_valid),
        .gather_length(gather_length),
        .gather_cancelled(gather_cancelled),
        .gather_take(gather_take),
        .gather_frozen(gather_frozen),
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
        .lane_idle(lane_idle),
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
        .request_tag(request_tag),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data),
        .response_failed(response_failed),
        .response_empty(response_empty),
        .core_running(core_running),
        .host_irq_n(host_irq_n),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .window_read(window_read),
        .window_slot(window_slot),
        .window_index(window_index),
        .window_data(window_data),
        .capture_free(capture_free),
        .snap_length(snap_length),
        .time_count(time_count),
        .ring_read(ring_read),
        .ring_read_written(ring_read_written),
        .capture_drop(capture_drop),
        .ring_flushed(ring_flushed),
        .capture_drops(capture_drops),
        .ring_write(ring_write),
        .capture_available(capture_available),
        .capture_word(capture_word),
        .capture_take(capture_take),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .phy_int_n(phy_int_n)
    );

    // phy management
    assign phy_mdc = mdc;
    assign phy_reset_n = {2{~core_power_on_reset}};

    BB u_mdio_pad (.I(mdio_out), .T(~mdio_oe), .O(mdio_in), .B(phy_mdio));

    // sdram controller and its pins
    wire        sdram_request_valid;
    wire        sdram_request_ready;
    wire        sdram_request_write;
    wire [23:0] sdram_request_address;
    wire        sdram_write_next;
    wire [31:0] sdram_write_data;
    wire [3:0]  sdram_write_mask;
    wire        sdram_read_valid;
    wire [31:0] sdram_read_data;
    wire        sdram_initialized;
    wire        io_cke;
    wire [3:0]  io_command;
    wire [1:0]  io_bank;
    wire [12:0] io_address;
    wire [3:0]  io_mask;
    wire [31:0] io_write_data;
    wire        io_drive;
    wire [31:0] io_read_data;

    capture_path u_capture (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .power_on_reset(core_power_on_reset),
        .sdram_clk(sdram_pll_clk),
        .sdram_reset(sdram_reset),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .window_read(window_read),
        .window_slot(window_slot),
        .window_index(window_index),
        .window_data(window_data),
        .capture_free(capture_free),
        .snap_length(snap_length),
        .time_count(time_count),
        .ring_read(ring_read),
        .ring_read_written(ring_read_written),
        .capture_drop(capture_drop),
        .ring_flushed(ring_flushed),
        .capture_drops(capture_drops),
        .ring_write(ring_write),
        .capture_available(capture_available),
        .capture_word(capture_word),
        .capture_take(capture_take),
        .request_valid(sdram_request_valid),
        .request_ready(sdram_request_ready),
        .request_write(sdram_request_write),
        .request_address(sdram_request_address),
        .write_next(sdram_write_next),
        .write_data(sdram_write_data),
        .write_mask(sdram_write_mask),
        .read_valid(sdram_read_valid),
        .read_data(sdram_read_data),
        .initialized(sdram_initialized)
    );

    sdram_controller u_sdram (
        .clk(sdram_pll_clk),
        .reset(sdram_pins_reset),
        .request_valid(sdram_request_valid),
        .request_ready(sdram_request_ready),
        .request_write(sdram_request_write),
        .request_address(sdram_request_address),
        .write_next(sdram_write_next),
        .write_data(sdram_write_data),
        .write_mask(sdram_write_mask),
        .read_valid(sdram_read_valid),
        .read_data(sdram_read_data),
        .initialized(sdram_initialized),
        .io_cke(io_cke),
        .io_command(io_command),
        .io_bank(io_bank),
        .io_address(io_address),
        .io_mask(io_mask),
        .io_write_data(io_write_data),
        .io_drive(io_drive),
        .io_read_data(io_read_data)
    );

    sdram_io u_sdram_io (
        .clk(sdram_pll_clk),
        .capture_clk(sdram_capture_clk),
        .reset(sdram_pins_reset),
        .io_cke(io_cke),
        .io_command(io_command),
        .io_bank(io_bank),
        .io_address(io_address),
        .io_mask(io_mask),
        .io_write_data(io_write_data),
        .io_drive(io_drive),
        .io_read_data(io_read_data),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq)
    );

endmodule

`default_nettype wire
