`default_nettype none

module ddr_out #(
    parameter IO_CELLS = 1
) (
    input  wire clk,
    input  wire rise,
    input  wire fall,
    output wire pin
);

    generate
        if (IO_CELLS) begin : io_cell
            ODDRX1F u_launch (
                .SCLK(clk), .RST(1'b0), .D0(rise), .D1(fall), .Q(pin)
            );
        end else begin : fabric
            // stands in for the I/O cell when the unit is placed without pads
            reg rise_out, fall_out;

            always @(posedge clk) begin
                rise_out <= rise;
                fall_out <= fall;
            end

            assign pin = rise_out ^ fall_out;
        end
    endgenerate

endmodule

`default_nettype wire
