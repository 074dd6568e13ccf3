`default_nettype none

// dual-clock RAM for FIFOs across domains, inferred as DP16KD
module ram_sdp_dual_clock #(
    parameter WIDTH = 72,
    parameter DEPTH = 512,
    parameter ADDR_BITS = 9
) (
    input  wire                 write_clk,
    input  wire                 write_enable,
    input  wire [ADDR_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]     write_data,
    input  wire                 read_clk,
    input  wire                 read_enable,
    input  wire [ADDR_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]     read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    integer index;
    initial
        for (index = 0; index < DEPTH; index = index + 1)
            memory[index] = {WIDTH{1'b0}};

    always @(posedge write_clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clk)
        if (read_enable)
            read_data <= memory[read_address];

endmodule

`default_nettype wire
