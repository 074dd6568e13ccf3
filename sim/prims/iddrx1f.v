`timescale 1ps / 1fs
`default_nettype none

// the module name is the vendor cell's
/* verilator lint_off DECLFILENAME */

module IDDRX1F #(
    // global set and reset is not modelled
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    // the pair taken at one rising edge and the falling edge after it
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

endmodule

`default_nettype wire
