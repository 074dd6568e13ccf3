`timescale 1ps / 1ps
`default_nettype none

module tb_four_state_top;

    parameter CHECK_NS = 60000;
    parameter RELEASE_LIMIT_US = 400;
    parameter SAMPLE_PS = 500;

    // board
    reg         ref_clk;
    reg         reset_n = 1'b0;
    reg  [7:0]  rgmii_rxc = 8'd0;
    reg         qspi_cs_n = 1'bx;
    wire [7:0]  rgmii_txc;
    wire [31:0] rgmii_txd;
    wire [7:0]  rgmii_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio;
    wire [1:0]  phy_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire [3:0]  qspi_io;
    wire        host_irq_n;

    pullup (phy_mdio);

    initial begin
        ref_clk = 1'b0;
        forever #20000 ref_clk = ~ref_clk;
    end

    // The host's chip select rises out of its own power-up. The framing reset is modelled on
    // the edge of cs_n, so a select tied high from time zero would leave the qspi_io release
    // registers unknown.
    initial #100000 qspi_cs_n = 1'b1;

    // receive clocks at 125 MHz, each port on its own phase
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : phys
            initial begin
                #(1111 + 437 * port);
                forever #4000 rgmii_rxc[port] = ~rgmii_rxc[port];
            end
        end
    endgenerate

    ipf_top dut (
        .ref_clk(ref_clk),
        .reset_n(reset_n),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(32'd0),
        .rgmii_rx_ctl(8'd0),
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
        .qspi_sck(1'b0),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io(qspi_io),
        .host_irq_n(host_irq_n)
    );

    // reset synchronizer outputs
    wire [6:0]  shared_resets = {
        dut.u_core_reset.reset_out, dut.u_core_power_on.reset_out, dut.u_tx_reset.reset_out,
        dut.u_sdram_reset.reset_out, dut.u_core.u_host_reset.reset_out,
        dut.u_core.lanes[0].u_reset.reset_out, dut.u_core.lanes[1].u_reset.reset_out
    };
    wire        capture_hold = dut.u_capture.u_core.u_hold.reset_out;
    wire [47:0] port_resets;

    generate
        for (port = 0; port < 8; port = port + 1) begin : port_taps
            assign port_resets[6*port +: 6] = {
                dut.ports[port].u_port.u_port_reset.reset_out,
                dut.ports[port].u_port.u_port_reset_rx.reset_out,
                dut.ports[port].u_port.u_rx_reset.reset_out,
                dut.ports[port].u_port.u_rx_base_reset.reset_out,
                dut.ports[port].u_port.u_tx_buffer.u_tx_side_reset.reset_out,
                dut.ports[port].u_port.u_tx_buffer.u_core_side_reset.reset_out
            };
        end
    endgenerate

    wire [55:0] resets = {shared_resets, capture_hold, port_resets};

    // other internal controls
    wire [1:0]  frame_start = {dut.u_core.lanes[1].u_lane.frame_start, dut.u_core.lanes[0].u_lane.frame_start};
    wire [1:0]  verdict_valid = {dut.u_core.lanes[1].u_lane.verdict_valid, dut.u_core.lanes[0].u_lane.verdict_valid};
    wire [7:0]  tx_ready = dut.tx_ready;
    wire        acknowledge_toggle = dut.acknowledge_toggle;
    wire [7:0]  gather_take = dut.gather_take;
    wire [7:0]  forward_read = dut.forward_read;
    wire [7:0]  tx_write = dut.tx_write;
    wire        capture_take = dut.capture_take;
    wire        sdram_request_valid = dut.sdram_request_valid;
    wire [3:0]  qspi_release = dut.qspi_release;
    wire        mdio_drive = dut.mdio_oe;
    wire        sdram_drive = dut.io_drive;

    // sdram data enables, one per pin
    wire [31:0] dq_release;

    generate
        for (port = 0; port < 32; port = port + 1) begin : dq_taps
            assign dq_release[port] = dut.u_sdram_io.dq[port].release_out;
        end
    endgenerate

    // groups checked at every sample, each must be free of x and z
    localparam GROUPS = 16;
    reg [8*20-1:0] group_name [0:GROUPS-1];
    integer        group_unknown [0:GROUPS-1];
    integer        samples = 0;
    integer        group;

    initial begin
        group_name[0] = "rgmii_txc";
        group_name[1] = "rgmii_txd";
        group_name[2] = "rgmii_tx_ctl";
        group_name[3] = "phy_mdc";
        group_name[4] = "phy_mdio driven";
        group_name[5] = "phy_reset_n";
        group_name[6] = "sdram control";
        group_name[7] = "sdram_ba, sdram_a";
        group_name[8] = "sdram_dqm";
        group_name[9] = "sdram_dq driven";
        group_name[10] = "host_irq_n";
        group_name[11] = "qspi_io driven";
        group_name[12] = "resets held";
        group_name[13] = "lane controls";
        group_name[14] = "port controls";
        group_name[15] = "host and capture";
        for (group = 0; group < GROUPS; group = group + 1)
            group_unknown[group] = 0;
    end

    function automatic unknown(input [255:0] value);
        unknown = ^value === 1'bx;
    endfunction

    reg [GROUPS-1:0] seen;
    integer          dq_bit;
    reg              dq_bad;
    integer          line;
    reg              qspi_bad;

    task sample;
        begin
            dq_bad = 1'b0;
            for (dq_bit = 0; dq_bit < 32; dq_bit = dq_bit + 1)
                if (unknown({255'd0, dq_release[dq_bit]}) || (dq_release[dq_bit] === 1'b0 && unknown({255'd0, sdram_dq[dq_bit]})))
                    dq_bad = 1'b1;

            qspi_bad = 1'b0;
            for (line = 0; line < 4; line = line + 1)
                if (unknown({255'd0, qspi_release[line]}) || (qspi_release[line] === 1'b0 && unknown({255'd0, qspi_io[line]})))
                    qspi_bad = 1'b1;

            seen[0]  = unknown({248'd0, rgmii_txc});
            seen[1]  = unknown({224'd0, rgmii_txd});
            seen[2]  = unknown({248'd0, rgmii_tx_ctl});
            seen[3]  = unknown({255'd0, phy_mdc});
            seen[4]  = unknown({255'd0, mdio_drive}) || (mdio_drive === 1'b1 && unknown({255'd0, phy_mdio}));
            seen[5]  = unknown({254'd0, phy_reset_n});
            seen[6]  = unknown({250'd0, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n});
            seen[7]  = unknown({241'd0, sdram_ba, sdram_a});
            seen[8]  = unknown({252'd0, sdram_dqm});
            seen[9]  = dq_bad || unknown({255'd0, sdram_drive});
            seen[10] = unknown({255'd0, host_irq_n});
            seen[11] = qspi_bad;
            seen[12] = unknown({200'd0, resets}) || resets !== 56'd0;
            seen[13] = unknown({252'd0, frame_start, verdict_valid});
            seen[14] = unknown({224'd0, tx_ready, gather_take, forward_read, tx_write}) || tx_ready !== 8'hFF;
            seen[15] = unknown({253'd0, acknowledge_toggle, capture_take, sdram_request_valid});

            samples = samples + 1;
            for (group = 0; group < GROUPS; group = group + 1)
                if (seen[group]) begin
                    if (group_unknown[group] < 4)
                        $display("unknown %0s at %0.3f us", group_name[group], $realtime / 1.0e6);
                    group_unknown[group] = group_unknown[group] + 1;
                end
        end
    endtask

    // reset, lock and release, then the checked run
    realtime locked_at;
    realtime released_at;
    realtime initialized_at = 0;
    integer  failures;

    initial begin
        #1000000 reset_n = 1'b1;

        wait (dut.locked === 1'b1);
        locked_at = $realtime;
        $display("plls locked at %0.3f us", locked_at / 1.0e6);

        fork : release_wait
            begin
                wait (resets === 56'd0);
                disable release_wait;
            end
            begin
                #(RELEASE_LIMIT_US * 1000000.0);
                $display("FAIL resets not all released after %0d us: %b", RELEASE_LIMIT_US, resets);
                $display("0 passed, 1 failed");
                $fatal(1);
            end
        join
        released_at = $realtime;
        $display("every reset released at %0.3f us", released_at / 1.0e6);

        fork
            begin
                wait (dut.sdram_initialized === 1'b1);
                initialized_at = $realtime;
            end
        join_none

        repeat (CHECK_NS * 1000 / SAMPLE_PS) begin
            #(SAMPLE_PS);
            sample;
        end

        failures = 0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            $display("%-20s unknown in %0d of %0d samples", group_name[group], group_unknown[group], samples);
            if (group_unknown[group] != 0)
                failures = failures + 1;
        end
        $display("checked from %0.3f to %0.3f us", released_at / 1.0e6, $realtime / 1.0e6);

        // the window must take in the sdram power-up sequence and the first refreshes
        if (initialized_at == 0) begin
            $display("sdram controller not initialized by the end of the run");
            failures = failures + 1;
        end else begin
            $display("sdram controller initialized at %0.3f us", initialized_at / 1.0e6);
        end
        if (failures != 0) begin
            $display("FAIL %0d checks", failures);
            $display("%0d passed, %0d failed", GROUPS + 1 - failures, failures);
            $fatal(1);
        end
        $display("%0d passed, 0 failed", GROUPS + 1);
        $finish;
    end

endmodule

`default_nettype wire
