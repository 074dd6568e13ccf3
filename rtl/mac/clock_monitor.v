`default_nettype none

module clock_monitor #(
    parameter CORE_CLK_KHZ = 90000,
    parameter WINDOW_CYCLES = 4096,
    parameter STABLE_WINDOWS = 2,
    parameter TIMEOUT_CYCLES = 32
) (
    input  wire core_clk,
    input  wire core_reset,
    input  wire activity,
    input  wire drained,
    output reg  receive_hold,
    output reg  receive_hold_rx,
    output reg  freeze,
    output reg  clear,
    output reg  discard_hold,
    output reg  clock_good,
    output reg  clock_loss
);

    // one activity pulse per eight receive clocks
    localparam integer EXPECTED   = (WINDOW_CYCLES * 125000) / (8 * CORE_CLK_KHZ);
    localparam integer TOLERANCE  = EXPECTED / 50;
    localparam integer COUNT_LOW  = EXPECTED - TOLERANCE;
    localparam integer COUNT_HIGH = EXPECTED + TOLERANCE;

    localparam RUN   = 2'd0;
    localparam DRAIN = 2'd1;
    localparam WAIT  = 2'd2;

    reg [1:0]  state;
    reg [11:0] window_count;
    reg [10:0] edge_count;
    reg [5:0]  quiet_count;
    reg [1:0]  good_windows;
    reg        quiet_seen;

    reg        activity_seen;

    wire window_end = {20'd0, window_count} == WINDOW_CYCLES - 1;
    wire timeout    = {26'd0, quiet_count} == TIMEOUT_CYCLES - 1;
    wire rate_good  = {21'd0, edge_count} >= COUNT_LOW && {21'd0, edge_count} <= COUNT_HIGH && !quiet_seen;

    // rate and activity checks
    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            window_count <= 12'd0;
            edge_count   <= 11'd0;
            quiet_count  <= 6'd0;
            quiet_seen   <= 1'b0;
            clock_good   <= 1'b0;
            good_windows <= 2'd0;
            activity_seen <= 1'b0;
        end else begin
            activity_seen <= activity;
            window_count  <= window_end ? 12'd0 : window_count + 12'd1;

            if (window_end)
                edge_count <= {10'd0, activity_seen};
            else if (activity_seen && edge_count != 11'h7FF)
                edge_count <= edge_count + 11'd1;

            if (activity_seen)
                quiet_count <= 6'd0;
            else if (!timeout)
                quiet_count <= quiet_count + 6'd1;

            if (window_end)
                quiet_seen <= 1'b0;
            else if (timeout)
                quiet_seen <= 1'b1;

            // the clock is checked all the time, also while the port drains
            if (timeout || (window_end && !rate_good)) begin
                good_windows <= 2'd0;
                clock_good   <= 1'b0;
            end else if (window_end && !clock_good) begin
                good_windows <= good_windows + 2'd1;
                clock_good   <= good_windows == STABLE_WINDOWS - 1;
            end
        end
    end

    // loss, drain and rejoin
    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            state        <= WAIT;
            receive_hold <= 1'b1;
            freeze       <= 1'b1;
            clear        <= 1'b0;
            discard_hold <= 1'b0;
            clock_loss   <= 1'b0;
        end else begin
            clear      <= 1'b0;
            clock_loss <= 1'b0;

            case (state)
                RUN:
                    if (timeout || (window_end && !rate_good)) begin
                        state        <= DRAIN;
                        receive_hold <= 1'b1;
                        freeze       <= 1'b1;
                        discard_hold <= 1'b1;
                        clock_loss   <= 1'b1;
                    end

                DRAIN:
                    if (drained) begin
                        state        <= WAIT;
                        clear        <= 1'b1;
                        discard_hold <= 1'b0;
                    end

                WAIT:
                    if (clock_good && !timeout) begin
                        state        <= RUN;
                        receive_hold <= 1'b0;
                        freeze       <= 1'b0;
                    end

                default:
                    state <= WAIT;
            endcase
        end
    end

    // copy for the receive resets, kept apart so that it can be placed next to them
    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            receive_hold_rx <= 1'b1;
        else if (state == RUN && (timeout || (window_end && !rate_good)))
            receive_hold_rx <= 1'b1;
        else if (state == WAIT && clock_good && !timeout)
            receive_hold_rx <= 1'b0;

`ifndef SYNTHESIS
    always @(posedge core_clk)
        if (receive_hold_rx !== receive_hold) begin
            $display("clock_monitor: receive hold copy differs");
            $stop;
        end
`endif

endmodule

`default_nettype wire
