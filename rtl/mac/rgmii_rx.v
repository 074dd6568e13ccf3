`default_nettype none

module rgmii_rx #(
    parameter IO_CELLS = 1,
    parameter DELAY_TAPS = 0
) (
    input  wire       rx_clk,
    input  wire [3:0] rxd,
    input  wire       rx_ctl,
    output reg  [7:0] rx_data,
    output reg        rx_valid,
    output reg        rx_error
);

    wire [4:0] pins = {rx_ctl, rxd};
    wire [4:0] rise, fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            ddr_in #(.IO_CELLS(IO_CELLS), .DELAY_TAPS(DELAY_TAPS)) u_pin (
                .clk(rx_clk), .pin(pins[i]), .rise(rise[i]), .fall(fall[i])
            );
        end
    endgenerate

    // falling edge carries the high nibble and RX_DV xor RX_ER
    always @(posedge rx_clk) begin
        rx_data  <= {fall[3:0], rise[3:0]};
        rx_valid <= rise[4];
        rx_error <= rise[4] ^ fall[4];
    end

endmodule

`default_nettype wire
