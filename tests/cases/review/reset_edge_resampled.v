`default_nettype none

// the start of a hold found from two flip-flops that both sample it, so they never disagree
module reset_edge_resampled (
    input  wire       clk,
    input  wire       hold_in,
    output reg        started,
    output reg  [3:0] count
);

    reg [2:0] chain;

    always @(posedge clk or posedge hold_in)
        if (hold_in)
            chain <= 3'b111;
        else
            chain <= {chain[1:0], 1'b0};

    wire hold = chain[2];

    always @(posedge clk or posedge hold)
        if (hold)
            count <= 4'd0;
        else
            count <= count + 4'd1;

    reg hold_seen, hold_seen_last;

    always @(posedge clk) begin
        hold_seen      <= hold;
        hold_seen_last <= hold_seen;
        started        <= hold_seen & ~hold_seen_last;
    end

endmodule

`default_nettype wire
