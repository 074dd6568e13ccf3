`default_nettype none

// PFUMX of the ECP5 slice, for a bench built with SYNTHESIS defined
module PFUMX (
    input  wire ALUT,
    input  wire BLUT,
    input  wire C0,
    output wire Z
);

    assign Z = C0 ? ALUT : BLUT;

endmodule

`default_nettype wire
