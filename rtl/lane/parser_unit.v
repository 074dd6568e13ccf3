`default_nettype none

// one transition unit: two slots interleaved on a two-cycle select loop
module parser_unit (
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire         node_write,
    input  wire [5:0]   node_index,
    input  wire [322:0] node_record,
    input  wire         write_bank,

    input  wire [1:0]   start,
    input  wire         start_bank,
    input  wire [10:0]  start_length,

    input  wire         beat_write,
    input  wire         beat_sub,
    input  wire [4:0]   beat_index,
    input  wire [63:0]  beat_data,

    input  wire [1:0]   take,
    output wire [1:0]   busy,
    output wire [1:0]   finished,
    output wire [1:0]   slot_bank,
    output wire [5:0]   slot_exception,
    output wire [527:0] slot_directory
);

    localparam [2:0] NONE = 3'd0;
    localparam [2:0] TRUNCATED = 3'd1;
    localparam [2:0] MALFORMED = 3'd2;
    localparam [2:0] WINDOW = 3'd3;
    localparam [2:0] LIMIT = 3'd4;

    genvar g;
    genvar e;
    integer i;

    // the slot in stage b is sub phase, the one in stage a is sub ~phase
    reg phase;
    wire [1:0] phase_is = {phase, ~phase};
    wire [1:0] beat_sub_is = {beat_sub, ~beat_sub};

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            phase <= 1'b0;
        else
            phase <= ~phase;

    // node table, one copy per unit
    wire [6:0]   fetch_address;
    wire [322:0] node_data;
    reg  [322:0] record;

    ram_sdp #(.WIDTH(323), .DEPTH(128), .ADDR_BITS(7)) u_nodes (
        .clk(core_clk),
        .write_enable(node_write),
        .write_address({write_bank, node_index}),
        .write_data(node_record),
        .read_enable(1'b1),
        .read_address(fetch_address),
        .read_data(node_data)
    );

    always @(posedge core_clk)
        record <= node_data;

    // A second copy of key_word sits in LUT RAM so that stage a can form the
    // next key address while the record is still in the EBR.
    reg [6:0] key_word_table [0:127];
    reg [6:0] fetch_address_a;

    always @(posedge core_clk)
        if (node_write)
            key_word_table[{write_bank, node_index}] <= node_record[22:16];

    wire [6:0] fetched_key_word = key_word_table[fetch_address_a];

    // record fields
    wire [15:0] key_mask = record[15:0];
    wire        terminal = record[23];
    wire [5:0]  default_next = record[29:24];
    wire [7:0]  len_off = record[37:30];
    wire [7:0]  len_mask = record[45:38];
    wire [2:0]  len_shift = record[48:46];
    wire [1:0]  len_scale = record[50:49];
    wire [7:0]  len_base = record[58:51];
    wire [7:0]  min_len = record[66:59];
    wire [7:0]  span = record[74:67];
    wire [63:0] descriptors = record[322:259];

    // slot state
    wire [1:0]  walking;
    wire [1:0]  done;
    wire [1:0]  primed;
    wire [1:0]  bank;
    wire [21:0] frame_end_pair;
    wire [19:0] available_pair;
    wire [1:0]  complete;

    wire        stage_b_fresh;
    wire        stage_c_finish;
    wire        stage_c_record;
    reg  [2:0]  stage_c_exception;
    wire [23:0] entry_hit;
    wire [263:0] entry_value;

    // window words in LUT RAM, one copy per read port, banked by word mod 4
    wire [6:0]  key_address_b;
    wire [7:0]  length_address_b;
    wire [63:0] key_row;
    wire [63:0] length_row;

    generate
        for (g = 0; g < 2; g = g + 1) begin : slot
            reg        walking_flag;
            reg        done_flag;
            reg        primed_flag;
            reg        frame_bank;
            reg [10:0] frame_end;
            reg [8:0]  window_end;
            reg [9:0]  available;
            reg        complete_flag;
            reg [2:0]  exception;
            reg [263:0] entries;

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    walking_flag <= 1'b0;
                    done_flag <= 1'b0;
                    primed_flag <= 1'b0;
                end else begin
                    if (start[g]) begin
                        walking_flag <= 1'b1;
                        primed_flag <= 1'b0;
                    end else begin
                        if (stage_b_fresh && phase_is[g])
                            primed_flag <= 1'b1;
                        if (stage_c_finish && phase_is[g])
                            walking_flag <= 1'b0;
                    end

                    if (stage_c_finish && phase_is[g])
                        done_flag <= 1'b1;
                    else if (take[g])
                        done_flag <= 1'b0;
                end

            always @(posedge core_clk) begin
                if (start[g]) begin
                    frame_bank <= start_bank;
                    frame_end <= start_length - 11'd4;
                    window_end <= (start_length > 11'd260) ? 9'd256 : start_length[8:0] - 9'd4;
                end

                if (beat_write && beat_sub_is[g])
                    available <= {1'b0, {1'b0, beat_index} + 6'd1, 3'b000};
                else if (start[g])
                    available <= 10'd0;

                complete_flag <= !start[g] && available >= {1'b0, window_end};

                if (stage_c_finish && phase_is[g])
                    exception <= stage_c_exception;
            end

            for (e = 0; e < 24; e = e + 1)
                always @(posedge core_clk)
                    if (start[g])
                        entries[11*e +: 11] <= 11'd0;
                    else if (stage_c_record && phase_is[g] && entry_hit[e])
                        entries[11*e +: 11] <= entry_value[11*e +: 11];

            assign walking[g] = walking_flag;
            assign done[g] = done_flag;
            assign primed[g] = primed_flag;
            assign bank[g] = frame_bank;
            assign frame_end_pair[11*g +: 11] = frame_end;
            assign available_pair[10*g +: 10] = available;
            assign complete[g] = complete_flag;
            assign slot_exception[3*g +: 3] = exception;
            assign slot_directory[264*g +: 264] = entries;
        end

        for (g = 0; g < 4; g = g + 1) begin : bank_of_words
            reg [15:0] key_copy [0:63];
            reg [15:0] length_copy [0:63];

            always @(posedge core_clk)
                if (beat_write) begin
                    key_copy[{beat_sub, beat_index}] <= beat_data[16*g +: 16];
                    length_copy[{beat_sub, beat_index}] <= beat_data[16*g +: 16];
                end

            assign key_row[16*g +: 16] = key_copy[{phase, key_address_b[6:2]}];
            assign length_row[16*g +: 16] = length_copy[{phase, length_address_b[7:3]}];
        end
    endgenerate

    assign busy = walking | done;
    assign finished = done;
    assign slot_bank = bank;

    // stage b: key compare and next node, length byte
    reg  [8:0] offset_b;
    reg  [6:0] key_address_reg;
    reg  [4:0] count_b;
    reg  [5:0] node_b;

    assign key_address_b = key_address_reg;

    wire        walking_b = walking[phase];
    wire [10:0] frame_end_b = frame_end_pair[11*phase +: 11];
    wire [9:0]  available_b = available_pair[10*phase +: 10];
    wire [9:0]  span_end = {1'b0, offset_b} + {2'b00, span};
    wire        ready_b = complete[phase] || span_end <= available_b;
    wire        step_b = walking_b && primed[phase] && ready_b;
    wire        move_b = step_b && !terminal;

    assign stage_b_fresh = walking_b && !primed[phase];

    wire [15:0] key_raw = key_row[16*key_address_b[1:0] +: 16];
    wire [15:0] key_value = {key_raw[7:0], key_raw[15:8]} & key_mask;

    reg [5:0] next_node;
    always @* begin
        next_node = default_next;
        for (i = 7; i >= 0; i = i - 1)
            if (record[75 + 23*i + 22] && record[75 + 23*i +: 16] == key_value)
                next_node = record[75 + 23*i + 16 +: 6];
    end

    wire [5:0] stay_node = stage_b_fresh ? 6'd0 : node_b;
    wire [5:0] fetch_node = move_b ? next_node : stay_node;
    wire       bank_b = bank[phase];

    assign fetch_address = {bank_b, fetch_node};
    assign length_address_b = offset_b[7:0] + len_off;

    wire [15:0] length_raw = length_row[16*length_address_b[2:1] +: 16];
    wire [7:0]  length_byte = length_address_b[0] ? length_raw[15:8] : length_raw[7:0];

    // stage a registers
    reg        step_a;
    reg        move_a;
    reg        fresh_a;
    reg        terminal_a;
    reg [7:0]  length_byte_a;
    reg [2:0]  len_shift_a;
    reg [1:0]  len_scale_a;
    reg [7:0]  len_base_a;
    reg [7:0]  min_len_a;
    reg        span_truncated_a;
    reg        span_window_a;
    reg [10:0] frame_end_a;
    reg [8:0]  offset_a;
    reg [4:0]  count_a;
    reg [5:0]  node_a;
    reg [63:0] descriptors_a;

    always @(posedge core_clk) begin
        step_a <= step_b;
        move_a <= move_b;
        fresh_a <= stage_b_fresh;
        terminal_a <= terminal;
        length_byte_a <= length_byte & len_mask;
        len_shift_a <= len_shift;
        len_scale_a <= len_scale;
        len_base_a <= len_base;
        min_len_a <= min_len;
        span_truncated_a <= {1'b0, span_end} > frame_end_b;
        span_window_a <= span_end > 10'd256;
        frame_end_a <= frame_end_b;
        offset_a <= offset_b;
        count_a <= count_b;
        node_a <= fetch_node;
        fetch_address_a <= fetch_address;
        descriptors_a <= descriptors;
    end

    // stage a: header length, checks and the next offset
    wire        valid_a = step_a && walking[~phase];
    wire [10:0] scaled = {3'b000, length_byte_a >> len_shift_a} << len_scale_a;
    wire [11:0] header_length = {4'b0000, len_base_a} + {1'b0, scaled};
    wire [11:0] header_end = {3'b000, offset_a} + header_length;
    wire        malformed = header_length < {4'b0000, min_len_a} || header_length[0];
    wire        header_truncated = header_end > {1'b0, frame_end_a};
    wire        header_window = header_end > 12'd256;

    wire [8:0] offset_base = fresh_a ? 9'd0 : offset_a;
    wire [6:0] key_base = offset_base[7:1] + fetched_key_word;
    wire [8:0] offset_next = move_a ? header_end[8:0] : offset_base;
    wire [6:0] key_address_next = move_a ? key_base + header_length[7:1] : key_base;
    wire [4:0] count_next = fresh_a ? 5'd0 : count_a + {4'd0, move_a};

    always @(posedge core_clk) begin
        offset_b <= offset_next;
        key_address_reg <= key_address_next;
        count_b <= count_next;
        node_b <= node_a;
    end

    reg       finish_a;
    reg       record_a;
    reg [2:0] exception_a;

    always @* begin
        finish_a = 1'b1;
        record_a = 1'b0;
        exception_a = NONE;
        if (terminal_a) begin
            if (span_truncated_a)
                exception_a = TRUNCATED;
            else if (span_window_a)
                exception_a = WINDOW;
            else
                record_a = 1'b1;
        end else if (count_a == 5'd24)
            exception_a = LIMIT;
        else if (span_truncated_a)
            exception_a = TRUNCATED;
        else if (span_window_a)
            exception_a = WINDOW;
        else if (malformed)
            exception_a = MALFORMED;
        else if (header_truncated)
            exception_a = TRUNCATED;
        else if (header_window)
            exception_a = WINDOW;
        else begin
            finish_a = 1'b0;
            record_a = 1'b1;
        end
    end

    // stage c: directory write and slot completion
    reg        valid_c;
    reg        finish_c;
    reg        record_c;
    reg [7:0]  offset_c;
    reg [63:0] descriptors_c;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            valid_c <= 1'b0;
        else
            valid_c <= valid_a;

    always @(posedge core_clk) begin
        finish_c <= finish_a;
        record_c <= record_a;
        stage_c_exception <= exception_a;
        offset_c <= offset_a[7:0];
        descriptors_c <= descriptors_a;
    end

    assign stage_c_finish = valid_c && finish_c;
    assign stage_c_record = valid_c && record_c;

    // the highest descriptor wins when two name one entry
    wire [31:0] descriptor_address;

    generate
        for (g = 0; g < 4; g = g + 1) begin : descriptor
            assign descriptor_address[8*g +: 8] = offset_c + descriptors_c[16*g +: 8];
        end

        for (e = 0; e < 24; e = e + 1) begin : entry
            localparam [4:0] SLOT = e;
            reg        hit;
            reg [10:0] value;

            always @* begin
                hit = 1'b0;
                value = 11'd0;
                for (i = 0; i < 4; i = i + 1)
                    if (descriptors_c[16*i + 15] && descriptors_c[16*i + 8 +: 5] == SLOT) begin
                        hit = 1'b1;
                        value = {1'b1, descriptor_address[8*i +: 8], descriptors_c[16*i + 13 +: 2]};
                    end
            end

            assign entry_hit[e] = hit;
            assign entry_value[11*e +: 11] = value;
        end
    endgenerate

endmodule

`default_nettype wire
