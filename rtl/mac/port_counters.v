`default_nettype none

module port_counters (
    input  wire        core_clk,
    input  wire        core_reset,

    input  wire        rx_commit,
    input  wire [10:0] rx_commit_length,
    input  wire        rx_fcs_error,
    input  wire        rx_runt,
    input  wire        rx_oversize,
    input  wire        rx_overflow,
    input  wire        rx_clock_loss,
    input  wire        forwarded,
    input  wire        dropped,
    input  wire        exception,
    input  wire        tx_frame,
    input  wire [10:0] tx_frame_length,
    input  wire        receive_clock_good,
    input  wire        receive_in_reset,

    input  wire [3:0]  read_index,
    output reg  [31:0] read_value,

    input  wire        subtract,
    input  wire [3:0]  subtract_index,
    input  wire [31:0] subtract_amount
);

    localparam COUNTERS = 12;
    localparam STATUS_INDEX = 12;

    wire [11:0] increment [0:COUNTERS-1];
    wire [31:0] counter [0:COUNTERS-1];

    assign increment[0]  = {11'd0, rx_commit};
    assign increment[1]  = rx_commit ? {1'b0, rx_commit_length} : 12'd0;
    assign increment[2]  = {11'd0, rx_fcs_error};
    assign increment[3]  = {11'd0, rx_runt};
    assign increment[4]  = {11'd0, rx_oversize};
    assign increment[5]  = {11'd0, rx_overflow};
    assign increment[6]  = {11'd0, rx_clock_loss};
    assign increment[7]  = {11'd0, forwarded};
    assign increment[8]  = {11'd0, dropped};
    assign increment[9]  = {11'd0, exception};
    assign increment[10] = {11'd0, tx_frame};
    assign increment[11] = tx_frame ? {1'b0, tx_frame_length} : 12'd0;

    // each event is held for a cycle before it is added, which cuts the paths
    // from the synchronizers; a subtraction takes the adder for its cycle and
    // the held amount waits one more cycle, together with any new event
    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : count
            localparam WIDTH = (i == 1 || i == 11) ? 12 : 2;

            reg  [31:0]      value;
            reg  [WIDTH-1:0] held;
            wire             selected = subtract && subtract_index == i;
            wire [31:0]      addend = selected ? ~subtract_amount : {{(32 - WIDTH){1'b0}}, held};

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    held  <= {WIDTH{1'b0}};
                    value <= 32'd0;
                end else begin
                    held  <= (selected ? held : {WIDTH{1'b0}}) + increment[i][WIDTH-1:0];
                    value <= value + addend + {31'd0, selected};
                end

            assign counter[i] = value;
        end
    endgenerate

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            read_value <= 32'd0;
        else if (read_index < COUNTERS)
            read_value <= counter[read_index];
        else if (read_index == STATUS_INDEX)
            read_value <= {30'd0, receive_in_reset, receive_clock_good};
        else
            read_value <= 32'd0;
    end

endmodule

`default_nettype wire
