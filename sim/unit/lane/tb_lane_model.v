`default_nettype none

`ifndef LANE_INDEX
`define LANE_INDEX 0
`endif
`ifndef VECTORS
`define VECTORS "lane0_"
`endif

module tb_lane_model;

    localparam LANE = `LANE_INDEX;
    localparam MAX_FRAMES = 4096;
    localparam MAX_BYTES = 1 << 21;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg tables_valid = 1'b0;
    reg write_bank = 1'b0;
    reg active_bank = 1'b0;

    always #5 clk = ~clk;

    // vectors from lane_vectors.py
    reg [322:0] nodes [0:63];
    reg [159:0] profiles [0:3];
    reg [3:0]   actions [0:15];
    reg [71:0]  entries [0:2047];
    reg [39:0]  frame_index [0:MAX_FRAMES-1];
    reg [787:0] expected [0:MAX_FRAMES-1];
    reg [7:0]   frame_data [0:MAX_BYTES-1];
    integer     frames;

    function [2:0] port_of;
        input integer frame;
        port_of = frame_index[frame][38:36];
    endfunction

    function [10:0] length_of;
        input integer frame;
        length_of = frame_index[frame][34:24];
    endfunction

    function [23:0] offset_of;
        input integer frame;
        offset_of = frame_index[frame][23:0];
    endfunction

    // table write port
    reg         node_write = 1'b0, profile_write = 1'b0, action_write = 1'b0, entry_write = 1'b0;
    reg [5:0]   node_index;
    reg [322:0] node_record;
    reg [1:0]   profile_index;
    reg [159:0] profile_record;
    reg [3:0]   action_index;
    reg [3:0]   action_record;
    reg [10:0]  entry_index;
    reg [71:0]  entry_record;

    wire [3:0]   gather_valid, gather_take, gather_read, port_idle;
    wire [35:0]  open_start, gather_address;
    wire [23:0]  open_words;
    wire [43:0]  gather_length;
    wire [255:0] read_data;
    wire [3:0]   vq_reserve, vq_full, vq_write;
    wire [15:0]  vq_tail, vq_index;
    wire [79:0]  vq_verdict;
    wire [7:0]   vq_mark;
    wire [1:0]   bank_busy;
    wire         verdict_valid;
    wire [22:0]  verdict_token;
    wire [1:0]   verdict_kind;
    wire [3:0]   verdict_action;
    wire [10:0]  verdict_rule;
    wire [2:0]   verdict_exc;
    wire         ecc_corrected, ecc_double;
    wire [63:0]  capture_data;

    // stand-in for the capture writer, which releases a captured slot after its copy
    reg  [15:0]  capture_free = 16'd0;
    always @(posedge clk)
        capture_free <= (verdict_valid && verdict_action[1]) ? 16'd1 << verdict_token[15:12] : 16'd0;

    lane #(
        .LANE(LANE)
    ) dut (
        .clk(clk),
        .reset(reset),
        .open_start(open_start),
        .open_words(open_words),
        .gather_valid(gather_valid),
        .gather_length(gather_length),
        .gather_cancelled(4'd0),
        .gather_take(gather_take),
        .gather_frozen(4'd0),
        .gather_read(gather_read),
        .gather_address(gather_address),
        .read_data(read_data),
        .vq_reserve(vq_reserve),
        .vq_tail(vq_tail),
        .vq_full(vq_full),
        .vq_write(vq_write),
        .vq_index(vq_index),
        .vq_verdict(vq_verdict),
        .vq_mark(vq_mark),
        .port_idle(port_idle),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .capture_read(1'b0),
        .capture_slot(4'd0),
        .capture_index(5'd0),
        .capture_data(capture_data),
        .capture_free(capture_free),
        .node_write(node_write),
        .node_index(node_index),
        .node_record(node_record),
        .profile_write(profile_write),
        .profile_index(profile_index),
        .profile_record(profile_record),
        .action_write(action_write),
        .action_index(action_index),
        .action_record(action_record),
        .entry_write(entry_write),
        .entry_index(entry_index),
        .entry_record(entry_record),
        .write_bank(write_bank),
        .active_bank(active_bank),
        .tables_valid(tables_valid),
        .bank_busy(bank_busy),
        .ecc_corrected(ecc_corrected),
        .ecc_double(ecc_double)
    );

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk)
        cycle = cycle + 1;

    // ports: receive buffer, verdict queue, forwarder and partner transmit side
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : port
            wire        forward_valid, forward_read, forward_grant, forward_release;
            wire [8:0]  forward_start, forward_address;
            wire [10:0] forward_length;
            wire        head_valid, head_pop, vq_empty;
            wire [19:0] head_verdict;
            wire [1:0]  head_mark;
            wire        tx_write, tx_end;
            wire [63:0] tx_data;
            wire [10:0] tx_length;
            wire        count_forwarded, count_dropped, count_exception;

            // frames of this port in file order
            integer    plan [0:MAX_FRAMES-1];
            integer    plan_count = 0;
            integer    committed = 0, gathered = 0, released = 0, sent = 0, used_words = 0, grants = 0;
            reg [63:0] memory [0:511];
            reg [8:0]  start [0:31];
            reg [8:0]  write_pointer = 9'd0;
            reg        read_1;
            reg [8:0]  address_1;
            reg [63:0] data_out;
            integer    w, k, words;

            // a frame is written and described at once, so every word is published with it
            wire [7:0] open_frame_words     = (length_of(plan[gathered]) + 7) / 8;

            assign gather_valid[g]          = gathered < committed;
            assign open_start[9*g +: 9]     = gathered < committed ? start[gathered % 32] : write_pointer;
            assign open_words[6*g +: 6]     = gathered >= committed ? 6'd0
                                            : open_frame_words > 8'd32 ? 6'd32 : open_frame_words[5:0];
            assign gather_length[11*g +: 11] = length_of(plan[gathered]);
            assign forward_valid            = released < committed;
            assign forward_start            = start[released % 32];
            assign forward_length           = length_of(plan[released]);
            assign forward_grant            = forward_read & ~gather_read[g];
            assign read_data[64*g +: 64]    = data_out;

            always @(posedge clk) begin
                words = (length_of(plan[committed]) + 7) / 8;
                if (committed < plan_count && committed - released < 32 && used_words + words <= 512) begin
                    start[committed % 32] = write_pointer;
                    for (w = 0; w < words; w = w + 1) begin
                        for (k = 0; k < 8; k = k + 1)
                            memory[write_pointer][8*k +: 8] = 8 * w + k < length_of(plan[committed])
                                ? frame_data[offset_of(plan[committed]) + 8 * w + k] : 8'h00;
                        write_pointer = write_pointer + 9'd1;
                    end
                    used_words = used_words + words;
                    committed = committed + 1;
                end

                read_1    <= gather_read[g] | forward_read;
                address_1 <= gather_read[g] ? gather_address[9*g +: 9] : forward_address;
                data_out  <= read_1 ? memory[address_1] : 64'bx;

                if (forward_grant)
                    grants = grants + 1;
                if (gather_take[g])
                    gathered = gathered + 1;
                if (forward_release) begin
                    words = (length_of(plan[released]) + 7) / 8;
                    if (grants != (expected[plan[released]][782] ? words : 0)) begin
                        $display("ERROR port %0d: frame %0d released after %0d reads", 4 * LANE + g,
                                 plan[released], grants);
                        errors = errors + 1;
                    end
                    used_words = used_words - words;
                    released = released + 1;
                    grants = 0;
                end
            end

            verdict_queue u_vq (
                .clk(clk),
                .reset(reset),
                .vq_reserve(vq_reserve[g]),
                .vq_tail(vq_tail[4*g +: 4]),
                .vq_full(vq_full[g]),
                .vq_empty(vq_empty),
                .vq_write(vq_write[g]),
                .vq_index(vq_index[4*g +: 4]),
                .vq_verdict(vq_verdict[20*g +: 20]),
                .vq_mark(vq_mark[2*g +: 2]),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop)
            );

            forwarder u_forwarder (
                .clk(clk),
                .reset(reset),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop),
                .forward_valid(forward_valid),
                .forward_start(forward_start),
                .forward_length(forward_length),
                .forward_read(forward_read),
                .forward_address(forward_address),
                .forward_grant(forward_grant),
                .forward_release(forward_release),
                .read_data(data_out),
                .tx_free_words(10'd512),
                .tx_ready(1'b1),
                .tx_write(tx_write),
                .tx_data(tx_data),
                .tx_end(tx_end),
                .tx_length(tx_length),
                .count_forwarded(count_forwarded),
                .count_dropped(count_dropped),
                .count_exception(count_exception)
            );

            // the partner receives exactly the forwarded frames, in order and whole
            integer word_count = 0, frame;
            always @(posedge clk)
                if (tx_write) begin
                    while (sent < plan_count && !expected[plan[sent]][782])
                        sent = sent + 1;
                    frame = plan[sent];
                    for (k = 0; k < 8; k = k + 1)
                        if (8 * word_count + k < length_of(frame)
                                && tx_data[8*k +: 8] !== frame_data[offset_of(frame) + 8 * word_count + k]) begin
                            $display("ERROR port %0d: frame %0d byte %0d differs on the partner", 4 * LANE + g,
                                     frame, 8 * word_count + k);
                            errors = errors + 1;
                        end
                    word_count = word_count + 1;
                    if (tx_end) begin
                        if (tx_length != length_of(frame) || word_count != (length_of(frame) + 7) / 8) begin
                            $display("ERROR port %0d: frame %0d sent as %0d words of length %0d", 4 * LANE + g,
                                     frame, word_count, tx_length);
                            errors = errors + 1;
                        end
                        word_count = 0;
                        sent = sent + 1;
                    end
                end
        end
    endgenerate

    // field vectors and verdicts against the model, frame by frame
    integer frame_of [0:63];
    integer taken [0:3];
    integer take_cycle [0:MAX_FRAMES-1];
    reg     take_bank [0:MAX_FRAMES-1];
    integer swap_cycle = 1 << 30, old_bank_done = 0, new_bank_frames = 0;
    reg     bank_at_edge = 1'b0;
    integer plan_cycle = 0, last_verdict_cycle = 0;
    integer fields_cycle [0:MAX_FRAMES-1];
    integer worst_extract = 0, worst_verdict = 0, worst_frame = 0;
    integer q, number, checked_fields = 0, checked_verdicts = 0;
    initial
        for (q = 0; q < 4; q = q + 1)
            taken[q] = 0;

    function integer planned;
        input integer which;
        input integer position;
        case (which)
            0: planned = port[0].plan[position];
            1: planned = port[1].plan[position];
            2: planned = port[2].plan[position];
            default: planned = port[3].plan[position];
        endcase
    endfunction

    always @(posedge clk) begin
        // once the old bank is idle after the swap it stays idle
        if (cycle > swap_cycle && !bank_busy[0] && old_bank_done == 0)
            old_bank_done = cycle;
        if (old_bank_done != 0 && bank_busy[0]) begin
            $display("ERROR cycle %0d: bank 0 busy again after the swap", cycle);
            errors = errors + 1;
        end

        for (q = 0; q < 4; q = q + 1)
            if (vq_reserve[q]) begin
                frame_of[16*q + vq_tail[4*q +: 4]] = planned(q, taken[q]);
                taken[q] = taken[q] + 1;
            end

        // A frame takes its bank at the edge before frame_start, where its token is registered.
        // The bank is sampled at each edge here, because cycle may be counted before or after
        // this block runs and the swap falls between two edges.
        if (dut.frame_start) begin
            take_cycle[frame_of[16*dut.frame_token[21:20] + dut.frame_token[19:16]]] = cycle - 1;
            take_bank[frame_of[16*dut.frame_token[21:20] + dut.frame_token[19:16]]] = bank_at_edge;
        end

        if (dut.fv_valid && dut.fv_ready) begin
            number = frame_of[16*dut.fv_token[21:20] + dut.fv_token[19:16]];
            checked_fields = checked_fields + 1;
            fields_cycle[number] = cycle;
            new_bank_frames = new_bank_frames + dut.fv_token[11];
            if (dut.fv_token[11] != take_bank[number]) begin
                $display("ERROR: frame %0d taken at %0d ran on bank %0d, swap at %0d", number,
                         take_cycle[number], dut.fv_token[11], swap_cycle);
                errors = errors + 1;
            end
            if (cycle - take_cycle[number] > worst_extract) begin
                worst_extract = cycle - take_cycle[number];
                worst_frame = number;
            end
            if (dut.fv_fields !== expected[number][767:0] || dut.fv_exception !== expected[number][770:768]) begin
                $display("ERROR: frame %0d exception %0d fields\n  got  %h\n  want %h (exception %0d)", number,
                         dut.fv_exception, dut.fv_fields, expected[number][767:0], expected[number][770:768]);
                errors = errors + 1;
            end
        end

        if (verdict_valid) begin
            number = frame_of[16*verdict_token[21:20] + verdict_token[19:16]];
            checked_verdicts = checked_verdicts + 1;
            last_verdict_cycle = cycle;
            if (cycle - fields_cycle[number] > worst_verdict)
                worst_verdict = cycle - fields_cycle[number];
            if ({verdict_kind, verdict_action, verdict_rule, verdict_exc} !== expected[number][787:768]) begin
                $display("ERROR: frame %0d verdict %h, model %h", number,
                         {verdict_kind, verdict_action, verdict_rule, verdict_exc}, expected[number][787:768]);
                errors = errors + 1;
            end
        end

        bank_at_edge = active_bank;
    end

    function integer outstanding;
        input integer dummy;
        outstanding = port[0].plan_count - port[0].released + port[1].plan_count - port[1].released
                    + port[2].plan_count - port[2].released + port[3].plan_count - port[3].released
                    + port[0].word_count + port[1].word_count + port[2].word_count + port[3].word_count;
    endfunction

    // one bank through the table write port
    task load_tables;
        integer n;
        begin
            for (n = 0; n < 64; n = n + 1) begin
                node_write <= 1'b1;
                node_index <= n;
                node_record <= nodes[n];
                @(negedge clk);
            end
            node_write <= 1'b0;
            for (n = 0; n < 4; n = n + 1) begin
                profile_write <= 1'b1;
                profile_index <= n;
                profile_record <= profiles[n];
                @(negedge clk);
            end
            profile_write <= 1'b0;
            for (n = 0; n < 16; n = n + 1)
                if (n < 4 || n >= 8) begin
                    action_write <= 1'b1;
                    action_index <= n;
                    action_record <= actions[n];
                    @(negedge clk);
                end
            action_write <= 1'b0;
            for (n = 0; n < 2048; n = n + 1) begin
                entry_write <= 1'b1;
                entry_index <= n;
                entry_record <= entries[n];
                @(negedge clk);
            end
            entry_write <= 1'b0;
        end
    endtask

    integer i, limit;
    reg [39:0] line;

    initial begin
        $readmemh({`VECTORS, "nodes.hex"}, nodes);
        $readmemh({`VECTORS, "profiles.hex"}, profiles);
        $readmemh({`VECTORS, "actions.hex"}, actions);
        $readmemh({`VECTORS, "entries.hex"}, entries);
        for (i = 0; i < MAX_FRAMES; i = i + 1)
            frame_index[i] = 40'hf_fff_ffffff;
        $readmemh({`VECTORS, "index.hex"}, frame_index);
        $readmemh({`VECTORS, "expected.hex"}, expected);
        $readmemh({`VECTORS, "data.hex"}, frame_data);
        frames = 0;
        while (frames < MAX_FRAMES && frame_index[frames] !== 40'hf_fff_ffffff)
            frames = frames + 1;
        if (frames == 0 || ^nodes[0] === 1'bx || ^entries[2047] === 1'bx) begin
            $display("FAIL tb_lane_model: vectors missing");
            $finish;
        end

        repeat (5) @(negedge clk);
        reset = 1'b0;

        load_tables;
        repeat (5) @(negedge clk);
        tables_valid = 1'b1;

        // every frame of the lane, each on its own port
        for (i = 0; i < frames; i = i + 1) begin
            line = frame_index[i];
            case (line[37:36])
                2'd0: begin port[0].plan[port[0].plan_count] = i; port[0].plan_count = port[0].plan_count + 1; end
                2'd1: begin port[1].plan[port[1].plan_count] = i; port[1].plan_count = port[1].plan_count + 1; end
                2'd2: begin port[2].plan[port[2].plan_count] = i; port[2].plan_count = port[2].plan_count + 1; end
                default: begin port[3].plan[port[3].plan_count] = i; port[3].plan_count = port[3].plan_count + 1; end
            endcase
        end

        plan_cycle = cycle;

        // bank 1 gets the same image in mid-traffic and takes over
        while (taken[0] + taken[1] + taken[2] + taken[3] < frames / 3)
            @(negedge clk);
        write_bank = 1'b1;
        load_tables;
        active_bank = 1'b1;
        swap_cycle = cycle;

        limit = 200 * frames + 10000;
        i = 0;
        while (outstanding(0) != 0 && i < limit) begin
            @(negedge clk);
            i = i + 1;
        end
        repeat (10) @(negedge clk);
        if (outstanding(0) != 0 || checked_fields != frames || checked_verdicts != frames) begin
            $display("ERROR: %0d frames, %0d field vectors, %0d verdicts, %0d outstanding after %0d cycles",
                     frames, checked_fields, checked_verdicts, outstanding(0), i);
            errors = errors + 1;
        end
        $display("lane %0d: %0d frames checked against the model in %0d cycles", LANE, frames,
                 last_verdict_cycle - plan_cycle);
        $display("lane %0d: at most %0d cycles from take to field vector (frame %0d), %0d to verdict", LANE,
                 worst_extract, worst_frame, worst_verdict);
        $display("lane %0d: bank swap at cycle %0d, bank 0 idle from cycle %0d, %0d frames on bank 1", LANE,
                 swap_cycle, old_bank_done, new_bank_frames);
        if (old_bank_done == 0 || (frames >= 100 && new_bank_frames == 0)) begin
            $display("ERROR: bank 0 never went idle after the swap, or no frame used bank 1");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_lane_model");
        else
            $display("FAIL tb_lane_model: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
