`default_nettype none

module window_ring (
    input  wire        clk,
    input  wire        reset,

    output reg         slot_available,
    output reg  [3:0]  slot_next,
    input  wire        allocate,
    input  wire [3:0]  allocate_slot,
    input  wire        free,
    input  wire [3:0]  free_slot,
    input  wire [15:0] capture_free,
    input  wire        release_request,
    input  wire [3:0]  release_slot,
    input  wire [15:0] reading,

    input  wire        write_enable,
    input  wire [3:0]  write_slot,
    input  wire [4:0]  write_index,
    input  wire [63:0] write_data,

    input  wire        read_enable,
    input  wire [3:0]  read_slot,
    input  wire [4:0]  read_index,

    output wire [63:0] read_data,

    input  wire        capture_read,
    input  wire [3:0]  capture_slot,
    input  wire [4:0]  capture_index,
    output wire [63:0] capture_data
);

    // Free list. A slot returns once it has been released, by the verdict, the capture writer
    // or the gatherer, and the gatherer has no read left to issue or to land for it, so the
    // cycle after its last beat is written at the earliest.
    reg [15:0] slot_free;
    reg [15:0] released;

    // The next slot and its flag are registered from the free list less the slot allocated
    // in this cycle, so an allocation depends on registers alone. A returned slot is offered
    // one cycle after it is back on the free list.
    reg [15:0] next_mask;

    wire [15:0] allocated    = allocate ? next_mask : 16'd0;
    wire [15:0] release_now  = (free ? 16'd1 << free_slot : 16'd0) | capture_free
                             | (release_request ? 16'd1 << release_slot : 16'd0);
    wire [15:0] release_seen = released | release_now;
    wire [15:0] returned     = ~slot_free & release_seen & ~reading;

    // lowest free slot, with and without the one being allocated
    wire [15:0] kept_free = slot_free & ~next_mask;
    reg  [15:0] first_free, first_kept;
    reg  [3:0]  first_free_slot, first_kept_slot;

    integer i;
    always @* begin
        first_free      = 16'd0;
        first_kept      = 16'd0;
        first_free_slot = 4'd0;
        first_kept_slot = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (slot_free[i]) begin
                first_free      = 16'd1 << i;
                first_free_slot = i[3:0];
            end
            if (kept_free[i]) begin
                first_kept      = 16'd1 << i;
                first_kept_slot = i[3:0];
            end
        end
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            slot_free      <= 16'hffff;
            released       <= 16'd0;
            next_mask      <= 16'd1;
            slot_next      <= 4'd0;
            slot_available <= 1'b1;
        end else begin
            slot_free <= (slot_free & ~allocated) | returned;
            released  <= release_seen & ~returned & ~allocated;
            if (allocate) begin
                next_mask      <= first_kept;
                slot_next      <= first_kept_slot;
                slot_available <= |kept_free;
            end else begin
                next_mask      <= first_free;
                slot_next      <= first_free_slot;
                slot_available <= |slot_free;
            end
        end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if ((release_now & slot_free) != 16'd0) begin
            $display("window_ring: release of a free slot, %h", release_now & slot_free);
            $stop;
        end
        if (allocate && (!slot_available || !slot_free[slot_next] || allocate_slot != slot_next)) begin
            $display("window_ring: allocation of slot %0d, offered %0d, available %b", allocate_slot,
                     slot_next, slot_available);
            $stop;
        end
    end
`endif

    // two copies written alike, one read by the extractor and one by the capture writer
    ram_sdp #(
        .WIDTH(64),
        .DEPTH(512),
        .ADDR_BITS(9)
    ) u_ram (
        .clk(clk),
        .write_enable(write_enable),
        .write_address({write_slot, write_index}),
        .write_data(write_data),
        .read_enable(read_enable),
        .read_address({read_slot, read_index}),
        .read_data(read_data)
    );

    ram_sdp #(
        .WIDTH(64),
        .DEPTH(512),
        .ADDR_BITS(9)
    ) u_capture_ram (
        .clk(clk),
        .write_enable(write_enable),
        .write_address({write_slot, write_index}),
        .write_data(write_data),
        .read_enable(capture_read),
        .read_address({capture_slot, capture_index}),
        .read_data(capture_data)
    );

endmodule

`default_nettype wire
