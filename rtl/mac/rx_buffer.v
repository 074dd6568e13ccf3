`default_nettype none

module rx_buffer (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        word_write,
    input  wire [63:0] word_data,
    input  wire        frame_commit,
    input  wire        frame_abort,
    input  wire [10:0] commit_length,
    output reg         word_room,
    output reg         descriptor_room,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        freeze,
    input  wire        clear,
    input  wire        running,
    output wire        drained,
    output reg         commit_event,
    output reg  [10:0] commit_event_length,

    output wire        gather_valid,
    output wire [8:0]  gather_start,
    output wire [10:0] gather_length,
    input  wire        gather_take,
    input  wire        gather_read,
    input  wire [8:0]  gather_address,
    output wire        forward_valid,
    output wire [8:0]  forward_start,
    output wire [10:0] forward_length,
    input  wire        forward_read,
    input  wire [8:0]  forward_address,
    output wire        forward_grant,
    input  wire        forward_release,
    output reg  [63:0] read_data,
    output wire        port_ready
);

    function [5:0] to_gray;
        input [5:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [5:0] from_gray;
        input [5:0] gray;
        integer bit_index;
        begin
            from_gray[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // packet data
    reg  [9:0]  write_pointer;
    reg  [9:0]  commit_pointer;
    wire [63:0] ram_data;
    wire [8:0]  read_address = gather_read ? gather_address : forward_address;

    ram_sdp_dual_clock #(.WIDTH(64), .DEPTH(512), .ADDR_BITS(9)) u_data (
        .write_clk(rx_clk),
        .write_enable(word_write),
        .write_address(write_pointer[8:0]),
        .write_data(word_data),
        .read_clk(core_clk),
        .read_enable(gather_read | forward_read),
        .read_address(read_address),
        .read_data(ram_data)
    );

    // descriptor queue, written in rx_clk and read without a clock on both sides
    reg [19:0] descriptors [0:31];
    reg [9:0]  frame_starts [0:31];
    reg [5:0]  descriptor_tail;
    reg [5:0]  descriptor_tail_gray;

    integer entry;
    initial
        for (entry = 0; entry < 32; entry = entry + 1) begin
            descriptors[entry]  = 20'd0;
            frame_starts[entry] = 10'd0;
        end

    always @(posedge rx_clk)
        if (frame_commit) begin
            descriptors[descriptor_tail[4:0]]  <= {commit_pointer[8:0], commit_length};
            frame_starts[descriptor_tail[4:0]] <= commit_pointer;
        end

    // release pointer from the core side
    wire [5:0] release_gray_core;
    wire [5:0] release_gray_sync;
    reg  [5:0] release_index;
    reg  [9:0] held_from;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : release_crossing
            sync_bit #(.STAGES(2)) u_sync (
                .clk(rx_clk), .reset(rx_reset), .in(release_gray_core[i]), .out(release_gray_sync[i])
            );
        end
    endgenerate

    // room is judged against the start of the oldest unreleased frame, taken
    // a cycle late, which can only understate it
    wire [9:0] used_words = write_pointer - held_from;
    wire       descriptors_full = descriptor_tail[4:0] == release_index[4:0]
                                  && descriptor_tail[5] != release_index[5];

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            write_pointer        <= 10'd0;
            commit_pointer       <= 10'd0;
            descriptor_tail      <= 6'd0;
            descriptor_tail_gray <= 6'd0;
            word_room            <= 1'b0;
            descriptor_room      <= 1'b0;
            release_index        <= 6'd0;
            held_from            <= 10'd0;
        end else begin
            release_index <= from_gray(release_gray_sync);
            held_from     <= (release_index == descriptor_tail) ? commit_pointer
                                                                : frame_starts[release_index[4:0]];

            word_room       <= !used_words[9] && !(word_write && used_words == 10'd511);
            descriptor_room <= !descriptors_full;

            if (frame_abort)
                write_pointer <= commit_pointer;
            else if (word_write)
                write_pointer <= write_pointer + 10'd1;

            if (frame_commit) begin
                commit_pointer       <= write_pointer;
                descriptor_tail      <= descriptor_tail + 6'd1;
                descriptor_tail_gray <= to_gray(descriptor_tail + 6'd1);
            end
        end
    end

    // commit pointer into the core side, held while the port recovers
    wire [5:0] tail_gray_sync;

    generate
        for (i = 0; i < 6; i = i + 1) begin : commit_crossing
            sync_bit #(.STAGES(2)) u_sync (
                .clk(core_clk), .reset(core_reset), .in(descriptor_tail_gray[i]), .out(tail_gray_sync[i])
            );
        end
    endgenerate

    reg [5:0] committed;
    reg [5:0] gather_pointer;
    reg [5:0] forward_pointer;
    reg [5:0] counted;
    reg [5:0] release_gray;
    reg       data_pending;

    assign release_gray_core = release_gray;

    wire [19:0] gather_entry  = descriptors[gather_pointer[4:0]];
    wire [19:0] forward_entry = descriptors[forward_pointer[4:0]];
    wire [10:0] counted_length = descriptors[counted[4:0]][10:0];

    assign gather_valid   = gather_pointer != committed;
    assign gather_start   = gather_entry[19:11];
    assign gather_length  = gather_entry[10:0];
    assign forward_valid  = forward_pointer != committed;
    assign forward_start  = forward_entry[19:11];
    assign forward_length = forward_entry[10:0];
    assign forward_grant  = forward_read & ~gather_read;
    assign drained        = forward_pointer == committed;
    assign port_ready     = running;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            committed           <= 6'd0;
            gather_pointer      <= 6'd0;
            forward_pointer     <= 6'd0;
            counted             <= 6'd0;
            release_gray        <= 6'd0;
            commit_event        <= 1'b0;
            commit_event_length <= 11'd0;
            data_pending        <= 1'b0;
            read_data           <= 64'd0;
        end else begin
            if (clear) begin
                committed       <= 6'd0;
                gather_pointer  <= 6'd0;
                forward_pointer <= 6'd0;
                counted         <= 6'd0;
                release_gray    <= 6'd0;
            end else begin
                if (!freeze)
                    committed <= from_gray(tail_gray_sync);

                if (gather_take && gather_valid)
                    gather_pointer <= gather_pointer + 6'd1;

                if (forward_release && forward_valid) begin
                    forward_pointer <= forward_pointer + 6'd1;
                    release_gray    <= to_gray(forward_pointer + 6'd1);
                end

                if (counted != committed)
                    counted <= counted + 6'd1;
            end

            // one event per frame that becomes visible
            commit_event        <= !clear && counted != committed;
            commit_event_length <= counted_length;

            // read data two cycles after the request
            data_pending <= gather_read | forward_read;
            if (data_pending)
                read_data <= ram_data;
        end
    end

endmodule

`default_nettype wire
