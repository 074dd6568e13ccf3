`default_nettype none

// inputs taken straight into one flip-flop each, the shape that an I/O register can hold
module registered_inputs (
    input  wire       sck,
    input  wire [3:0] io_in,
    output reg  [7:0] command
);

    reg [3:0] io_sampled;

    always @(posedge sck) begin
        io_sampled <= io_in;
        command    <= {command[3:0], io_sampled};
    end

endmodule

`default_nettype wire
