`default_nettype none

// a command byte decoded from the pins at the clock of its last nibble, two LUTs deep
module decoded_inputs (
    input  wire       sck,
    input  wire [3:0] io_in,
    output reg        read_command
);

    reg [3:0] high_nibble;

    always @(posedge sck) begin
        high_nibble  <= io_in;
        read_command <= {high_nibble, io_in} == 8'h0B || {high_nibble, io_in} == 8'h1B;
    end

endmodule

`default_nettype wire
