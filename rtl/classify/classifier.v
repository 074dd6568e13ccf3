`default_nettype none

module classifier (
    input  wire         clk,
    input  wire         reset,

    input  wire         fv_valid,
    output wire         fv_ready,
    output reg          fv_release,
    input  wire [22:0]  fv_token,
    input  wire [2:0]   fv_exception,
    input  wire [767:0] fv_fields,

    output reg          verdict_valid,
    output reg  [22:0]  verdict_token,
    output reg  [1:0]   verdict_kind,
    output reg  [3:0]   verdict_action,
    output reg  [10:0]  verdict_rule,
    output reg  [2:0]   verdict_exc,
    output reg          ecc_corrected,
    output reg          ecc_double,
    output wire [1:0]   bank_busy,

    input  wire         profile_write,
    input  wire [1:0]   profile_index,
    input  wire [159:0] profile_record,
    input  wire         action_write,
    input  wire [3:0]   action_index,
    input  wire [3:0]   action_record,
    input  wire         entry_write,
    input  wire [10:0]  entry_index,
    input  wire [71:0]  entry_record,
    input  wire         write_bank
);

    localparam BANK = 11;

    // control word carried with each lookup
    localparam CONTROL_BITS = 31;
    localparam EXCEPTION = 23;
    localparam PROFILE = 26;
    localparam LOOKUP = 28;
    localparam LAST = 29;
    localparam FIRST = 30;

    genvar k, s;

    // profile table
    // each key slot is kept as a one-hot field select that is all zero when the slot is off
    // or names a slot above 23, so such a slot contributes zero to the key
    reg [7:0]   profile_enabled;
    reg [224:0] profile_table [0:7];
    wire [224:0] profile_write_data;

    generate
        for (k = 0; k < 4; k = k + 1) begin : profile_slots
            for (s = 0; s < 24; s = s + 1) begin : one_hot
                assign profile_write_data[24*k + s] =
                    profile_record[8*k + 5] && profile_record[8*k +: 5] == s;
            end
            assign profile_write_data[96 + 32*k +: 32] = profile_record[32 + 32*k +: 32];
        end
    endgenerate
    assign profile_write_data[224] = profile_record[30];

    wire unused_profile_bits = ^{profile_record[23:22], profile_record[15:14], profile_record[7:6]};

    // power up with every profile off, which four-state simulation also needs
    initial
        profile_enabled = 8'd0;

    always @(posedge clk)
        if (profile_write) begin
            profile_table[{write_bank, profile_index}] <= profile_write_data;
            profile_enabled[{write_bank, profile_index}] <= profile_record[31];
        end

    // action table, exceptions at 0 to 3 and port defaults at 8 to 15
    reg [3:0] action_table [0:31];

    always @(posedge clk)
        if (action_write)
            action_table[{write_bank, action_index}] <= action_record;

    // Frame hold and profile issue. Each profile takes two cycles, the first assembling key
    // slots 0 and 1 and the second slots 2 and 3, so that the field select is two slots wide
    // rather than four. Four profiles then take eight cycles of a frame's budget of fifteen.
    reg         hold_valid;
    reg         hold_half;
    reg [22:0]  hold_token;
    reg [2:0]   hold_exception;
    reg [3:0]   hold_pending;
    reg         hold_last;
    reg         hold_first;
    reg [2:0]   continue_address;
    reg [3:0]   first_profile;
    reg         select_lookup;
    reg [1:0]   select_profile;
    reg         select_port;
    reg [63:0]  select_masks;
    reg [47:0]  later_picks;
    reg [63:0]  later_masks;
    reg         error_backlog;

    function [1:0] lowest;
        input [2:0] set;
        lowest = set[0] ? 2'd0 : set[1] ? 2'd1 : set[2] ? 2'd2 : 2'd3;
    endfunction

    // first profile of each bank, registered to keep the record address two LUTs deep
    always @(posedge clk)
        first_profile <= {lowest(profile_enabled[6:4]), lowest(profile_enabled[2:0])};

    wire hold_done = hold_last & hold_half;
    // the field vector is read in place and taken at the second half of the last profile
    assign fv_ready = ~reset & hold_valid & hold_done;
    wire accept = fv_valid & ~reset & ~error_backlog & ~hold_valid;
    wire advance = hold_valid & hold_half & ~hold_last;

    wire [3:0] incoming_enabled =
        fv_exception != 3'd0 ? 4'd0 :
        fv_token[BANK] ? profile_enabled[7:4] : profile_enabled[3:0];
    wire [1:0] incoming_first = fv_token[BANK] ? first_profile[3:2] : first_profile[1:0];

    // The record is read from flip-flops alone. Accept can only fall while no frame is held,
    // and advance only while one is, so hold_valid chooses the address in place of accept.
    wire [2:0] record_address = hold_valid ? continue_address : {fv_token[BANK], incoming_first};
    wire [224:0] record = profile_table[record_address];

    wire [3:0] profile_set = accept ? incoming_enabled : hold_pending;
    wire [3:0] remaining = profile_set & (profile_set - 4'd1);
    wire       profile_bank = accept ? fv_token[BANK] : hold_token[BANK];
    wire       near_end = (remaining & (remaining - 4'd1)) == 4'd0;

    always @(posedge clk or posedge reset)
        if (reset) begin
            hold_valid <= 1'b0;
            hold_half <= 1'b0;
            hold_pending <= 4'd0;
            hold_last <= 1'b1;
        end else begin
            if (accept)
                hold_valid <= 1'b1;
            else if (hold_done)
                hold_valid <= 1'b0;
            if (accept)
                hold_half <= 1'b0;
            else if (hold_valid)
                hold_half <= ~hold_half;
            if (accept | advance) begin
                hold_pending <= remaining;
                hold_last <= remaining == 4'd0;
            end
        end

    // The extractor loads its output register in the third edge after it reads a frame's last
    // beat, so the release is raised three cycles before the handshake, or in the first hold cycle
    // of a frame with one pass, and the next field vector can land in the handshake edge.
    always @(posedge clk or posedge reset)
        if (reset)
            fv_release <= 1'b0;
        else if (hold_done)
            fv_release <= 1'b0;
        else if (accept | advance)
            fv_release <= near_end;

    // the picks and masks of the two key slots of the current half
    always @(posedge clk) begin
        if (accept) begin
            hold_token <= fv_token;
            hold_exception <= fv_exception;
            select_lookup <= incoming_enabled != 4'd0;
        end
        if (accept)
            hold_first <= 1'b1;
        else if (advance)
            hold_first <= 1'b0;
        if (accept | advance) begin
            continue_address <= {profile_bank, lowest(remaining[2:0])};
            select_profile <= record_address[1:0];
            select_port <= record[224];
            select_masks <= record[159:96];
            later_picks <= record[95:48];
            later_masks <= record[223:160];
        end else if (hold_valid & ~hold_half) begin
            select_masks <= later_masks;
        end
    end

    // The field select is split into four groups of six field slots, each with its own copy of
    // the picks of its slots and its own partial result, kept as a net so that the floorplan can
    // place each group apart. The whole select packed into one block left router2 with overuse
    // on the local wires of its tiles.
    localparam GROUPS = 4;
    localparam GROUP_SLOTS = 6;

    wire [64*GROUPS-1:0] partials;
    wire [95:0]          pick_copies;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : slot_groups
            // picks of the group's slots for each half key slot k, at 6k
            reg [4*GROUP_SLOTS-1:0] pick;
            (* keep *) wire [63:0] partial;

            (* keep *)
            always @(posedge clk) begin : load
                integer half;

                for (half = 0; half < 4; half = half + 1)
                    if (accept | advance)
                        pick[GROUP_SLOTS*half +: GROUP_SLOTS] <= record[24*(half/2) + GROUP_SLOTS*g +: GROUP_SLOTS];
                    else if (hold_valid & ~hold_half)
                        pick[GROUP_SLOTS*half +: GROUP_SLOTS] <= later_picks[24*(half/2) + GROUP_SLOTS*g +: GROUP_SLOTS];
            end

            for (k = 0; k < 4; k = k + 1) begin : half_slots
                reg [15:0] field;
                integer slot;

                always @* begin
                    field = 16'd0;
                    for (slot = 0; slot < GROUP_SLOTS; slot = slot + 1)
                        field = field | (fv_fields[32*(GROUP_SLOTS*g + slot) + 16*(k%2) +: 16]
                                         & {16{pick[GROUP_SLOTS*k + slot]}});
                end

                assign partial[16*k +: 16] = field;
                assign pick_copies[24*k + GROUP_SLOTS*g +: GROUP_SLOTS] = pick[GROUP_SLOTS*k +: GROUP_SLOTS];
            end

            assign partials[64*g +: 64] = partial;
        end
    endgenerate

`ifndef SYNTHESIS
    // simulation check of the copies
    always @(posedge clk)
        if (hold_valid && (pick_copies[23:0] != pick_copies[47:24] || pick_copies[71:48] != pick_copies[95:72])) begin
            $display("classifier: the copies of the key slot picks differ");
            $stop;
        end
`endif

    // key assembly, two slots per cycle
    wire [63:0] selected;

    generate
        for (k = 0; k < 4; k = k + 1) begin : key_slots
            wire [15:0] mask = select_masks[16*k +: 16];

            assign selected[32 - 32*(k/2) + 16*(k%2) +: 16] =
                (partials[16*k +: 16] | partials[64 + 16*k +: 16] | partials[128 + 16*k +: 16]
                 | partials[192 + 16*k +: 16]) & mask;
        end
    endgenerate

    wire [2:0] port_field = select_port ? hold_token[22:20] : 3'd0;

    reg                    key_valid;
    reg [CONTROL_BITS-1:0] key_control;
    reg [63:0]             key_first_half;
    reg [135:0]            key_data;

    always @(posedge clk or posedge reset)
        if (reset)
            key_valid <= 1'b0;
        else
            key_valid <= hold_valid & hold_half;

    always @(posedge clk) begin
        if (!hold_half)
            key_first_half <= selected;
        key_control <= {hold_first, hold_last, select_lookup, select_profile, hold_exception, hold_token};
        key_data <= {3'b000, port_field, select_profile, key_first_half, selected};
    end

    // hash
    wire [63:0] key_crc;

    crc64_key hash (
        .key (key_data),
        .crc (key_crc)
    );

    reg                    hash_valid;
    reg [CONTROL_BITS-1:0] hash_control;
    reg [63:0]             hash_value;

    always @(posedge clk or posedge reset)
        if (reset)
            hash_valid <= 1'b0;
        else
            hash_valid <= key_valid;

    always @(posedge clk) begin
        hash_control <= key_control;
        hash_value <= key_crc;
    end

    // entry read, preference order 2*h1, 2*h1 + 1, 1024 + 2*h2, 1024 + 2*h2 + 1
    wire        hash_bank = hash_control[BANK];
    wire        read_enable = hash_valid & hash_control[LOOKUP];
    wire [287:0] stored;

    generate
        for (k = 0; k < 4; k = k + 1) begin : entry_tables
            localparam [1:0] PLACE = k;

            ram_sdp #(
                .WIDTH     (72),
                .DEPTH     (1024),
                .ADDR_BITS (10)
            ) entries (
                .clk           (clk),
                .write_enable  (entry_write & ({entry_index[10], entry_index[0]} == PLACE)),
                .write_address ({write_bank, entry_index[9:1]}),
                .write_data    (entry_record),
                .read_enable   (read_enable),
                .read_address  ({hash_bank, PLACE[1] ? hash_value[17:9] : hash_value[8:0]}),
                .read_data     (stored[72*k +: 72])
            );
        end
    endgenerate

    reg                    read_valid;
    reg [CONTROL_BITS-1:0] read_control;
    reg [45:0]             read_tag;

    always @(posedge clk or posedge reset)
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= hash_valid;

    always @(posedge clk) begin
        read_control <= hash_control;
        read_tag <= hash_value[63:18];
    end

    // block RAM output register
    reg                    entry_valid;
    reg [CONTROL_BITS-1:0] entry_control;
    reg [45:0]             entry_tag;

    always @(posedge clk or posedge reset)
        if (reset)
            entry_valid <= 1'b0;
        else
            entry_valid <= read_valid;

    always @(posedge clk) begin
        entry_control <= read_control;
        entry_tag <= read_tag;
    end

    // decode and compare, two stages
    wire [3:0]  entry_hit;
    wire [3:0]  entry_corrected;
    wire [3:0]  entry_uncorrectable;
    wire [43:0] entry_rule;
    wire [15:0] entry_action;

    generate
        for (k = 0; k < 4; k = k + 1) begin : checks
            reg [71:0] entry_data;

            always @(posedge clk)
                entry_data <= stored[72*k +: 72];

            entry_check check (
                .clk              (clk),
                .entry            (entry_data),
                .expected_profile (entry_control[PROFILE +: 2]),
                .expected_tag     (entry_tag),
                .hit              (entry_hit[k]),
                .rule             (entry_rule[11*k +: 11]),
                .action           (entry_action[4*k +: 4]),
                .corrected        (entry_corrected[k]),
                .uncorrectable    (entry_uncorrectable[k])
            );
        end
    endgenerate

    reg                    syndrome_valid;
    reg [CONTROL_BITS-1:0] syndrome_control;
    reg                    match_valid;
    reg [CONTROL_BITS-1:0] match_control;
    reg [3:0]              match_fallback;

    wire [2:0] syndrome_exception = syndrome_control[EXCEPTION +: 3];
    wire [4:0] fallback_address = syndrome_exception != 3'd0 ?
        {syndrome_control[BANK], 2'b00, syndrome_exception[1:0] - 2'd1} :
        {syndrome_control[BANK], 1'b1, syndrome_control[22:20]};

    always @(posedge clk or posedge reset)
        if (reset) begin
            syndrome_valid <= 1'b0;
            match_valid <= 1'b0;
        end else begin
            syndrome_valid <= entry_valid;
            match_valid <= syndrome_valid;
        end

    always @(posedge clk) begin
        syndrome_control <= entry_control;
        match_control <= syndrome_control;
        match_fallback <= action_table[fallback_address];
    end

    // first hit of the lookup, then first hit of the frame
    wire [3:0] lookup_hits = match_control[LOOKUP] ? entry_hit : 4'd0;
    wire [1:0] lookup_choice =
        lookup_hits[0] ? 2'd0 : lookup_hits[1] ? 2'd1 : lookup_hits[2] ? 2'd2 : 2'd3;

    reg        frame_hit;
    reg [10:0] frame_rule;
    reg [3:0]  frame_action;

    wire earlier_hit = ~match_control[FIRST] & frame_hit;
    wire take = lookup_hits != 4'd0 && !earlier_hit;
    wire found = earlier_hit | take;
    wire [10:0] found_rule = take ? entry_rule[11*lookup_choice +: 11] : frame_rule;
    wire [3:0] found_action = take ? entry_action[4*lookup_choice +: 4] : frame_action;
    wire [2:0] match_exception = match_control[EXCEPTION +: 3];
    wire verdict_now = match_valid & match_control[LAST];

    always @(posedge clk) begin
        if (match_valid) begin
            frame_hit <= found;
            frame_rule <= found_rule;
            frame_action <= found_action;
        end
        if (verdict_now) begin
            verdict_token <= match_control[22:0];
            verdict_exc <= match_exception;
            verdict_kind <= match_exception != 3'd0 ? 2'd2 : found ? 2'd0 : 2'd1;
            verdict_action <= found ? found_action : match_fallback;
            verdict_rule <= found ? found_rule : 11'd0;
        end
    end

    always @(posedge clk or posedge reset)
        if (reset)
            verdict_valid <= 1'b0;
        else
            verdict_valid <= verdict_now;

    // error pulses
    // a lookup can find up to four errors at once, so each kind is queued and paced out one per
    // cycle; no frame starts while a queue holds 128 or more, and at most seven lookups (28
    // pulses) can still arrive after a start, so a count stays below 156
    wire [3:0] single_errors = match_valid & match_control[LOOKUP] ? entry_corrected : 4'd0;
    wire [3:0] double_errors = match_valid & match_control[LOOKUP] ? entry_uncorrectable : 4'd0;
    wire [7:0] single_count = {7'd0, single_errors[0]} + {7'd0, single_errors[1]}
                            + {7'd0, single_errors[2]} + {7'd0, single_errors[3]};
    wire [7:0] double_count = {7'd0, double_errors[0]} + {7'd0, double_errors[1]}
                            + {7'd0, double_errors[2]} + {7'd0, double_errors[3]};

    reg  [7:0] corrected_pending;
    reg  [7:0] double_pending;
    wire [7:0] corrected_next = corrected_pending + single_count - {7'd0, corrected_pending != 8'd0};
    wire [7:0] double_next = double_pending + double_count - {7'd0, double_pending != 8'd0};

    // error_backlog is taken from the next counts so that it equals bit 7 of the counts in the
    // same cycle, not one cycle late, and accept still sees a single flip-flop
    always @(posedge clk or posedge reset)
        if (reset) begin
            corrected_pending <= 8'd0;
            double_pending <= 8'd0;
            ecc_corrected <= 1'b0;
            ecc_double <= 1'b0;
            error_backlog <= 1'b0;
        end else begin
            corrected_pending <= corrected_next;
            double_pending <= double_next;
            ecc_corrected <= corrected_pending != 8'd0;
            ecc_double <= double_pending != 8'd0;
            error_backlog <= corrected_next[7] | double_next[7];
        end

    // banks in use from hold to verdict
    wire [7:0] stage_valid = {hold_valid, key_valid, hash_valid, read_valid,
                              entry_valid, syndrome_valid, match_valid, verdict_valid};
    wire [7:0] stage_bank = {hold_token[BANK], key_control[BANK], hash_control[BANK], read_control[BANK],
                             entry_control[BANK], syndrome_control[BANK], match_control[BANK], verdict_token[BANK]};

    assign bank_busy[0] = |(stage_valid & ~stage_bank);
    assign bank_busy[1] = |(stage_valid & stage_bank);

endmodule

`default_nettype wire
