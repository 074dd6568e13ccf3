`default_nettype none

// simple dual-port RAM with a registered read, inferred as DP16KD
module ram_sdp #(
    parameter WIDTH = 72,
    parameter DEPTH = 512,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 write_enable,
    input  wire [ADDR_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]     write_data,
    input  wire                 read_enable,
    input  wire [ADDR_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]     read_data
);

    // no user reads an address in the cycle it is written, so yosys builds no collision bypass
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    integer index;
    initial
        for (index = 0; index < DEPTH; index = index + 1)
            memory[index] = {WIDTH{1'b0}};

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
