`default_nettype none

// L6MUX21 of the ECP5 slice, for a bench built with SYNTHESIS defined
module L6MUX21 (
    input  wire D0,
    input  wire D1,
    input  wire SD,
    output wire Z
);

    assign Z = SD ? D1 : D0;

endmodule

`default_nettype wire
