`default_nettype none

module ddr_in #(
    parameter IO_CELLS = 1,
    // the fabric stand-in has no delay line
    /* verilator lint_off UNUSEDPARAM */
    parameter DELAY_TAPS = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire clk,
    input  wire pin,
    output wire rise,
    output wire fall
);

    generate
        if (IO_CELLS) begin : io_cell
            wire delayed;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) u_delay (
                .A(pin), .Z(delayed)
            );

            IDDRX1F u_capture (
                .D(delayed), .SCLK(clk), .RST(1'b0), .Q0(rise), .Q1(fall)
            );
        end else begin : fabric
            // stands in for the I/O cell when the unit is placed without pads
            reg rise_sample, fall_sample, rise_out, fall_out;

            always @(posedge clk)
                rise_sample <= pin;

            always @(negedge clk)
                fall_sample <= pin;

            always @(posedge clk) begin
                rise_out <= rise_sample;
                fall_out <= fall_sample;
            end

            assign rise = rise_out;
            assign fall = fall_out;
        end
    endgenerate

endmodule

`default_nettype wire
