`default_nettype none

module parser_lane (
    input  wire         core_clk,
    input  wire         core_reset,

    output wire [8:0]   slot_free,
    input  wire         frame_start,
    input  wire [3:0]   frame_slot,
    input  wire [22:0]  frame_token,
    input  wire         window_open,
    input  wire [3:0]   window_slot,
    input  wire         beat_write,
    input  wire [3:0]   beat_slot,
    input  wire [4:0]   beat_index,
    input  wire [63:0]  beat_data,

    output reg          result_valid,
    input  wire         result_ready,
    output wire [22:0]  result_token,
    output wire [2:0]   result_exception,
    output wire [263:0] result_directory,
    output wire [1:0]   bank_busy,

    input  wire         node_write,
    input  wire [5:0]   node_index,
    input  wire [322:0] node_record,
    input  wire         write_bank
);

    genvar g;

    // Transitions that can never match (not valid, or a key bit outside the
    // mask) are replaced by the first one that can, or by key 0 to default_next
    // when none can. The first match is unchanged, and the units compare keys
    // without valid bits. Table writes land one cycle late as a result.
    reg         table_write;
    reg [5:0]   table_index;
    reg         table_bank;
    reg [322:0] table_record;

    reg [7:0]   usable;
    reg [22:0]  first_usable;
    reg [322:0] rewritten;

    always @* begin : rewrite
        integer i;

        for (i = 0; i < 8; i = i + 1)
            usable[i] = node_record[75 + 23*i + 22] && (node_record[75 + 23*i +: 16] & ~node_record[15:0]) == 16'd0;
        first_usable = {1'b1, node_record[29:24], 16'd0};
        for (i = 7; i >= 0; i = i - 1)
            if (usable[i])
                first_usable = node_record[75 + 23*i +: 23];
        rewritten = node_record;
        for (i = 0; i < 8; i = i + 1)
            if (!usable[i])
                rewritten[75 + 23*i +: 23] = first_usable;
    end

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            table_write <= 1'b0;
        else
            table_write <= node_write;

    always @(posedge core_clk) begin
        table_index <= node_index;
        table_bank <= write_bank;
        table_record <= rewritten;
    end

    // Beat count of each ring slot. A frame takes the count of its slot at its start, a beat
    // written in that cycle included. An open of the slot in the cycle of one of its beats
    // leaves the count at zero, because such a beat can only belong to the slot's previous
    // window.
    reg [5:0] ring_beats [0:15];

    always @(posedge core_clk or posedge core_reset) begin : beat_count
        integer i;

        if (core_reset) begin
            for (i = 0; i < 16; i = i + 1)
                ring_beats[i] <= 6'd0;
        end else
            for (i = 0; i < 16; i = i + 1)
                if (window_open && window_slot == i[3:0])
                    ring_beats[i] <= 6'd0;
                else if (beat_write && beat_slot == i[3:0])
                    ring_beats[i] <= ring_beats[i] + 6'd1;
    end

    wire [3:0] start_ring = frame_token[15:12];
    wire [5:0] start_beats = ring_beats[start_ring] + {5'd0, beat_write && beat_slot == start_ring};

    // slot s runs in unit s % 3 as sub s / 3
    wire [8:0] busy;
    wire [8:0] finished;
    wire [8:0] bank;
    wire [26:0] exception;
    wire [2375:0] directory;
    wire [8:0] take;

    reg [22:0] token [0:8];

    always @(posedge core_clk)
        if (frame_start && frame_slot < 4'd9)
            token[frame_slot] <= frame_token;

    generate
        for (g = 0; g < 3; g = g + 1) begin : unit
            localparam [3:0] SLOT0 = g;
            localparam [3:0] SLOT1 = g + 3;
            localparam [3:0] SLOT2 = g + 6;

            wire [2:0] start = {3{frame_start}} &
                {frame_slot == SLOT2, frame_slot == SLOT1, frame_slot == SLOT0};

            wire [2:0] unit_busy;
            wire [2:0] unit_finished;
            wire [2:0] unit_bank;
            wire [8:0] unit_exception;
            wire [791:0] unit_directory;

            parser_unit u_unit (
                .core_clk(core_clk),
                .core_reset(core_reset),
                .node_write(table_write),
                .node_index(table_index),
                .node_record(table_record),
                .write_bank(table_bank),
                .start(start),
                .start_bank(frame_token[11]),
                .start_length(frame_token[10:0]),
                .start_ring(start_ring),
                .start_beats(start_beats),
                .beat_write(beat_write),
                .beat_slot(beat_slot),
                .beat_index(beat_index),
                .beat_data(beat_data),
                .take({take[g + 6], take[g + 3], take[g]}),
                .busy(unit_busy),
                .finished(unit_finished),
                .slot_bank(unit_bank),
                .slot_exception(unit_exception),
                .slot_directory(unit_directory)
            );

            assign {busy[g + 6], busy[g + 3], busy[g]} = unit_busy;
            assign {finished[g + 6], finished[g + 3], finished[g]} = unit_finished;
            assign {bank[g + 6], bank[g + 3], bank[g]} = unit_bank;
            assign exception[3*g +: 3] = unit_exception[2:0];
            assign exception[3*(g + 3) +: 3] = unit_exception[5:3];
            assign exception[3*(g + 6) +: 3] = unit_exception[8:6];
            assign directory[264*g +: 264] = unit_directory[263:0];
            assign directory[264*(g + 3) +: 264] = unit_directory[527:264];
            assign directory[264*(g + 6) +: 264] = unit_directory[791:528];
        end
    endgenerate

    assign slot_free = ~busy;
    assign bank_busy = {|(busy & bank), |(busy & ~bank)};

    // Result hand-off in start order, oldest first, which the latency bound of the
    // specification assumes: the slots of started frames wait in a queue, and the result is
    // the head of the queue once that slot has finished.
    reg  [3:0] result_slot;
    reg        result_held;
    reg        result_settled;
    wire       taken = result_valid && result_ready;

    generate
        for (g = 0; g < 9; g = g + 1) begin : handoff
            localparam [3:0] SLOT = g;
            assign take[g] = taken && result_slot == SLOT;
        end
    endgenerate

    // Queue of started slots with the head in entry 0, shifted at each take. An entry is
    // {mask[8:0], sub, unit, slot}, where the mask is the slot one-hot and zero while the
    // entry is empty, so the ready flag of the pick is an AND-OR of registers. A slot is
    // queued once, so the pick is never the slot being taken.
    reg [152:0] started;
    reg [3:0]   started_count;

    wire         push = frame_start && frame_slot < 4'd9;
    wire [3:0]   fill = started_count - {3'd0, taken};
    wire [152:0] shifted = taken ? {17'd0, started[152:17]} : started;

    reg [1:0] start_unit;
    reg [1:0] start_sub;
    always @* begin
        start_unit = 2'd0;
        start_sub = 2'd0;
        case (frame_slot)
            4'd1: start_unit = 2'd1;
            4'd2: start_unit = 2'd2;
            4'd3: start_sub = 2'd1;
            4'd4: begin start_unit = 2'd1; start_sub = 2'd1; end
            4'd5: begin start_unit = 2'd2; start_sub = 2'd1; end
            4'd6: start_sub = 2'd2;
            4'd7: begin start_unit = 2'd1; start_sub = 2'd2; end
            4'd8: begin start_unit = 2'd2; start_sub = 2'd2; end
            default: ;
        endcase
    end

    wire [16:0] start_entry = {9'd1 << frame_slot, start_sub, start_unit, frame_slot};

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            started <= 153'd0;
            started_count <= 4'd0;
        end else begin : start_shift
            integer i;

            for (i = 0; i < 9; i = i + 1)
                started[17*i +: 17] <= (push && fill == i[3:0]) ? start_entry : shifted[17*i +: 17];
            started_count <= started_count + {3'd0, push} - {3'd0, taken};
        end

    // the oldest slot not handed out after this cycle; a slot started in this cycle is not
    // finished, so it is never the pick
    wire [16:0] first = started[16:0];
    wire [16:0] second = started[33:17];
    wire        ready_first = |(first[16:8] & finished);
    wire        ready_second = |(second[16:8] & finished);
    wire        pick_ready = taken ? ready_second : ready_first;
    wire [3:0]  pick = taken ? second[3:0] : first[3:0];
    wire [1:0]  pick_unit = taken ? second[5:4] : first[5:4];
    wire [1:0]  pick_sub = taken ? second[7:6] : first[7:6];

    // The result is chosen in two steps, a slot within each unit and then a unit, each by a
    // register of its own, so that no select net spans the lane and only three directories
    // meet at the extractor. Slot s is sub s / 3 of unit s % 3.
    (* keep *) reg [1:0] result_unit;

    // The chosen directory of each unit is registered a cycle after the pick, so a
    // result is offered from the second cycle after it is loaded.
    wire load_result = !result_held || taken;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            result_held <= 1'b0;
            result_settled <= 1'b0;
            result_slot <= 4'd0;
            result_unit <= 2'd0;
        end else if (load_result) begin
            result_held <= pick_ready;
            result_settled <= 1'b0;
            result_slot <= pick;
            result_unit <= pick_unit;
        end else
            result_settled <= 1'b1;

    always @*
        result_valid = result_held && result_settled;

    // per unit, {exception, directory} of the chosen sub
    wire [800:0] unit_result;

    generate
        for (g = 0; g < 3; g = g + 1) begin : choice
            reg [1:0] result_sub;

            // one process per copy, kept, so that synthesis does not merge the copies
            (* keep *)
            always @(posedge core_clk or posedge core_reset)
                if (core_reset)
                    result_sub <= 2'd0;
                else if (load_result)
                    result_sub <= pick_sub;

            wire [266:0] sub0 = {exception[3*g +: 3], directory[264*g +: 264]};
            wire [266:0] sub1 = {exception[3*(g + 3) +: 3], directory[264*(g + 3) +: 264]};
            wire [266:0] sub2 = {exception[3*(g + 6) +: 3], directory[264*(g + 6) +: 264]};
            reg  [266:0] chosen_sub;

            always @(posedge core_clk)
                chosen_sub <= (result_sub == 2'd0) ? sub0 : (result_sub == 2'd1) ? sub1 : sub2;

            assign unit_result[267*g +: 267] = chosen_sub;
        end
    endgenerate

`ifndef SYNTHESIS
    // simulation check of the copies: slot s is sub s / 3 of unit s % 3
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
        end else if (({2'b00, result_unit} + 4'd3 * {2'b00, choice[0].result_sub} != result_slot
                            || choice[0].result_sub != choice[1].result_sub
                            || choice[0].result_sub != choice[2].result_sub)) begin
            $display("parser_lane: unit %0d and sub %0d do not name slot %0d",
                     result_unit, choice[0].result_sub, result_slot);
            $stop;
        end
`endif

    wire [266:0] chosen = (result_unit == 2'd0) ? unit_result[266:0] :
                          (result_unit == 2'd1) ? unit_result[533:267] : unit_result[800:534];

    assign result_token = token[result_slot];
    assign result_exception = chosen[266:264];
    assign result_directory = chosen[263:0];

endmodule

`default_nettype wire
