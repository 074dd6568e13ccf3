`default_nettype none

// qspi_slave on its own balls, with the core side fed from and folded into core_clk registers
module qspi_pin_probe (
    input  wire       qspi_sck,
    input  wire       qspi_cs_n,
    inout  wire [3:0] qspi_io,
    input  wire       core_clk,
    input  wire       core_in,
    output reg        core_out
);

    reg  [37:0] core_side;
    wire [3:0]  qspi_in;
    wire [3:0]  qspi_out;
    wire [3:0]  qspi_release;
    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [23:0] request_address;
    wire [31:0] request_data;
    wire        request_clear;

    always @(posedge core_clk)
        core_side <= {core_side[36:0], core_in};

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : qspi_pads
            BB u_pad (.I(qspi_out[line]), .T(qspi_release[line]), .O(qspi_in[line]), .B(qspi_io[line]));
        end
    endgenerate

    qspi_slave u_qspi (
        .power_on_reset(core_side[37]),
        .core_running(core_side[36]),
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
        .acknowledge_toggle(core_side[35]),
        .response_data(core_side[31:0]),
        .response_failed(core_side[34]),
        .response_empty(core_side[33])
    );

    always @(posedge core_clk)
        core_out <= ^{request_toggle, request_kind, request_address, request_data, request_clear};

endmodule

`default_nettype wire
