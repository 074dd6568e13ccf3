`default_nettype none

// one transition unit: three slots interleaved on a three-cycle select loop
module parser_unit (
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire         node_write,
    input  wire [5:0]   node_index,
    input  wire [227:0] node_select,
    input  wire [22:0]  node_offsets,
    input  wire         write_bank,

    input  wire [2:0]   start,
    input  wire         start_bank,
    input  wire [10:0]  start_length,
    input  wire [3:0]   start_ring,
    input  wire [5:0]   start_beats,

    input  wire         beat_write,
    input  wire [3:0]   beat_slot,
    input  wire [4:0]   beat_index,
    input  wire [63:0]  beat_data,

    input  wire [2:0]   take,
    output wire [2:0]   busy,
    output wire [2:0]   finished,
    output wire [2:0]   slot_bank,
    output wire [8:0]   slot_exception,

    output wire [6:0]   check_node,
    output wire         record_valid,
    output wire [1:0]   record_sub,
    output wire [7:0]   record_offset
);

    localparam [2:0] NONE = 3'd0;
    localparam [2:0] TRUNCATED = 3'd1;
    localparam [2:0] MALFORMED = 3'd2;
    localparam [2:0] WINDOW = 3'd3;
    localparam [2:0] LIMIT = 3'd4;

    genvar g;
    genvar e;

    // A slot goes through select, address and read in turn. The sub in the
    // select stage is phase, the one in the read stage is phase + 1.
    reg  [1:0] phase;
    wire [1:0] phase_read = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            phase <= 2'd0;
        else
            phase <= phase_read;

    // slot state
    wire [2:0]  walking;
    wire [2:0]  done;
    wire [2:0]  primed;
    wire [2:0]  bank;
    wire [32:0] frame_end_all;
    wire [29:0] available_all;
    wire [2:0]  complete;
    wire [11:0] ring_all;

    wire        select_fresh;
    wire        finish_now;
    reg  [1:0]  sub_d;
    reg  [2:0]  exception_d;

    wire [6:0]  key_address_next;
    wire [7:0]  length_address_next;
    wire [1:0]  key_address_r;
    wire [2:0]  length_address_r;
    wire [63:0] key_row;
    wire [63:0] length_row;

    generate
        for (g = 0; g < 3; g = g + 1) begin : slot
            localparam [1:0] SUB = g;

            reg        walking_flag;
            reg        done_flag;
            reg        primed_flag;
            reg        frame_bank;
            reg [10:0] frame_end;
            reg [3:0]  ring_slot;
            reg [8:0]  window_end;
            reg [9:0]  available;
            reg [9:0]  available_seen;
            reg        complete_flag;
            reg        finished_flag;
            reg [2:0]  exception;

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    walking_flag <= 1'b0;
                    done_flag <= 1'b0;
                    primed_flag <= 1'b0;
                    finished_flag <= 1'b0;
                end else begin
                    if (start[g]) begin
                        walking_flag <= 1'b1;
                        primed_flag <= 1'b0;
                    end else begin
                        if (select_fresh && phase == SUB)
                            primed_flag <= 1'b1;
                        if (finish_now && sub_d == SUB)
                            walking_flag <= 1'b0;
                    end

                    if (finish_now && sub_d == SUB)
                        done_flag <= 1'b1;
                    else if (take[g])
                        done_flag <= 1'b0;

                    // a result is handed on only once its whole window has landed, and the
                    // lane's pick reads done and complete from this one register
                    finished_flag <= ((finish_now && sub_d == SUB) || (done_flag && !take[g]))
                                     && !start[g] && available >= {1'b0, window_end};
                end

            always @(posedge core_clk) begin
                if (start[g]) begin
                    frame_bank <= start_bank;
                    frame_end <= start_length - 11'd4;
                    window_end <= (start_length > 11'd260) ? 9'd256 : start_length[8:0] - 9'd4;
                    ring_slot <= start_ring;
                end

                // the window may be partly or wholly in place at the start, and beats of one
                // window arrive in order
                if (start[g])
                    available <= {1'b0, start_beats, 3'b000};
                else if (beat_write && beat_slot == ring_slot)
                    available <= {1'b0, {1'b0, beat_index} + 6'd1, 3'b000};

                // a row read at the start of the read stage does not see a beat written
                // at that edge, so the read stage compares with the count one cycle late
                available_seen <= available;

                complete_flag <= !start[g] && available >= {1'b0, window_end};

                if (finish_now && sub_d == SUB)
                    exception <= exception_d;
            end

            assign walking[g] = walking_flag;
            assign done[g] = done_flag;
            assign primed[g] = primed_flag;
            assign bank[g] = frame_bank;
            assign frame_end_all[11*g +: 11] = frame_end;
            assign available_all[10*g +: 10] = available_seen;
            assign complete[g] = complete_flag;
            assign finished[g] = finished_flag;
            assign ring_all[4*g +: 4] = ring_slot;
            assign slot_exception[3*g +: 3] = exception;
        end
    endgenerate

    // Window words of all 16 ring slots in block RAM, one copy per read port, 64 bits by
    // 512 rows {ring_slot, beat}. Every beat of the lane is written, so a frame finds its
    // window in place whichever slot it starts in. The read address is taken at the end of
    // the address stage, so the rows arrive at the start of the read stage, as the node
    // record does.
    //
    // The ring slot of the sub that enters the address stage is registered in the select
    // stage, one copy beside each window RAM, so the read address carries no slot choice.
    // A slot started in that cycle is not primed yet, and its first rows are never used.
    // Each copy has a kept process of its own, because synthesis merges kept registers.
    reg [3:0] key_ring;
    reg [3:0] length_ring;

    (* keep *)
    always @(posedge core_clk)
        key_ring <= ring_all[4*phase +: 4];

    (* keep *)
    always @(posedge core_clk)
        length_ring <= ring_all[4*phase +: 4];

    ram_sdp #(.WIDTH(64), .DEPTH(512), .ADDR_BITS(9)) u_key_window (
        .clk(core_clk),
        .write_enable(beat_write),
        .write_address({beat_slot, beat_index}),
        .write_data(beat_data),
        .read_enable(1'b1),
        .read_address({key_ring, key_address_next[6:2]}),
        .read_data(key_row)
    );

    ram_sdp #(.WIDTH(64), .DEPTH(512), .ADDR_BITS(9)) u_length_window (
        .clk(core_clk),
        .write_enable(beat_write),
        .write_address({beat_slot, beat_index}),
        .write_data(beat_data),
        .read_enable(1'b1),
        .read_address({length_ring, length_address_next[7:3]}),
        .read_data(length_row)
    );

    assign busy = walking | done;
    assign slot_bank = bank;

    // node table, one copy per unit, the select fields in block RAM and key_word, len_off
    // and span in LUT RAM
    wire [6:0]   fetch_address;
    wire [227:0] node_data;
    reg  [227:16] record;

    ram_sdp #(.WIDTH(228), .DEPTH(128), .ADDR_BITS(7)) u_nodes (
        .clk(core_clk),
        .write_enable(node_write),
        .write_address({write_bank, node_index}),
        .write_data(node_select),
        .read_enable(1'b1),
        .read_address(fetch_address),
        .read_data(node_data)
    );

    // address stage
    reg       fresh_a;
    reg       move_a;
    reg [8:0] offset_a;
    reg [8:0] header_base_a;
    reg [8:0] scaled_a;
    reg [4:0] count_a;

    wire [8:0] header_end_a = header_base_a + scaled_a;
    wire [8:0] offset_now = fresh_a ? 9'd0 : move_a ? header_end_a : offset_a;

    reg         fetch_bank;
    reg  [5:0]  fetch_node;

    // The offset table is kept as eight LUT RAMs of 16 nodes, by bank and node bits 5 and 4.
    // For synthesis the choice among them is a LUT4 per pair and the slice's PFUMX and
    // L6MUX21 per bit, which keeps the read in one slice pair on its way to the window
    // addresses. The LUT mapper otherwise takes three LUT levels with a routed net between each.
    wire [183:0] offset_rows;
    wire [22:0]  offsets;

    generate
        for (g = 0; g < 8; g = g + 1) begin : offset_part
            localparam [2:0] PART = g;

            (* ram_style = "distributed" *) reg [22:0] part [0:15];

            always @(posedge core_clk)
                if (node_write && {write_bank, node_index[5:4]} == PART)
                    part[node_index[3:0]] <= node_offsets;

            assign offset_rows[23*g +: 23] = part[fetch_node[3:0]];
        end
    endgenerate

`ifdef SYNTHESIS
    generate
        for (e = 0; e < 23; e = e + 1) begin : offset_bit
            wire [3:0] pair;
            wire [1:0] half;

            for (g = 0; g < 4; g = g + 1) begin : pairs
                // C ? B : A
                LUT4 #(.INIT(16'hCACA)) u_pair (
                    .A(offset_rows[23*(2*g) + e]), .B(offset_rows[23*(2*g + 1) + e]), .C(fetch_node[4]), .D(1'b0),
                    .Z(pair[g])
                );
            end

            PFUMX u_low (.ALUT(pair[1]), .BLUT(pair[0]), .C0(fetch_node[5]), .Z(half[0]));
            PFUMX u_high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(fetch_node[5]), .Z(half[1]));
            L6MUX21 u_bank (.D0(half[0]), .D1(half[1]), .SD(fetch_bank), .Z(offsets[e]));
        end
    endgenerate
`else
    assign offsets = offset_rows[23*fetch_address[6:4] +: 23];
`endif

    reg  [1:0]  key_address_reg;
    reg  [2:0]  length_address_reg;
    reg  [9:0]  span_end_r;
    reg  [8:0]  offset_r;
    reg  [4:0]  count_r;
    reg  [5:0]  node_r;

    assign key_address_next = offset_now[7:1] + offsets[6:0];
    assign length_address_next = offset_now[7:0] + offsets[14:7];

    always @(posedge core_clk) begin
        key_address_reg <= key_address_next[1:0];
        length_address_reg <= length_address_next[2:0];
        span_end_r <= {1'b0, offset_now} + {2'b00, offsets[22:15]};
        offset_r <= offset_now;
        count_r <= count_a;
        node_r <= fetch_node;
    end

    assign fetch_address = {fetch_bank, fetch_node};
    assign key_address_r = key_address_reg;
    assign length_address_r = length_address_reg;

    // read stage
    wire [15:0] length_raw = length_row[16*length_address_r[2:1] +: 16];

    // one copy of the key word for transitions 0 to 3 and one for 4 to 7
    reg [15:0] key_word_s;
    reg [15:0] key_word_copy_s;
    reg [15:0] length_word_s;
    reg        length_high_s;
    reg        ready_s;
    reg        span_truncated_s;
    reg        span_window_s;
    reg [8:0]  offset_s;
    reg [4:0]  count_s;
    reg [5:0]  node_s;

    always @(posedge core_clk) begin
        record <= node_data[227:16];
        length_word_s <= length_raw;
        length_high_s <= length_address_r[0];
        ready_s <= complete[phase_read] || span_end_r <= available_all[10*phase_read +: 10];
        span_truncated_s <= {1'b0, span_end_r} > frame_end_all[11*phase_read +: 11];
        span_window_s <= span_end_r > 10'd256;
        offset_s <= offset_r;
        count_s <= count_r;
        node_s <= node_r;
    end

    // The key mask comes from the node record, which arrives with the window rows. For
    // synthesis each copy takes two LUT4 cells and a PFUMX per bit, so that the word choice
    // and the mask need no routed net between their levels. The LUT mapper otherwise builds
    // one two-level cone for both copies and routes its output to both registers.
    wire [15:0] key_next;
    wire [15:0] key_copy_next;

`ifdef SYNTHESIS
    generate
        for (e = 0; e < 16; e = e + 1) begin : key_bit
            localparam integer RAW = e ^ 8;

            wire [1:0] low;
            wire [1:0] high;

            // D & (C ? B : A)
            LUT4 #(.INIT(16'hCA00)) u_low (
                .A(key_row[RAW]), .B(key_row[16 + RAW]), .C(key_address_r[0]), .D(node_data[e]), .Z(low[0])
            );
            LUT4 #(.INIT(16'hCA00)) u_high (
                .A(key_row[32 + RAW]), .B(key_row[48 + RAW]), .C(key_address_r[0]), .D(node_data[e]), .Z(high[0])
            );
            PFUMX u_word (.ALUT(high[0]), .BLUT(low[0]), .C0(key_address_r[1]), .Z(key_next[e]));

            LUT4 #(.INIT(16'hCA00)) u_copy_low (
                .A(key_row[RAW]), .B(key_row[16 + RAW]), .C(key_address_r[0]), .D(node_data[e]), .Z(low[1])
            );
            LUT4 #(.INIT(16'hCA00)) u_copy_high (
                .A(key_row[32 + RAW]), .B(key_row[48 + RAW]), .C(key_address_r[0]), .D(node_data[e]), .Z(high[1])
            );
            PFUMX u_copy_word (.ALUT(high[1]), .BLUT(low[1]), .C0(key_address_r[1]), .Z(key_copy_next[e]));
        end
    endgenerate
`else
    wire [15:0] key_raw = key_row[16*key_address_r[1:0] +: 16];

    assign key_next = {key_raw[7:0], key_raw[15:8]} & node_data[15:0];
    assign key_copy_next = key_next;
`endif

    (* keep *)
    always @(posedge core_clk)
        key_word_s <= key_next;

    (* keep *)
    always @(posedge core_clk)
        key_word_copy_s <= key_copy_next;

    // select stage: key compare, next node and header length
    wire        terminal = record[16];
    wire [5:0]  default_next = record[22:17];
    wire [7:0]  len_mask = record[30:23];
    wire [2:0]  len_shift = record[33:31];
    wire [1:0]  len_scale = record[35:34];
    wire [7:0]  len_base = record[43:36];
    wire [7:0]  min_len = record[51:44];

    wire        walking_s = walking[phase];
    wire        bank_s = bank[phase];
    wire [10:0] frame_end_s = frame_end_all[11*phase +: 11];
    wire        step_s = walking_s && primed[phase] && ready_s;
    wire        move_s = step_s && !terminal;

    assign select_fresh = walking_s && !primed[phase];

    // Every transition in the table can match, because the lane rewrites the
    // ones that cannot before they are stored. The first matching one is found
    // by a balanced tree rather than a chain. Each level of the compare and of
    // the tree is kept as a net, because the LUT mapper otherwise folds the
    // compares into chains of four LUTs.
    (* keep *) wire [63:0] pair_equal;
    (* keep *) wire [15:0] half;
    wire [47:0] target;

    generate
        for (g = 0; g < 8; g = g + 1) begin : transition
            for (e = 0; e < 8; e = e + 1) begin : bits
                assign pair_equal[8*g + e] = record[52 + 22*g + 2*e +: 2] ==
                                             (g < 4 ? key_word_s[2*e +: 2] : key_word_copy_s[2*e +: 2]);
            end
            assign half[2*g] = &pair_equal[8*g +: 4];
            assign half[2*g + 1] = &pair_equal[8*g + 4 +: 4];
            assign target[6*g +: 6] = record[52 + 22*g + 16 +: 6];
        end
    endgenerate

    // The pair level takes the four halves of its two transitions straight into one LUT
    // per output. It is instantiated for synthesis, because the LUT mapper otherwise builds
    // each transition hit as a LUT of its own and puts a seventh level in the loop. The
    // INIT values are the functions of the other branch, (A & B) | (C & D) and
    // (A & B) ? C : D, and the halves go to the fast A and B inputs.
    wire [3:0]  hit_pair;
    wire [23:0] target_pair;

    generate
        for (g = 0; g < 4; g = g + 1) begin : pair
`ifdef SYNTHESIS
            LUT4 #(.INIT(16'hF888)) u_hit (
                .A(half[4*g]), .B(half[4*g + 1]), .C(half[4*g + 2]), .D(half[4*g + 3]), .Z(hit_pair[g])
            );

            for (e = 0; e < 6; e = e + 1) begin : bits
                LUT4 #(.INIT(16'hF780)) u_target (
                    .A(half[4*g]), .B(half[4*g + 1]), .C(target[12*g + e]), .D(target[12*g + 6 + e]),
                    .Z(target_pair[6*g + e])
                );
            end
`else
            assign hit_pair[g] = &half[4*g +: 2] | &half[4*g + 2 +: 2];
            assign target_pair[6*g +: 6] = &half[4*g +: 2] ? target[12*g +: 6] : target[12*g + 6 +: 6];
`endif
        end
    endgenerate

    (* keep *) wire [1:0]  hit_quad = {hit_pair[3] | hit_pair[2], hit_pair[1] | hit_pair[0]};
    (* keep *) wire [11:0] target_quad = {hit_pair[2] ? target_pair[12 +: 6] : target_pair[18 +: 6],
                                          hit_pair[0] ? target_pair[0 +: 6] : target_pair[6 +: 6]};
    wire        hit_any = hit_quad[1] | hit_quad[0];
    wire [5:0]  target_first = hit_quad[0] ? target_quad[0 +: 6] : target_quad[6 +: 6];

    wire [5:0]  stay_node = select_fresh ? 6'd0 : node_s;
    wire [5:0]  miss_node = move_s ? default_next : stay_node;
    wire [5:0]  next_node = (move_s && hit_any) ? target_first : miss_node;

    // the header length is finished in the address and check stages
    wire [7:0]  length_byte_s = length_high_s ? length_word_s[15:8] : length_word_s[7:0];
    wire [10:0] scaled = {3'b000, (length_byte_s & len_mask) >> len_shift} << len_scale;
    wire [9:0]  header_base = {1'b0, offset_s} + {2'b00, len_base};

    always @(posedge core_clk) begin
        fetch_bank <= bank_s;
        fetch_node <= next_node;
        fresh_a <= select_fresh;
        move_a <= move_s;
        offset_a <= offset_s;
        header_base_a <= header_base[8:0];
        scaled_a <= scaled[8:0];
        count_a <= select_fresh ? 5'd0 : count_s + {4'd0, move_s};
    end

    // check stage, beside the address stage
    reg        valid_c;
    reg [1:0]  sub_c;
    reg        terminal_c;
    reg        limit_c;
    reg        span_truncated_c;
    reg        span_window_c;
    reg [7:0]  len_base_c;
    reg [9:0]  header_base_c;
    reg [10:0] scaled_c;
    reg [7:0]  min_len_c;
    reg [10:0] frame_end_c;
    reg [7:0]  offset_c;
    reg [5:0]  node_c;
    reg        bank_c;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            valid_c <= 1'b0;
        else
            valid_c <= step_s;

    always @(posedge core_clk) begin
        sub_c <= phase;
        terminal_c <= terminal;
        limit_c <= count_s == 5'd24;
        span_truncated_c <= span_truncated_s;
        span_window_c <= span_window_s;
        len_base_c <= len_base;
        header_base_c <= header_base;
        scaled_c <= scaled;
        min_len_c <= min_len;
        frame_end_c <= frame_end_s;
        offset_c <= offset_s[7:0];
        node_c <= node_s;
        bank_c <= bank_s;
    end

    wire [11:0] header_length_c = {4'b0000, len_base_c} + {1'b0, scaled_c};
    wire [11:0] header_end_c = {2'b00, header_base_c} + {1'b0, scaled_c};
    wire malformed = header_length_c < {4'b0000, min_len_c} || header_length_c[0];
    wire header_truncated = header_end_c > {1'b0, frame_end_c};
    wire header_window = header_end_c > 12'd256;

    reg       walk_ends;
    reg       record_node;
    reg [2:0] exception_code;

    always @* begin
        walk_ends = 1'b1;
        record_node = 1'b0;
        exception_code = NONE;
        if (terminal_c) begin
            if (span_truncated_c)
                exception_code = TRUNCATED;
            else if (span_window_c)
                exception_code = WINDOW;
            else
                record_node = 1'b1;
        end else if (limit_c)
            exception_code = LIMIT;
        else if (span_truncated_c)
            exception_code = TRUNCATED;
        else if (span_window_c)
            exception_code = WINDOW;
        else if (malformed)
            exception_code = MALFORMED;
        else if (header_truncated)
            exception_code = TRUNCATED;
        else if (header_window)
            exception_code = WINDOW;
        else begin
            walk_ends = 1'b0;
            record_node = 1'b1;
        end
    end

    // record stage: slot completion, and the recorded node's descriptors read beside the
    // extractor at check_node
    reg        finish_d;
    reg        record_d;
    reg [7:0]  offset_d;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            finish_d <= 1'b0;
            record_d <= 1'b0;
        end else begin
            finish_d <= valid_c && walk_ends;
            record_d <= valid_c && record_node;
        end

    always @(posedge core_clk) begin
        sub_d <= sub_c;
        exception_d <= exception_code;
        offset_d <= offset_c;
    end

    assign finish_now = finish_d;
    assign check_node = {bank_c, node_c};
    assign record_valid = record_d;
    assign record_sub = sub_d;
    assign record_offset = offset_d;

endmodule

`default_nettype wire
