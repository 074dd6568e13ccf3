`timescale 1ps / 1fs
`default_nettype none

// the module name is the vendor cell's
/* verilator lint_off DECLFILENAME */

module ODDRX1F #(
    // global set and reset is not modelled
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    // D0 goes out while SCLK is high, D1 while it is low
    assign Q = SCLK ? first : second;

endmodule

`default_nettype wire
