`default_nettype none

// simple dual-port RAM with a registered read, written RATIO read words at a time, inferred as
// one DP16KD with a wide write port
module ram_asym #(
    parameter READ_WIDTH = 16,
    parameter RATIO = 2,
    parameter RATIO_BITS = 1,
    parameter READ_ADDR_BITS = 8
) (
    input  wire                                 clk,
    input  wire                                 write_enable,
    input  wire [READ_ADDR_BITS-RATIO_BITS-1:0] write_address,
    input  wire [READ_WIDTH*RATIO-1:0]          write_data,
    input  wire [READ_ADDR_BITS-1:0]            read_address,
    output reg  [READ_WIDTH-1:0]                read_data
);

    // no user reads an address in the cycle it is written, so yosys builds no collision bypass
    (* no_rw_check *)
    reg [READ_WIDTH-1:0] memory [0:(1 << READ_ADDR_BITS)-1];

    integer index;
    initial
        for (index = 0; index < (1 << READ_ADDR_BITS); index = index + 1)
            memory[index] = {READ_WIDTH{1'b0}};

    always @(posedge clk) begin
        if (write_enable)
            for (index = 0; index < RATIO; index = index + 1)
                memory[{write_address, index[RATIO_BITS-1:0]}] <= write_data[READ_WIDTH*index +: READ_WIDTH];
        read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
