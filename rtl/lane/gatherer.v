`default_nettype none

module gatherer #(
    parameter LANE = 0,
    parameter PARSE_SLOTS = 9
) (
    input  wire                   clk,
    input  wire                   reset,

    input  wire [3:0]             gather_valid,
    input  wire [35:0]            gather_start,
    input  wire [43:0]            gather_length,
    output wire [3:0]             gather_take,
    output wire [3:0]             gather_read,
    output wire [35:0]            gather_address,
    input  wire [255:0]           read_data,

    output wire [3:0]             vq_reserve,
    input  wire [15:0]            vq_tail,
    input  wire [3:0]             vq_full,

    output reg                    drop_write,
    output reg  [1:0]             drop_port,
    output reg  [3:0]             drop_index,
    input  wire                   drop_ready,

    input  wire                   active_bank,
    input  wire                   tables_valid,

    input  wire                   ring_available,
    input  wire [3:0]             ring_next,
    output wire                   ring_allocate,
    output wire [3:0]             ring_allocate_slot,
    output reg  [3:0]             ring_write_slot,

    input  wire [PARSE_SLOTS-1:0] slot_free,
    output reg                    frame_start,
    output reg  [3:0]             frame_slot,
    output reg  [22:0]            frame_token,
    output reg                    beat_write,
    output reg  [3:0]             beat_slot,
    output reg  [4:0]             beat_index,
    output reg  [63:0]            beat_data,

    output wire [1:0]             bank_busy
);

    reg        gathering;
    reg [1:0]  port;
    reg [8:0]  address;
    reg [4:0]  index;
    reg [5:0]  remaining;
    reg [1:0]  last_port;
    reg [3:0]  parser_slot;
    reg        bank;
    reg [3:0]  ring_slot;

    localparam [0:0] LANE_BIT = LANE;

    // eligibility and sizes, registered before the round robin
    reg [3:0]  eligible;
    reg [23:0] port_words;
    reg [8:0]  rounded;
    integer q;
    always @(posedge clk or posedge reset)
        if (reset)
            eligible <= 4'd0;
        else
            eligible <= gather_valid & ~vq_full;

    reg [23:0] words_next;
    always @*
        for (q = 0; q < 4; q = q + 1) begin
            rounded = {1'b0, gather_length[11*q + 3 +: 8]} + {8'd0, gather_length[11*q +: 3] > 3'd4};
            words_next[6*q +: 6] = (rounded > 9'd32) ? 6'd32 : rounded[5:0];
        end

    always @(posedge clk)
        port_words <= words_next;

    // round robin from the port after the last one served
    wire [1:0] first_port = last_port + 2'd1;
    reg  [3:0] rotated;
    integer r;
    always @*
        for (r = 0; r < 4; r = r + 1)
            rotated[r] = eligible[first_port + r[1:0]];

    reg [1:0] offset;
    always @*
        casez (rotated)
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            default: offset = 2'd3;
        endcase

    wire [1:0] chosen = first_port + offset;

    // lowest free parser slot
    reg [3:0] free_parser_slot;
    integer s;
    always @* begin
        free_parser_slot = 4'd0;
        for (s = PARSE_SLOTS - 1; s >= 0; s = s - 1)
            if (slot_free[s])
                free_parser_slot = s[3:0];
    end

    // The choice is registered a cycle ahead of the select. It stays valid
    // because only the gatherer itself takes frames, fills verdict queues and
    // uses up parser and ring slots. Eligibility lags by a cycle, and no choice
    // is made in the two cycles after a select.
    wire room = tables_valid ? (|slot_free & ring_available) : 1'b1;

    reg        candidate_valid;
    reg        candidate_parse;
    reg [1:0]  candidate_port;
    reg [8:0]  candidate_start;
    reg [10:0] candidate_length;
    reg [5:0]  candidate_words;
    reg [3:0]  candidate_tail;
    reg [3:0]  candidate_parser_slot;
    reg [3:0]  candidate_ring_slot;

    reg  selected;
    wire select = ~gathering & ~drop_write & candidate_valid;

    always @(posedge clk or posedge reset)
        if (reset) begin
            selected        <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            selected        <= select;
            candidate_valid <= |eligible & room & ~select & ~selected;
        end

    always @(posedge clk) begin
        candidate_parse       <= tables_valid;
        candidate_port        <= chosen;
        candidate_start       <= gather_start[9*chosen +: 9];
        candidate_length      <= gather_length[11*chosen +: 11];
        candidate_words       <= port_words[6*chosen +: 6];
        candidate_tail        <= vq_tail[4*chosen +: 4];
        candidate_parser_slot <= free_parser_slot;
        candidate_ring_slot   <= ring_next;
    end

    wire [3:0] chosen_mask = 4'd1 << candidate_port;

    assign gather_take   = select ? chosen_mask : 4'd0;
    assign vq_reserve    = select ? chosen_mask : 4'd0;
    assign ring_allocate = select & candidate_parse;
    assign ring_allocate_slot = candidate_ring_slot;

    always @(posedge clk or posedge reset)
        if (reset) begin
            gathering   <= 1'b0;
            last_port   <= 2'd3;
            drop_write  <= 1'b0;
        end else begin
            if (select) begin
                last_port <= candidate_port;
                if (candidate_parse)
                    gathering <= 1'b1;
                else
                    drop_write <= 1'b1;
            end

            if (gathering && remaining == 6'd1)
                gathering <= 1'b0;

            if (drop_write && drop_ready)
                drop_write <= 1'b0;
        end

    always @(posedge clk) begin
        if (select) begin
            port        <= candidate_port;
            address     <= candidate_start;
            index       <= 5'd0;
            remaining   <= candidate_words;
            parser_slot <= candidate_parser_slot;
            ring_slot   <= candidate_ring_slot;
            bank        <= active_bank;
            drop_port   <= candidate_port;
            drop_index  <= candidate_tail;
            frame_slot  <= candidate_parser_slot;
            frame_token <= {LANE_BIT, candidate_port, candidate_tail, candidate_ring_slot, active_bank, candidate_length};
        end

        if (gathering) begin
            address   <= address + 9'd1;
            index     <= index + 5'd1;
            remaining <= remaining - 6'd1;
        end
    end

    assign gather_read    = gathering ? (4'd1 << port) : 4'd0;
    assign gather_address = {4{address}};

    // read data returns two cycles after the request
    reg       read_valid_1, read_valid_2;
    reg [1:0] read_port_1, read_port_2;
    reg [4:0] read_index_1, read_index_2;
    reg [3:0] read_slot_1, read_slot_2;
    reg [3:0] read_ring_1, read_ring_2;

    // frame_start goes out in the cycle before the first beat, as the parser expects
    always @(posedge clk or posedge reset)
        if (reset) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            beat_write   <= 1'b0;
            frame_start  <= 1'b0;
        end else begin
            read_valid_1 <= gathering;
            read_valid_2 <= read_valid_1;
            beat_write   <= read_valid_2;
            frame_start  <= read_valid_1 && read_index_1 == 5'd0;
        end

    always @(posedge clk) begin
        read_port_1  <= port;
        read_index_1 <= index;
        read_slot_1  <= parser_slot;
        read_ring_1  <= ring_slot;
        read_port_2  <= read_port_1;
        read_index_2 <= read_index_1;
        read_slot_2  <= read_slot_1;
        read_ring_2  <= read_ring_1;

        beat_slot  <= read_slot_2;
        beat_index <= read_index_2;
        beat_data  <= read_data[64*read_port_2 +: 64];
    end

    // the next frame may be chosen while the last beats are in flight
    always @(posedge clk)
        ring_write_slot <= read_ring_2;

    wire holding = gathering | read_valid_1 | read_valid_2 | beat_write;
    assign bank_busy = holding ? (bank ? 2'b10 : 2'b01) : 2'b00;

endmodule

`default_nettype wire
