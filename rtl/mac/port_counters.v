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

    input  wire        subtract_request,
    input  wire [3:0]  subtract_request_index,
    input  wire [31:0] subtract_request_amount
);

    localparam COUNTERS = 12;
    localparam STATUS_INDEX = 12;

    wire [11:0] increment [0:COUNTERS-1];

    // The host's subtraction is taken into local flip-flops first. They are kept, because
    // synthesis would otherwise share one set between the eight ports across the die.
    reg        subtract;
    reg [3:0]  subtract_index;
    reg [31:0] subtract_amount;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            subtract <= 1'b0;
        else
            subtract <= subtract_request && subtract_request_index < COUNTERS;

    (* keep *)
    always @(posedge core_clk) begin
        subtract_index <= subtract_request_index;
        subtract_amount <= subtract_request_amount;
    end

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

    // The counters sit in LUT RAM behind one adder that visits them in turn, with the amount
    // of a turn staged a cycle ahead. A subtraction takes the adder at once and holds the turn
    // back a cycle. A visit reads its counter in one cycle and writes the sum in the next, and
    // a read of the counter being written takes the sum instead.
    reg  [31:0] values [0:15];
    reg  [COUNTERS-1:0] written;
    reg  [3:0]  turn;
    reg  [3:0]  staged_index;
    reg  [11:0] staged_amount;
    wire [11:0] pending [0:COUNTERS-1];

    wire        clearing = subtract;
    wire [3:0]  visit = clearing ? subtract_index : staged_index;

    reg         update;
    reg  [3:0]  update_index;
    reg  [31:0] update_base;
    reg  [31:0] update_addend;
    reg         update_carry;

    wire [31:0] sum = update_base + update_addend + {31'd0, update_carry};
    wire        forward = update && update_index == visit;

    always @(posedge core_clk) begin
        update_index  <= visit;
        update_base   <= forward ? sum : written[visit] ? values[visit] : 32'd0;
        update_addend <= clearing ? ~subtract_amount : {20'd0, staged_amount};
        update_carry  <= clearing;
    end

    always @(posedge core_clk)
        if (update)
            values[update_index] <= sum;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            update        <= 1'b0;
            written       <= {COUNTERS{1'b0}};
            turn          <= 4'd0;
            staged_index  <= 4'd0;
            staged_amount <= 12'd0;
        end else begin
            update <= 1'b1;
            if (update)
                written[update_index] <= 1'b1;
            if (!clearing) begin
                turn          <= (turn == COUNTERS - 1) ? 4'd0 : turn + 4'd1;
                staged_index  <= turn;
                staged_amount <= pending[turn];
            end
        end

    // events wait in a small sum per counter, and reach it within 13 cycles
    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : event_sum
            localparam WIDTH = (i == 1 || i == 11) ? 12 : 5;

            reg  [WIDTH-1:0] held;
            wire             taken = !clearing && turn == i;

            always @(posedge core_clk or posedge core_reset)
                if (core_reset)
                    held <= {WIDTH{1'b0}};
                else
                    held <= (taken ? {WIDTH{1'b0}} : held) + increment[i][WIDTH-1:0];

            if (WIDTH < 12) begin : narrow
                assign pending[i] = {{(12 - WIDTH){1'b0}}, held};
            end else begin : wide
                assign pending[i] = held;
            end
        end
    endgenerate

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            read_value <= 32'd0;
        else if (read_index < COUNTERS)
            read_value <= written[read_index] ? values[read_index] : 32'd0;
        else if (read_index == STATUS_INDEX)
            read_value <= {30'd0, receive_in_reset, receive_clock_good};
        else
            read_value <= 32'd0;
    end

endmodule

`default_nettype wire
