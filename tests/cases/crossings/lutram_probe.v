`default_nettype none

// Two port MACs routed alone, with the names of the full design, so that the LUT RAM read
// bound of check_crossings.py runs on a real route. The core-side outputs are registered on
// core_clk as the lanes register them.
module lutram_probe (
    input  wire [1:0]   rgmii_rxc,
    input  wire [7:0]   rgmii_rxd,
    input  wire [1:0]   rgmii_rx_ctl,
    output wire [1:0]   rgmii_txc,
    output wire [7:0]   rgmii_txd,
    output wire [1:0]   rgmii_tx_ctl,
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire [1:0]   gather_take,
    input  wire [1:0]   gather_read,
    input  wire [17:0]  gather_address,
    input  wire [1:0]   forward_read,
    input  wire [17:0]  forward_address,
    input  wire [1:0]   forward_release,
    input  wire [1:0]   lane_idle,
    input  wire [1:0]   tx_write,
    input  wire [127:0] tx_data,
    input  wire [1:0]   tx_end,
    input  wire [21:0]  tx_length,
    input  wire [1:0]   forwarded,
    input  wire [1:0]   dropped,
    input  wire [1:0]   exception,
    input  wire [3:0]   read_index,
    input  wire [1:0]   subtract,
    input  wire [3:0]   subtract_index,
    input  wire [31:0]  subtract_amount,
    output reg  [317:0] core_outputs
);

    wire [189:0] outputs;
    wire [127:0] core_data;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : ports
            port_mac #(.IO_CELLS(0), .CORE_CLK_KHZ(80000)) u_port (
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
                .open_start(outputs[95*port + 0 +: 9]),
                .open_words(outputs[95*port + 9 +: 6]),
                .gather_valid(outputs[95*port + 15]),
                .gather_length(outputs[95*port + 16 +: 11]),
                .gather_cancelled(outputs[95*port + 27]),
                .gather_take(gather_take[port]),
                .gather_frozen(outputs[95*port + 28]),
                .gather_read(gather_read[port]),
                .gather_address(gather_address[9*port +: 9]),
                .forward_valid(outputs[95*port + 29]),
                .forward_start(outputs[95*port + 30 +: 9]),
                .forward_length(outputs[95*port + 39 +: 11]),
                .forward_read(forward_read[port]),
                .forward_address(forward_address[9*port +: 9]),
                .forward_grant(outputs[95*port + 50]),
                .forward_release(forward_release[port]),
                .read_data(core_data[64*port +: 64]),
                .port_ready(outputs[95*port + 51]),
                .lane_idle(lane_idle[port]),
                .tx_free_words(outputs[95*port + 52 +: 10]),
                .tx_write(tx_write[port]),
                .tx_data(tx_data[64*port +: 64]),
                .tx_end(tx_end[port]),
                .tx_length(tx_length[11*port +: 11]),
                .tx_ready(outputs[95*port + 62]),
                .forwarded(forwarded[port]),
                .dropped(dropped[port]),
                .exception(exception[port]),
                .read_index(read_index),
                .read_value(outputs[95*port + 63 +: 32]),
                .subtract(subtract[port]),
                .subtract_index(subtract_index),
                .subtract_amount(subtract_amount)
            );
        end
    endgenerate

    always @(posedge core_clk)
        core_outputs <= {core_data, outputs};

endmodule

`default_nettype wire
