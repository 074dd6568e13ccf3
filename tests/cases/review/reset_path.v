`default_nettype none

// an asynchronous reset decoded from a slow product, so that the worst path ends at LSR
module reset_path (
    input  wire        clk,
    input  wire [31:0] operand,
    output reg  [7:0]  count
);

    reg [31:0] held;

    always @(posedge clk)
        held <= operand;

    wire [31:0] square = held * held;
    wire        clear = square[31];

    always @(posedge clk or posedge clear)
        if (clear)
            count <= 8'd0;
        else
            count <= count + 8'd1;

endmodule

`default_nettype wire
