module mac_rx_length_check (
    input wire        rx_clk,
    input wire        reset,
    input wire        too_long,
    input wire [10:0] length
);

    reg started = 1'b0;

    always @(posedge rx_clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (reset);

    // too_long is only ever set above the limit, where the length compare alone decides
    always @(*)
        if (!reset)
            assert (!too_long || length > 11'd1526);

endmodule

bind mac_rx mac_rx_length_check u_length_check (
    .rx_clk(rx_clk), .reset(reset), .too_long(too_long), .length(length)
);
