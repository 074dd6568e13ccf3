`default_nettype none

// the same transfer through a flip-flop of the write clock, which the timer sees as a crossing
module flop_crossing (
    input  wire       write_clk,
    input  wire       read_clk,
    input  wire       write_enable,
    input  wire [3:0] write_data,
    output reg  [3:0] read_data
);

    reg [3:0] held;

    always @(posedge write_clk)
        if (write_enable)
            held <= write_data;

    always @(posedge read_clk)
        read_data <= held;

endmodule

`default_nettype wire
