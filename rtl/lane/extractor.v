`default_nettype none

module extractor (
    input  wire         clk,
    input  wire         reset,

    input  wire         result_valid,
    output wire         result_ready,
    input  wire [22:0]  result_token,
    input  wire [2:0]   result_exception,
    input  wire [263:0] result_directory,

    output wire         ring_read,
    output wire [3:0]   ring_read_slot,
    output wire [4:0]   ring_read_index,
    input  wire [63:0]  ring_data,

    output reg          fv_valid,
    input  wire         fv_ready,
    input  wire         fv_release,
    output reg  [22:0]  fv_token,
    output reg  [2:0]   fv_exception,
    output reg  [767:0] fv_fields,

    output wire [1:0]   bank_busy
);

    // A result is first taken into registers as it comes, and the request stage starts from
    // them a cycle later, because the parser's result select is too far away to feed the
    // request logic directly.
    reg         loading;
    reg [263:0] directory;

    // request stage, with the end address a + width - 1 of every entry
    reg         active;
    reg [22:0]  token;
    reg [2:0]   exception;
    reg [4:0]   beat;
    reg [23:0]  entry_valid;
    reg [191:0] entry_end;
    reg [47:0]  entry_width;

    reg [191:0] result_end;
    reg [47:0]  result_width;
    reg [23:0]  result_valid_bits;
    always @* begin : directory_decode
        integer s;

        for (s = 0; s < 24; s = s + 1) begin
            result_end[8*s +: 8]   = directory[11*s + 2 +: 8] + {6'd0, directory[11*s +: 2]};
            result_width[2*s +: 2] = directory[11*s +: 2];
            result_valid_bits[s]   = directory[11*s + 10];
        end
    end

    always @(posedge clk) begin
        if (result_valid && result_ready) begin
            token     <= result_token;
            exception <= result_exception;
            directory <= result_directory;
        end
        if (loading) begin
            entry_end   <= result_end;
            entry_valid <= result_valid_bits & {24{exception == 3'd0}};
            entry_width <= result_width;
        end
    end

    // an entry in beat 0 that runs into beat 1, without the adder
    function crosses;
        input [2:0] start_lane;
        input [1:0] width_m1;
        crosses = (start_lane == 3'd7 && width_m1 != 2'd0) || (start_lane == 3'd6 && width_m1[1])
               || (start_lane == 3'd5 && width_m1 == 2'd3);
    endfunction

    // registered flag that some entry ends beyond the current beat
    // Each entry keeps its own flag that it ends beyond next_beat, so that the next value of
    // more is an OR of flip-flops. The compares run a beat ahead, against after_next_beat.
    reg        more;
    reg        first_more;
    reg [4:0]  next_beat;
    reg [4:0]  after_next_beat;
    reg [23:0] beyond;
    reg [23:0] first_beyond;
    reg [23:0] next_beyond;
    always @* begin : beyond_flags
        integer s;

        first_more = 1'b0;
        for (s = 0; s < 24; s = s + 1) begin
            if (result_valid_bits[s] && (directory[11*s + 5 +: 5] != 5'd0
                    || crosses(directory[11*s + 2 +: 3], result_width[2*s +: 2])))
                first_more = 1'b1;
            first_beyond[s] = result_valid_bits[s] && result_end[8*s + 4 +: 4] != 4'd0;
            next_beyond[s]  = entry_valid[s] && entry_end[8*s + 3 +: 5] > after_next_beat;
        end
    end

    // pipeline flags: valid, first, last, no data, bank
    reg       stage1_valid, stage1_first, stage1_last, stage1_empty, stage1_bank;
    reg       stage2_valid, stage2_first, stage2_last, stage2_empty, stage2_bank;
    reg       stage3_valid, stage3_last, stage3_bank;
    reg [4:0] stage1_beat, stage2_beat, stage2_next_beat;

    // The last beat of a frame is read only when no other last beat is in flight and the
    // classifier will have taken the field vector in the output register by the time the beat
    // loads it, so the ring pipeline never has to stall.
    wire last_allowed = (~fv_valid | fv_release) & ~(stage1_valid & stage1_last)
                      & ~(stage2_valid & stage2_last) & ~(stage3_valid & stage3_last);
    wire issue = active & (more | last_allowed);
    wire empty = exception != 3'd0;

    assign result_ready    = ~active & ~loading;
    assign ring_read       = issue & ~empty;
    assign ring_read_slot  = token[15:12];
    assign ring_read_index = beat;

    always @(posedge clk or posedge reset)
        if (reset) begin
            loading      <= 1'b0;
            active       <= 1'b0;
            stage1_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            loading <= result_valid && result_ready;
            if (loading)
                active <= 1'b1;
            else if (issue && !more)
                active <= 1'b0;
            stage1_valid <= issue;
            stage3_valid <= stage2_valid;
        end

    // kept, because it has the inputs of the field slots' valid copies and was merged into one
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;

    always @(posedge clk) begin
        if (loading) begin
            beat            <= 5'd0;
            next_beat       <= 5'd1;
            after_next_beat <= 5'd2;
            more            <= first_more && exception == 3'd0;
            beyond          <= first_beyond & {24{exception == 3'd0}};
        end else if (issue) begin
            beat            <= next_beat;
            next_beat       <= after_next_beat;
            after_next_beat <= after_next_beat + 5'd1;
            more            <= |beyond;
            beyond          <= next_beyond;
        end

        stage1_first     <= beat == 5'd0;
        stage1_last      <= ~more;
        stage1_empty     <= empty;
        stage1_bank      <= token[11];
        stage1_beat      <= beat;
        stage2_first     <= stage1_first;
        stage2_last      <= stage1_last;
        stage2_empty     <= stage1_empty;
        stage2_bank      <= stage1_bank;
        stage2_beat      <= stage1_beat;
        stage2_next_beat <= stage1_beat + 5'd1;
        stage3_last      <= stage2_last;
        stage3_bank      <= stage2_bank;
    end

    // entries of the frame whose first beat is being read
    reg [191:0] capture_end;
    reg [95:0]  capture_enable;
    reg [22:0]  capture_token;
    reg [2:0]   capture_exception;
    reg [63:0]  beat_data;

    reg [95:0] enable_next;
    always @* begin : enable_decode
        integer s, j;

        for (s = 0; s < 24; s = s + 1)
            for (j = 0; j < 4; j = j + 1)
                enable_next[4*s + j] = entry_valid[s] && j[1:0] <= entry_width[2*s +: 2];
    end

    always @(posedge clk) begin
        if (stage1_valid && stage1_first) begin
            capture_token     <= token;
            capture_exception <= exception;
            capture_end       <= entry_end;
            capture_enable    <= enable_next;
        end
        if (stage1_valid)
            beat_data <= ring_data;
    end

    // Field byte j holds window byte end - j, at lane end - j of its beat.
    // The beat is first turned by four lanes on bit 2 of the end lane, then
    // each field byte is a 4:1 choice, which costs fewer LUTs than an 8:1 mux.
    // The capture stage's controls reach all 768 field bits, so each field slot takes
    // its own registered copy of them (one net crossed a lane in 8.20 ns in run 19).
    reg [767:0] fields;
    reg [767:0] byte_value;
    reg [95:0]  byte_hit;
    reg [7:0]   end_address;
    reg [63:0]  turned;
    reg [2:0]   lane;
    wire [23:0] slot_valid;
    wire [23:0] slot_first;
    wire [23:0] slot_empty;
    wire [119:0] slot_beat;
    wire [119:0] slot_next_beat;

    genvar b;
    generate
        for (b = 0; b < 24; b = b + 1) begin : slot_controls
            reg       valid_copy;
            reg       first_copy;
            reg       empty_copy;
            reg [4:0] beat_copy;
            reg [4:0] next_beat_copy;

            // one process per copy, kept, so that synthesis does not merge the copies
            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    valid_copy <= 1'b0;
                else
                    valid_copy <= stage1_valid;

            (* keep *)
            always @(posedge clk) begin
                first_copy     <= stage1_first;
                empty_copy     <= stage1_empty;
                beat_copy      <= stage1_beat;
                next_beat_copy <= stage1_beat + 5'd1;
            end

            assign slot_valid[b] = valid_copy;
            assign slot_first[b] = first_copy;
            assign slot_empty[b] = empty_copy;
            assign slot_beat[5*b +: 5] = beat_copy;
            assign slot_next_beat[5*b +: 5] = next_beat_copy;
        end
    endgenerate

    always @* begin : byte_select
        integer s, j;

        for (s = 0; s < 24; s = s + 1) begin
            end_address = capture_end[8*s +: 8];
            turned = end_address[2] ? {beat_data[31:0], beat_data[63:32]} : beat_data;
            for (j = 0; j < 4; j = j + 1) begin
                lane = {1'b0, end_address[1:0]} - j[2:0];
                byte_value[32*s + 8*j +: 8] = turned[8*lane +: 8];
                byte_hit[4*s + j] = capture_enable[4*s + j] && !slot_empty[s]
                    && end_address[7:3] == (end_address[2:0] >= j[2:0] ? slot_beat[5*s +: 5] : slot_next_beat[5*s +: 5]);
            end
        end
    end

    generate
        for (b = 0; b < 96; b = b + 1) begin : capture
            always @(posedge clk)
                if (slot_valid[b / 4] && byte_hit[b])
                    fields[8*b +: 8] <= byte_value[8*b +: 8];
                else if (slot_valid[b / 4] && slot_first[b / 4])
                    fields[8*b +: 8] <= 8'd0;
        end
    endgenerate

    // output register, loaded the cycle after the last capture; the load enable of the
    // 768 field bits is a registered copy per 96 bits, equal to stage3_valid & stage3_last
    wire [7:0] fv_load;

    generate
        for (b = 0; b < 8; b = b + 1) begin : output_fields
            reg load;

            // one process per copy, kept, so that synthesis does not merge the copies
            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    load <= 1'b0;
                else
                    load <= stage2_valid & stage2_last;

            assign fv_load[b] = load;

            always @(posedge clk)
                if (fv_load[b])
                    fv_fields[96*b +: 96] <= fields[96*b +: 96];
        end
    endgenerate

`ifndef SYNTHESIS
    // simulation check of the copies
    always @(posedge clk or posedge reset)
        if (reset) begin
        end else if (fv_load != {8{stage3_valid & stage3_last}}) begin
            $display("extractor: fv_load %b differs from stage3_valid & stage3_last", fv_load);
            $stop;
        end else if (slot_valid != {24{stage2_valid}} || (stage2_valid && (slot_first != {24{stage2_first}}
                     || slot_empty != {24{stage2_empty}} || slot_beat != {24{stage2_beat}}
                     || slot_next_beat != {24{stage2_next_beat}}))) begin
            $display("extractor: a field slot's capture controls differ from stage 2");
            $stop;
        end
`endif

    always @(posedge clk or posedge reset)
        if (reset)
            fv_valid <= 1'b0;
        else if (stage3_valid && stage3_last)
            fv_valid <= 1'b1;
        else if (fv_ready)
            fv_valid <= 1'b0;

    always @(posedge clk)
        if (stage3_valid && stage3_last) begin
            fv_token     <= capture_token;
            fv_exception <= capture_exception;
        end

    assign bank_busy[0] = ((loading | active) & ~token[11]) | (stage1_valid & ~stage1_bank) | (stage2_valid & ~stage2_bank)
                        | (stage3_valid & ~stage3_bank) | (fv_valid & ~fv_token[11]);
    assign bank_busy[1] = ((loading | active) & token[11]) | (stage1_valid & stage1_bank) | (stage2_valid & stage2_bank)
                        | (stage3_valid & stage3_bank) | (fv_valid & fv_token[11]);

endmodule

`default_nettype wire
