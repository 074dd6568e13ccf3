`default_nettype none

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    // Kept apart, so that synthesis does not merge the synchronizers of different units into
    // one net. The attribute must sit on the process, because a kept wire alone does not stop
    // identical flip-flops from being merged.
    (* async_reg = "true", keep = "true" *) reg [STAGES-1:0] chain;

    (* keep *)
    always @(posedge clk or posedge reset_in)
        if (reset_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign reset_out = chain[STAGES-1];

endmodule

`default_nettype wire
