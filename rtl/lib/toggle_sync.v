`default_nettype none

// pulse across domains as a toggle; pulses must be further apart than three destination cycles
module toggle_sync (
    input  wire source_clk,
    input  wire source_reset,
    input  wire pulse_in,
    input  wire destination_clk,
    input  wire destination_reset,
    output wire pulse_out
);

    reg source_toggle;

    always @(posedge source_clk or posedge source_reset)
        if (source_reset)
            source_toggle <= 1'b0;
        else if (pulse_in)
            source_toggle <= ~source_toggle;

    wire synced;
    reg  synced_last;

    sync_bit #(.STAGES(2)) u_sync (
        .clk(destination_clk), .reset(destination_reset), .in(source_toggle), .out(synced)
    );

    always @(posedge destination_clk or posedge destination_reset)
        if (destination_reset)
            synced_last <= 1'b0;
        else
            synced_last <= synced;

    assign pulse_out = synced ^ synced_last;

endmodule

`default_nettype wire
