`default_nettype none

// a 16-word LUT RAM written on one clock and read without a clock into a flip-flop of the other
module lutram_crossing (
    input  wire       write_clk,
    input  wire       read_clk,
    input  wire       write_enable,
    input  wire [3:0] write_address,
    input  wire [3:0] write_data,
    input  wire [3:0] read_address,
    output reg  [3:0] read_data
);

    reg       enable_held;
    reg [3:0] address_held;
    reg [3:0] data_held;
    reg [3:0] read_held;
    reg [3:0] memory [0:15];

    always @(posedge write_clk) begin
        enable_held  <= write_enable;
        address_held <= write_address;
        data_held    <= write_data;
        if (enable_held)
            memory[address_held] <= data_held;
    end

    always @(posedge read_clk) begin
        read_held <= read_address;
        read_data <= memory[read_held];
    end

endmodule

`default_nettype wire
