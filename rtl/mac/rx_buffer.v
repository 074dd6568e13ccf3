`default_nettype none

module rx_buffer (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        word_write,
    input  wire [63:0] word_data,
    input  wire        word_partial,
    input  wire        frame_commit,
    input  wire        frame_abort,
    input  wire [10:0] commit_length,
    output reg         word_room,
    output reg         descriptor_room,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        freeze,
    input  wire        clear,
    output wire        drained,
    output reg         commit_event,
    output reg  [10:0] commit_event_length,

    output wire [8:0]  open_start,
    output wire [5:0]  open_words,
    output wire        gather_valid,
    output wire [10:0] gather_length,
    output wire        gather_cancelled,
    input  wire        gather_take,
    output wire        gather_frozen,
    input  wire        gather_read,
    input  wire [8:0]  gather_address,
    output wire        forward_valid,
    output wire [8:0]  forward_start,
    output wire [10:0] forward_length,
    input  wire        forward_read,
    input  wire [8:0]  forward_address,
    output wire        forward_grant,
    input  wire        forward_release,
    output reg  [63:0] read_data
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

    function [9:0] to_gray_word;
        input [9:0] value;
        to_gray_word = value ^ (value >> 1);
    endfunction

    function [9:0] from_gray_word;
        input [9:0] gray;
        integer bit_index;
        begin
            from_gray_word[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                from_gray_word[bit_index] = from_gray_word[bit_index + 1] ^ gray[bit_index];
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

    // A frame is published once it has written 8 whole words, and its end is taken a cycle
    // after the MAC reports it, so that the last word is written two cycles before the
    // descriptor that covers it.
    reg  [7:0] frame_words;
    reg        frame_published;
    reg        end_pending;
    reg        end_cancelled;
    reg [10:0] end_length;

    // descriptor queue, written in rx_clk and read without a clock on both sides
    reg [28:0] descriptors [0:31];
    reg [9:0]  frame_starts [0:31];
    reg [5:0]  descriptor_tail;
    reg [5:0]  descriptor_tail_gray;

    integer entry;
    initial
        for (entry = 0; entry < 32; entry = entry + 1) begin
            descriptors[entry]  = 29'd0;
            frame_starts[entry] = 10'd0;
        end

    wire describe = end_pending && frame_published;

    always @(posedge rx_clk)
        if (describe) begin
            descriptors[descriptor_tail[4:0]]  <= {commit_pointer[8:0], end_length, frame_words, end_cancelled};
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

    // Published word pointer, one step per cycle behind the written words of published
    // frames. The backlog counts the words it still has to pass, 8 at once when a frame
    // is published and one for every later word.
    reg  [9:0] published_pointer;
    reg  [9:0] published_gray;
    reg  [4:0] publish_backlog;
    wire       publish_step = publish_backlog != 5'd0;
    wire [4:0] publish_add = !word_write ? 5'd0 : frame_published ? 5'd1
                           : (frame_words == 8'd7 && !word_partial) ? 5'd8 : 5'd0;

    // rx_reset acts on clock edges only, since these registers address both RAMs
    always @(posedge rx_clk) begin
        if (rx_reset) begin
            write_pointer        <= 10'd0;
            commit_pointer       <= 10'd0;
            descriptor_tail      <= 6'd0;
            descriptor_tail_gray <= 6'd0;
            word_room            <= 1'b0;
            descriptor_room      <= 1'b0;
            release_index        <= 6'd0;
            held_from            <= 10'd0;
            end_pending          <= 1'b0;
            end_cancelled        <= 1'b0;
            end_length           <= 11'd0;
            published_pointer    <= 10'd0;
            published_gray       <= 10'd0;
            publish_backlog      <= 5'd0;
            frame_words          <= 8'd0;
            frame_published      <= 1'b0;
        end else begin
            release_index <= from_gray(release_gray_sync);
            held_from     <= (release_index == descriptor_tail) ? commit_pointer
                                                                : frame_starts[release_index[4:0]];

            word_room       <= !used_words[9] && !(word_write && used_words == 10'd511);
            descriptor_room <= !descriptors_full;

            end_pending   <= frame_commit | frame_abort;
            end_cancelled <= frame_abort;
            end_length    <= commit_length;

            // a frame that ends before it is published gives its words back
            if (end_pending && !frame_published)
                write_pointer <= commit_pointer;
            else if (word_write)
                write_pointer <= write_pointer + 10'd1;

            if (end_pending) begin
                frame_words     <= 8'd0;
                frame_published <= 1'b0;
            end else if (word_write) begin
                frame_words <= frame_words + 8'd1;
                if (frame_words == 8'd7 && !word_partial)
                    frame_published <= 1'b1;
            end

            if (describe) begin
                commit_pointer       <= write_pointer;
                descriptor_tail      <= descriptor_tail + 6'd1;
                descriptor_tail_gray <= to_gray(descriptor_tail + 6'd1);
            end

            publish_backlog <= publish_backlog + publish_add - {4'd0, publish_step};
            if (publish_step) begin
                published_pointer <= published_pointer + 10'd1;
                published_gray    <= to_gray_word(published_pointer + 10'd1);
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge rx_clk)
        if (!rx_reset && end_pending && !end_cancelled && !frame_published) begin
            $display("rx_buffer: committed frame of %0d words was never published", frame_words);
            $stop;
        end
`endif

    // descriptor tail and published pointer into the core side, held while the port recovers
    wire [5:0] tail_gray_sync;
    wire [9:0] published_gray_sync;

    generate
        for (i = 0; i < 6; i = i + 1) begin : commit_crossing
            sync_bit #(.STAGES(2)) u_sync (
                .clk(core_clk), .reset(core_reset), .in(descriptor_tail_gray[i]), .out(tail_gray_sync[i])
            );
        end
        for (i = 0; i < 10; i = i + 1) begin : publish_crossing
            sync_bit #(.STAGES(2)) u_sync (
                .clk(core_clk), .reset(core_reset), .in(published_gray[i]), .out(published_gray_sync[i])
            );
        end
    endgenerate

    reg [5:0] committed;
    reg [9:0] published;
    reg [5:0] gather_pointer;
    reg [9:0] gather_word;
    reg [5:0] forward_pointer;
    reg [5:0] counted;
    reg [5:0] release_gray;
    reg       data_pending;

    assign release_gray_core = release_gray;

    wire [19:0] gather_entry  = descriptors[gather_pointer[4:0]][19:0];
    wire [19:0] forward_entry = descriptors[forward_pointer[4:0]][28:9];
    wire [11:0] counted_entry = {descriptors[counted[4:0]][19:9], descriptors[counted[4:0]][0]};
    wire [7:0]  gather_words  = gather_entry[8:1];

    // Words of a frame not yet described are those published past the end of the last
    // descriptor taken. A short frame's descriptor can arrive while its published pointer
    // still lags, and the next frame then reads as behind, more than 512 words ahead.
    wire [9:0] published_ahead = published - gather_word;
    wire [5:0] described_words = (gather_words >= 8'd32) ? 6'd32 : gather_words[5:0];
    wire [5:0] published_words = (published_ahead > 10'd512) ? 6'd0
                               : (published_ahead >= 10'd32) ? 6'd32 : published_ahead[5:0];

    assign gather_valid     = gather_pointer != committed;
    assign gather_length    = gather_entry[19:9];
    assign gather_cancelled = gather_entry[0];
    assign gather_frozen    = freeze;
    assign open_start       = gather_word[8:0];
    assign open_words       = gather_valid ? described_words : freeze ? 6'd0 : published_words;
    assign forward_valid    = forward_pointer != committed;
    assign forward_start    = forward_entry[19:11];
    assign forward_length   = forward_entry[10:0];
    assign forward_grant    = forward_read & ~gather_read;
    assign drained          = forward_pointer == committed;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            committed           <= 6'd0;
            published           <= 10'd0;
            gather_pointer      <= 6'd0;
            gather_word         <= 10'd0;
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
                published       <= 10'd0;
                gather_pointer  <= 6'd0;
                gather_word     <= 10'd0;
                forward_pointer <= 6'd0;
                counted         <= 6'd0;
                release_gray    <= 6'd0;
            end else begin
                if (!freeze) begin
                    committed <= from_gray(tail_gray_sync);
                    published <= from_gray_word(published_gray_sync);
                end

                if (gather_take && gather_valid) begin
                    gather_pointer <= gather_pointer + 6'd1;
                    gather_word    <= gather_word + {2'd0, gather_words};
                end

                if (forward_release && forward_valid) begin
                    forward_pointer <= forward_pointer + 6'd1;
                    release_gray    <= to_gray(forward_pointer + 6'd1);
                end

                if (counted != committed)
                    counted <= counted + 6'd1;
            end

            // one event per committed frame that becomes visible, none for a cancelled one
            commit_event        <= !clear && counted != committed && !counted_entry[0];
            commit_event_length <= counted_entry[11:1];

            // read data two cycles after the request
            data_pending <= gather_read | forward_read;
            if (data_pending)
                read_data <= ram_data;
        end
    end

endmodule

`default_nettype wire
