`default_nettype none

// sync_bit with the routed delay of its input net. Each instance draws its own delay up to
// the bound of the crossing, so the bits of one Gray pointer land apart as they may on the
// routed design.
module sync_bit #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire in,
    output wire out
);

    reg [STAGES-1:0] chain;
    reg              routed;
    integer          route_delay;

    initial begin
        route_delay = {$random} % (`ROUTE_BOUND + 1);
        routed = RESET_VALUE;
    end

    // transport delay, because a bit of a Gray pointer never toggles twice within the bound
    always @(in)
        routed <= #(route_delay) in;

    always @(posedge clk or posedge reset)
        if (reset)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], routed};

    assign out = chain[STAGES-1];

endmodule

`default_nettype wire
