`default_nettype none

module mdio_master #(
    parameter CORE_CLK_KHZ = 90000
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    // smallest even divider that keeps mdc at or below 2.25 MHz, so the
    // 2.5 MHz limit holds even if core_clk runs a ninth above CORE_CLK_KHZ
    localparam MDC_DIVIDER = 2 * ((CORE_CLK_KHZ + 4499) / 4500);
    localparam HALF        = MDC_DIVIDER / 2;
    localparam PHASE_BITS  = $clog2(MDC_DIVIDER);

    localparam [31:0] PHASE_LAST   = MDC_DIVIDER - 1;
    localparam [31:0] PHASE_CHANGE = 1;
    localparam [31:0] PHASE_RISE   = HALF;
    localparam [31:0] PHASE_TAKE   = HALF + 1;

    // bit slots: quiet and flush after a reset, preamble, frame, idle
    localparam [6:0] SLOT_FLUSH      = 7'd1;
    localparam [6:0] SLOT_PREAMBLE   = 7'd33;
    localparam [6:0] SLOT_FRAME      = 7'd65;
    localparam [6:0] SLOT_TURNAROUND = 7'd79;
    localparam [6:0] SLOT_IDLE       = 7'd97;

    // The line is sampled one core cycle before MDC rises, through two flops,
    // because an absent PHY leaves it to the pull-up, whose slow edge after the
    // turnaround can meet the sampling edge.
    wire mdio_synced;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_mdio_sync (
        .clk(clk), .reset(reset), .in(mdio_in), .out(mdio_synced)
    );

    // bit and phase counters
    reg [6:0]            slot;
    reg [PHASE_BITS-1:0] phase;
    reg                  reading;
    reg                  flush_pending;
    reg [31:0]           frame;
    reg [15:0]           shift_in;

    wire last_phase = phase == PHASE_LAST[PHASE_BITS-1:0];
    wire done       = busy && slot == SLOT_IDLE && last_phase;
    wire quiet      = slot < SLOT_FLUSH || slot == SLOT_IDLE;
    wire released   = slot < SLOT_PREAMBLE || slot == SLOT_IDLE || (reading && slot >= SLOT_TURNAROUND);

    // A frame cut by a reset is completed by the PHY from whatever follows, and
    // a cut read leaves the PHY driving its data. The first transaction after a
    // reset therefore starts with one MDC period low, so that no MDC period
    // spans the reset short, and 32 clocks of released MDIO.
    always @(posedge clk or posedge reset)
        if (reset) begin
            busy          <= 1'b0;
            slot          <= 7'd0;
            phase         <= {PHASE_BITS{1'b0}};
            reading       <= 1'b0;
            flush_pending <= 1'b1;
            frame         <= 32'd0;
        end else if (!busy) begin
            if (start) begin
                busy          <= 1'b1;
                slot          <= flush_pending ? 7'd0 : SLOT_PREAMBLE;
                phase         <= {PHASE_BITS{1'b0}};
                reading       <= read;
                flush_pending <= 1'b0;
                frame         <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                                  read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
            end
        end else begin
            phase <= last_phase ? {PHASE_BITS{1'b0}} : phase + 1'b1;
            if (last_phase)
                slot <= slot + 1'b1;
            if (phase == PHASE_CHANGE[PHASE_BITS-1:0] && slot >= SLOT_FRAME)
                frame <= {frame[30:0], 1'b0};
            if (done)
                busy <= 1'b0;
        end

    // MDIO changes one core cycle after MDC falls
    always @(posedge clk or posedge reset)
        if (reset) begin
            mdc      <= 1'b0;
            mdio_out <= 1'b1;
            mdio_oe  <= 1'b0;
        end else begin
            mdc <= busy && !quiet && phase >= PHASE_RISE[PHASE_BITS-1:0];
            if (busy && phase == PHASE_CHANGE[PHASE_BITS-1:0]) begin
                mdio_oe  <= !released;
                mdio_out <= slot < SLOT_FRAME || frame[31];
            end
        end

    // read data, two cycles behind the pin
    always @(posedge clk or posedge reset)
        if (reset) begin
            shift_in  <= 16'd0;
            read_data <= 16'd0;
        end else begin
            if (busy && !quiet && phase == PHASE_TAKE[PHASE_BITS-1:0])
                shift_in <= {shift_in[14:0], mdio_synced};
            if (done && reading)
                read_data <= shift_in;
        end

endmodule

`default_nettype wire
