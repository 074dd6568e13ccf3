`default_nettype none

module reset_sync_clocked #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    // Asserted and released on clock edges only, for logic that writes a memory whose contents
    // must outlast the reset: a reset that acts without a clock could cut a write halfway.
    // Configuration leaves it asserted.
    (* async_reg = "true", keep = "true" *) reg [STAGES-1:0] chain;

    initial
        chain = {STAGES{1'b1}};

    (* keep *)
    always @(posedge clk)
        chain <= {chain[STAGES-2:0], reset_in};

    assign reset_out = chain[STAGES-1];

endmodule

`default_nettype wire
