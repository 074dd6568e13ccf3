`default_nettype none

// receive capture of the eight ports alone, under the same instance names as ipf_top
module rx_probe (
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire        host_irq_n
);

    wire [7:0] folded;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : ports
            wire [7:0] data;
            wire       valid;
            wire       error;
            reg        fold;

            rgmii_rx #(.DELAY_TAPS(port >= 6 ? 20 : 0)) u_port (
                .rx_clk(rgmii_rxc[port]),
                .rxd(rgmii_rxd[4*port +: 4]),
                .rx_ctl(rgmii_rx_ctl[port]),
                .rx_data(data),
                .rx_valid(valid),
                .rx_error(error)
            );

            always @(posedge rgmii_rxc[port])
                fold <= ^{data, valid, error};

            assign folded[port] = fold;
        end
    endgenerate

    assign host_irq_n = ^folded;

endmodule

`default_nettype wire
