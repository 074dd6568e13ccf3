`default_nettype none

// a queue written through a pointer that the write side's own hold clears without a clock,
// read on by a side that the hold does not reach, and counts kept through every reset
// written through a valid bit with an asynchronous reset
module pointer_bad (
    input  wire        write_clk,
    input  wire        read_clk,
    input  wire        base_reset,
    input  wire        write_hold,
    input  wire        push,
    input  wire [15:0] push_data,
    input  wire        pop,
    output wire [15:0] head,
    input  wire        hit,
    input  wire [3:0]  hit_rule,
    input  wire [3:0]  read_rule,
    output wire [15:0] count
);

    wire write_reset, read_reset;

    reset_sync u_write_reset (.clk(write_clk), .reset_in(base_reset | write_hold), .reset_out(write_reset));
    reset_sync u_read_reset (.clk(read_clk), .reset_in(base_reset), .reset_out(read_reset));

    reg [15:0] queue [0:15];
    reg [3:0]  write_pointer;
    reg        write_valid;
    reg [15:0] write_data;
    reg [3:0]  read_pointer;

    always @(posedge write_clk or posedge write_reset)
        if (write_reset) begin
            write_pointer <= 4'd0;
            write_valid   <= 1'b0;
            write_data    <= 16'd0;
        end else begin
            write_valid <= push;
            write_data  <= push_data;
            if (write_valid)
                write_pointer <= write_pointer + 4'd1;
        end

    always @(posedge write_clk)
        if (write_valid)
            queue[write_pointer] <= write_data;

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            read_pointer <= 4'd0;
        else if (pop)
            read_pointer <= read_pointer + 4'd1;

    assign head = queue[read_pointer];

    reg [15:0] counts [0:15];
    reg        count_valid;
    reg [3:0]  count_rule;
    reg [15:0] count_value;
    reg [15:0] count_read;

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            count_valid <= 1'b0;
        else
            count_valid <= hit;

    always @(posedge read_clk) begin
        count_rule  <= hit_rule;
        count_value <= counts[hit_rule] + 16'd1;
        if (count_valid)
            counts[count_rule] <= count_value;
        count_read <= counts[read_rule];
    end

    assign count = count_read;

endmodule

`default_nettype wire
