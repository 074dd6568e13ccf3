`default_nettype none

// LUT4 of the ECP5 fabric, for a bench built with SYNTHESIS defined
module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

`default_nettype wire
