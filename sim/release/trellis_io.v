`default_nettype none

// Stands in for the I/O buffer model of the installed Yosys, because that model compares T
// with z, which is not supported in a Verilator build. Every pad of ipf_top is bidirectional,
// so only that mode is modelled.
/* verilator lint_off DECLFILENAME */
module TRELLIS_IO #(
    /* verilator lint_off UNUSEDPARAM */
    parameter DIR = "BIDIR"
    /* verilator lint_on UNUSEDPARAM */
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

`default_nettype wire
