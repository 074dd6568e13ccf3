`default_nettype none

module sync_bit #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire in,
    output wire out
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    always @(posedge clk or posedge reset)
        if (reset)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], in};

    assign out = chain[STAGES-1];

endmodule

`default_nettype wire
