`timescale 1ps / 1fs
`default_nettype none

// the module name is the vendor cell's
/* verilator lint_off DECLFILENAME */

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

`default_nettype wire
