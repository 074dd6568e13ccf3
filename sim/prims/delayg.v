`timescale 1ps / 1fs
`default_nettype none

// the module name is the vendor cell's
/* verilator lint_off DECLFILENAME */

module DELAYG #(
    // only the user-defined mode is modelled
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE = "USER_DEFINED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // step size is an assumed figure, not a device value
    localparam real STEP_PS = 25.0;

    assign #(DEL_VALUE * STEP_PS) Z = A;

endmodule

`default_nettype wire
