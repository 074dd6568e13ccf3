`default_nettype none

`ifndef LANE_INDEX
`define LANE_INDEX 0
`endif

module tb_lane;

    localparam LANE = `LANE_INDEX;

`include "stub_rules.vh"

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg tables_valid = 1'b0;
    reg active_bank = 1'b0;

    always #5 clk = ~clk;

    wire [3:0]   gather_valid, gather_take, gather_read, gather_cancelled, gather_frozen;
    wire [35:0]  open_start, gather_address;
    wire [23:0]  open_words;
    wire [43:0]  gather_length;
    wire [255:0] read_data;
    wire [3:0]   vq_reserve, vq_full, vq_write, vq_empty, port_idle;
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
        .gather_cancelled(gather_cancelled),
        .gather_take(gather_take),
        .gather_frozen(gather_frozen),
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
        .node_write(1'b0),
        .node_index(6'd0),
        .node_record(323'd0),
        .profile_write(1'b0),
        .profile_index(2'd0),
        .profile_record(160'd0),
        .action_write(1'b0),
        .action_index(4'd0),
        .action_record(4'd0),
        .entry_write(1'b0),
        .entry_index(11'd0),
        .entry_record(72'd0),
        .write_bank(1'b0),
        .active_bank(active_bank),
        .tables_valid(tables_valid),
        .bank_busy(bank_busy),
        .ecc_corrected(ecc_corrected),
        .ecc_double(ecc_double)
    );

    // ports, their verdict queues, forwarders and partner transmit buffers
    wire [3:0] count_forwarded, count_dropped, count_exception, waiting;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : port
            wire        forward_valid, forward_read, forward_grant, forward_release;
            wire [8:0]  forward_start, forward_address;
            wire [10:0] forward_length;
            wire        head_valid, head_pop;
            wire [19:0] head_verdict;
            wire [1:0]  head_mark;
            wire [9:0]  tx_free_words;
            wire        tx_write, tx_end, tx_ready;
            wire [63:0] tx_data;
            wire [10:0] tx_length;

            stub_rx_buffer #(.PORT(4 * LANE + g)) u_rx (
                .clk(clk),
                .reset(reset),
                .tables_valid(tables_valid),
                .open_start(open_start[9*g +: 9]),
                .open_words(open_words[6*g +: 6]),
                .gather_valid(gather_valid[g]),
                .gather_length(gather_length[11*g +: 11]),
                .gather_cancelled(gather_cancelled[g]),
                .gather_take(gather_take[g]),
                .gather_frozen(gather_frozen[g]),
                .gather_read(gather_read[g]),
                .gather_address(gather_address[9*g +: 9]),
                .forward_valid(forward_valid),
                .forward_start(forward_start),
                .forward_length(forward_length),
                .forward_read(forward_read),
                .forward_address(forward_address),
                .forward_grant(forward_grant),
                .forward_release(forward_release),
                .read_data(read_data[64*g +: 64])
            );

            verdict_queue u_vq (
                .clk(clk),
                .reset(reset),
                .vq_reserve(vq_reserve[g]),
                .vq_tail(vq_tail[4*g +: 4]),
                .vq_full(vq_full[g]),
                .vq_empty(vq_empty[g]),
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
                .read_data(read_data[64*g +: 64]),
                .tx_free_words(tx_free_words),
                .tx_ready(tx_ready),
                .tx_write(tx_write),
                .tx_data(tx_data),
                .tx_end(tx_end),
                .tx_length(tx_length),
                .count_forwarded(count_forwarded[g]),
                .count_dropped(count_dropped[g]),
                .count_exception(count_exception[g])
            );

            stub_tx_buffer #(.PORT((4 * LANE + g) ^ 4)) u_tx (
                .clk(clk),
                .reset(reset),
                .tx_free_words(tx_free_words),
                .tx_write(tx_write),
                .tx_data(tx_data),
                .tx_end(tx_end),
                .tx_length(tx_length),
                .tx_ready(tx_ready)
            );

            assign waiting[g] = u_forwarder.state == 2'd0 && head_valid && forward_valid
                                && head_verdict[14] === 1'b1 && !u_forwarder.fits;
        end
    endgenerate

    // scoreboard
    integer errors = 0;
    integer cycle = 0;
    integer taken [0:3];
    integer frame_of [0:63];
    reg     bank_of [0:63];
    integer expect_forwarded [0:3], expect_dropped [0:3], expect_exception [0:3];
    integer seen_forwarded [0:3], seen_dropped [0:3], seen_exception [0:3];
    integer verdict_cycle [0:1023];
    integer outstanding [0:1];
    integer ring_uses [0:15];
    integer waits [0:3], kind3_writes = 0, void_writes = 0, cancels_planned = 0, field_checks = 0;
    integer q, b;
    reg [15:0] ring_held = 16'd0;
    reg [15:0] ring_released;
    integer ring_in_use, ring_peak = 0, ring_reused = 0;
    integer   lost_frames = 0;
    reg       bank_before = 1'b0;

    always @(posedge clk)
        bank_before <= active_bank;

    initial
        for (q = 0; q < 4; q = q + 1) begin
            taken[q] = 0;
            expect_forwarded[q] = 0;
            expect_dropped[q] = 0;
            expect_exception[q] = 0;
            seen_forwarded[q] = 0;
            seen_dropped[q] = 0;
            seen_exception[q] = 0;
            waits[q] = 0;
        end
    initial begin
        outstanding[0] = 0;
        outstanding[1] = 0;
        for (q = 0; q < 16; q = q + 1)
            ring_uses[q] = 0;
    end

    function [10:0] plan_length_of;
        input integer which;
        input integer number;
        case (which)
            0: plan_length_of = port[0].u_rx.plan_length[number];
            1: plan_length_of = port[1].u_rx.plan_length[number];
            2: plan_length_of = port[2].u_rx.plan_length[number];
            default: plan_length_of = port[3].u_rx.plan_length[number];
        endcase
    endfunction

    function plan_cancel_of;
        input integer which;
        input integer number;
        case (which)
            0: plan_cancel_of = port[0].u_rx.plan_cancel[number];
            1: plan_cancel_of = port[1].u_rx.plan_cancel[number];
            2: plan_cancel_of = port[2].u_rx.plan_cancel[number];
            default: plan_cancel_of = port[3].u_rx.plan_cancel[number];
        endcase
    endfunction

    function [26:0] plan_control_of;
        input integer which;
        input integer number;
        case (which)
            0: plan_control_of = port[0].u_rx.plan_control[number];
            1: plan_control_of = port[1].u_rx.plan_control[number];
            2: plan_control_of = port[2].u_rx.plan_control[number];
            default: plan_control_of = port[3].u_rx.plan_control[number];
        endcase
    endfunction

    function [767:0] reference_fields;
        input integer which;
        input integer number;
        reg [10:0]  length;
        reg [26:0]  control;
        reg [263:0] directory;
        reg [10:0]  entry;
        integer     slot, k;
        begin
            length = plan_length_of(which, number);
            control = plan_control_of(which, number);
            directory = stub_directory(control[15:8], window_of(length));
            reference_fields = 768'd0;
            if (control[18:16] == 3'd0)
                for (slot = 0; slot < 24; slot = slot + 1) begin
                    entry = directory[11*slot +: 11];
                    if (entry[10])
                        for (k = 0; k <= entry[1:0]; k = k + 1)
                            reference_fields[32*slot + 8*(entry[1:0] - k) +: 8] =
                                frame_byte(4 * LANE + which, number[15:0], control, entry[9:2] + k);
                end
        end
    endfunction

    integer number;
    reg [19:0] expected;

    // no unknown control output once reset is released
    wire [63:0] controls = {gather_take, gather_read, vq_reserve, vq_write, bank_busy, verdict_valid,
                            capture_free, dut.frame_start, dut.beat_write, dut.result_ready, dut.fv_valid,
                            dut.ring_allocate, dut.ring_read, dut.ring_free,
                            port[0].u_forwarder.forward_read, port[1].u_forwarder.forward_read,
                            port[2].u_forwarder.forward_read, port[3].u_forwarder.forward_read,
                            port[0].forward_release, port[1].forward_release,
                            port[2].forward_release, port[3].forward_release,
                            port[0].tx_write, port[1].tx_write, port[2].tx_write, port[3].tx_write,
                            port[0].tx_end, port[1].tx_end, port[2].tx_end, port[3].tx_end,
                            count_forwarded, count_dropped, count_exception, vq_full};
    integer unknown_cycles = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!reset && ^controls === 1'bx) begin
            if (unknown_cycles == 0)
                $display("ERROR cycle %0d: unknown control output %b", cycle, controls);
            unknown_cycles = unknown_cycles + 1;
            errors = errors + 1;
        end

        // every published frame takes the tail entry at its open, in arrival order
        for (q = 0; q < 4; q = q + 1)
            if (vq_reserve[q]) begin
                frame_of[16*q + vq_tail[4*q +: 4]] = taken[q];
                taken[q] = taken[q] + 1;
            end

        // a committed frame takes the bank active in the cycle before it enters the parser,
        // where the gatherer registers its token
        if (dut.frame_start) begin
            q = dut.frame_token[21:20];
            number = frame_of[16*q + dut.frame_token[19:16]];
            bank_of[16*q + dut.frame_token[19:16]] = dut.frame_token[11];
            outstanding[dut.frame_token[11]] = outstanding[dut.frame_token[11]] + 1;
            if (dut.frame_token[11] != bank_before || !tables_valid || plan_cancel_of(q, number)) begin
                $display("ERROR cycle %0d: port %0d frame %0d started on bank %0d", cycle, q, number,
                         dut.frame_token[11]);
                errors = errors + 1;
            end
        end

        // bank use: every frame between its start and its verdict keeps its bank busy
        if (verdict_valid)
            outstanding[verdict_token[11]] = outstanding[verdict_token[11]] - 1;
        for (b = 0; b < 2; b = b + 1)
            if ((outstanding[b] > 0) != bank_busy[b]) begin
                $display("ERROR cycle %0d: bank_busy[%0d] is %b with %0d frames", cycle, b, bank_busy[b], outstanding[b]);
                errors = errors + 1;
            end

        // ring slots: no double allocation or free
        ring_released = capture_free | (dut.ring_free ? 16'd1 << dut.ring_free_slot : 16'd0)
                      | (dut.ring_release ? 16'd1 << dut.ring_release_slot : 16'd0);
        for (q = 0; q < 16; q = q + 1)
            if (ring_released[q]) begin
                if (!ring_held[q]) begin
                    $display("ERROR: ring slot %0d freed while free", q);
                    errors = errors + 1;
                end
                ring_held[q] = 1'b0;
            end
        if (dut.ring_allocate) begin
            if (ring_held[dut.ring_allocate_slot]) begin
                $display("ERROR: ring slot %0d allocated twice", dut.ring_allocate_slot);
                errors = errors + 1;
            end
            ring_held[dut.ring_allocate_slot] = 1'b1;
            ring_uses[dut.ring_allocate_slot] = ring_uses[dut.ring_allocate_slot] + 1;
        end
        ring_in_use = 0;
        for (q = 0; q < 16; q = q + 1)
            ring_in_use = ring_in_use + ring_held[q];
        if (ring_in_use > ring_peak)
            ring_peak = ring_in_use;

        // field vectors against the reference
        if (dut.fv_valid && dut.fv_ready) begin
            q = dut.fv_token[21:20];
            if (dut.fv_token[22] != LANE) begin
                $display("ERROR: token %h in lane %0d", dut.fv_token, LANE);
                errors = errors + 1;
            end
            number = frame_of[16*q + dut.fv_token[19:16]];
            field_checks = field_checks + 1;
            if (dut.fv_exception != (plan_control_of(q, number) >> 16 & 7)) begin
                $display("ERROR: port %0d frame %0d exception %0d", q, number, dut.fv_exception);
                errors = errors + 1;
            end
            if (dut.fv_fields !== reference_fields(q, number)) begin
                $display("ERROR: port %0d frame %0d fields\n  got  %h\n  want %h", q, number,
                         dut.fv_fields, reference_fields(q, number));
                errors = errors + 1;
            end
            if (dut.fv_token[10:0] != plan_length_of(q, number) || dut.fv_token[11] != bank_of[16*q + dut.fv_token[19:16]]) begin
                $display("ERROR: port %0d frame %0d token %h", q, number, dut.fv_token);
                errors = errors + 1;
            end
        end

        // verdicts
        if (verdict_valid) begin
            q = verdict_token[21:20];
            number = frame_of[16*q + verdict_token[19:16]];
            expected = stub_verdict(plan_control_of(q, number), number[15:0]);
            if ({verdict_kind, verdict_action, verdict_rule, verdict_exc} != expected) begin
                $display("ERROR: port %0d frame %0d verdict %h, want %h", q, number,
                         {verdict_kind, verdict_action, verdict_rule, verdict_exc}, expected);
                errors = errors + 1;
            end
            if (plan_cancel_of(q, number)) begin
                $display("ERROR: verdict for cancelled frame %0d of port %0d", number, q);
                errors = errors + 1;
            end
            if (q == 0)
                verdict_cycle[number] = cycle;
        end
        for (q = 0; q < 4; q = q + 1)
            if (vq_write[q] && !verdict_valid) begin
                number = frame_of[16*q + vq_index[4*q +: 4]];
                if (vq_mark[2*q +: 2] == 2'd0) begin
                    kind3_writes = kind3_writes + 1;
                    if (tables_valid || vq_verdict[20*q +: 20] != {2'd3, 18'd0} || plan_cancel_of(q, number)) begin
                        $display("ERROR: port %0d frame %0d drop write %h", q, number, vq_verdict[20*q +: 20]);
                        errors = errors + 1;
                    end
                end else begin
                    void_writes = void_writes + 1;
                    if (vq_mark[2*q +: 2] != 2'd1 || !plan_cancel_of(q, number)) begin
                        $display("ERROR: port %0d frame %0d mark %0d", q, number, vq_mark[2*q +: 2]);
                        errors = errors + 1;
                    end
                end
            end

        // counter pulses and waits for transmit room
        for (q = 0; q < 4; q = q + 1) begin
            seen_forwarded[q] = seen_forwarded[q] + count_forwarded[q];
            seen_dropped[q] = seen_dropped[q] + count_dropped[q];
            seen_exception[q] = seen_exception[q] + count_exception[q];
            waits[q] = waits[q] + waiting[q];
        end
    end

    // plan a frame and its expected counts; a cancelled frame is counted by none of them
    task add_frame;
        input integer which;
        input integer length;
        input [26:0]  control;
        input         cancel;
        reg   [19:0]  verdict;
        begin
            verdict = stub_verdict(control, 16'd0);
            if (cancel)
                cancels_planned = cancels_planned + 1;
            else if (tables_valid && verdict[14])
                expect_forwarded[which] = expect_forwarded[which] + 1;
            else
                expect_dropped[which] = expect_dropped[which] + 1;
            if (!cancel && tables_valid && control[18:16] != 3'd0)
                expect_exception[which] = expect_exception[which] + 1;
            case (which)
                0: begin
                    port[0].u_rx.plan_cancel[port[0].u_rx.plan_count] = cancel;
                    port[0].u_rx.plan_length[port[0].u_rx.plan_count] = length;
                    port[0].u_rx.plan_control[port[0].u_rx.plan_count] = control;
                    port[0].u_rx.plan_count = port[0].u_rx.plan_count + 1;
                end
                1: begin
                    port[1].u_rx.plan_cancel[port[1].u_rx.plan_count] = cancel;
                    port[1].u_rx.plan_length[port[1].u_rx.plan_count] = length;
                    port[1].u_rx.plan_control[port[1].u_rx.plan_count] = control;
                    port[1].u_rx.plan_count = port[1].u_rx.plan_count + 1;
                end
                2: begin
                    port[2].u_rx.plan_cancel[port[2].u_rx.plan_count] = cancel;
                    port[2].u_rx.plan_length[port[2].u_rx.plan_count] = length;
                    port[2].u_rx.plan_control[port[2].u_rx.plan_count] = control;
                    port[2].u_rx.plan_count = port[2].u_rx.plan_count + 1;
                end
                default: begin
                    port[3].u_rx.plan_cancel[port[3].u_rx.plan_count] = cancel;
                    port[3].u_rx.plan_length[port[3].u_rx.plan_count] = length;
                    port[3].u_rx.plan_control[port[3].u_rx.plan_count] = control;
                    port[3].u_rx.plan_count = port[3].u_rx.plan_count + 1;
                end
            endcase
        end
    endtask

    function [26:0] make_control;
        input integer delay;
        input integer exception;
        input integer seed;
        input integer action;
        make_control = {delay[7:0], exception[2:0], seed[7:0], action[7:0]};
    endfunction

    function integer pending;
        input integer dummy;
        pending = (port[0].u_rx.plan_count - port[0].u_rx.released)
                + (port[1].u_rx.plan_count - port[1].u_rx.released)
                + (port[2].u_rx.plan_count - port[2].u_rx.released)
                + (port[3].u_rx.plan_count - port[3].u_rx.released)
                + port[0].u_tx.count + port[1].u_tx.count + port[2].u_tx.count + port[3].u_tx.count
                + dut.verdict_valid + port[0].u_forwarder.state + port[1].u_forwarder.state
                + port[2].u_forwarder.state + port[3].u_forwarder.state;
    endfunction

    task wait_done;
        input integer limit;
        input [8*24-1:0] phase;
        integer spent;
        begin
            spent = 0;
            @(posedge clk);
            while (pending(0) != 0 && spent < limit) begin
                @(posedge clk);
                spent = spent + 1;
            end
            repeat (10) @(posedge clk);
            if (pending(0) != 0) begin
                $display("ERROR: %0s did not finish in %0d cycles", phase, limit);
                errors = errors + 1;
            end else
                $display("%0s done in %0d cycles", phase, spent);
        end
    endtask

    integer seed = 7;
    integer i, length, delay, exception, start_frames, verdict_a;

    function integer random_below;
        input integer limit;
        random_below = ($random(seed) & 32'h7fffffff) % limit;
    endfunction

    initial begin
        repeat (5) @(posedge clk);
        reset = 1'b0;
        repeat (5) @(posedge clk);

        // kind 3 drops before the first commit, with cancels meeting them in the mark register
        for (i = 0; i < 24; i = i + 1) begin
            add_frame(i % 4, 64 + random_below(400), make_control(0, 0, i, 1), 1'b0);
            if (i % 6 == 5)
                add_frame((i + 1) % 4, 64 + random_below(8), make_control(0, 0, i, 1), 1'b1);
        end
        wait_done(20000, "tables not loaded");
        if (kind3_writes != 24 || void_writes != 4 || dut.u_parser.frames_started != 0) begin
            $display("ERROR: %0d kind 3 writes, %0d void marks and %0d parsed frames before the tables were valid",
                     kind3_writes, void_writes, dut.u_parser.frames_started);
            errors = errors + 1;
        end
        tables_valid = 1'b1;

        // a deep frame that drops, then a short one that forwards and finishes first
        start_frames = port[0].u_rx.plan_count;
        add_frame(0, 1526, make_control(250, 0, 3, 0), 1'b0);
        add_frame(0, 64, make_control(0, 0, 4, 1), 1'b0);
        wait_done(20000, "out-of-order pair");
        verdict_a = verdict_cycle[start_frames];
        if (!(verdict_cycle[start_frames + 1] < verdict_a) || port[0].u_tx.frames != 1
                || port[0].u_tx.last_number != start_frames + 1) begin
            $display("ERROR: pair verdicts at %0d and %0d, %0d frames sent", verdict_a,
                     verdict_cycle[start_frames + 1], port[0].u_tx.frames);
            errors = errors + 1;
        end

        // random depths, exceptions and verdicts on one port, bank switched half way
        for (i = 0; i < 120; i = i + 1) begin
            length = random_below(2) ? 64 + random_below(260) : 64 + random_below(1463);
            exception = random_below(4) == 0 ? 1 + random_below(4) : 0;
            add_frame(1, length, make_control(random_below(200), exception, random_below(256), random_below(256)),
                      random_below(10) == 0);
        end
        repeat (3000) @(posedge clk);
        active_bank = 1'b1;

        // partner transmit side reset in mid-copy: the frame is lost whole and the next one arrives
        wait (port[1].u_forwarder.state == 2'd1 && port[1].u_forwarder.remaining > 20);
        repeat (3) @(posedge clk);
        port[1].u_tx.held_in_reset = 6;
        wait_done(200000, "random order on port 1");
        lost_frames = port[1].u_tx.cuts;
        if (lost_frames != 1 || port[1].u_tx.frames + 1 != port[1].u_rx.forwarded) begin
            $display("ERROR: %0d frames cut by the transmit reset, %0d of %0d forwarded frames sent",
                     lost_frames, port[1].u_tx.frames, port[1].u_rx.forwarded);
            errors = errors + 1;
        end

        // all four ports busy, words published one per cycle and then one per two, with cancels
        for (i = 0; i < 240; i = i + 1)
            add_frame(i % 4, 64 + random_below(200), make_control(random_below(20), 0, random_below(256), 1),
                      random_below(8) == 0);
        wait_done(200000, "four ports");
        port[0].u_rx.publish_pace = 2;
        port[1].u_rx.publish_pace = 2;
        port[2].u_rx.publish_pace = 2;
        port[3].u_rx.publish_pace = 2;
        for (i = 0; i < 240; i = i + 1)
            add_frame(i % 4, 64 + random_below(200), make_control(random_below(20), 0, random_below(256), 1),
                      random_below(8) == 0);
        wait_done(200000, "four ports, slower words");
        if (dut.u_parser.early_beats < 100) begin
            $display("ERROR: only %0d frames started with beats of their window in place", dut.u_parser.early_beats);
            errors = errors + 1;
        end
        if (port[0].u_rx.early_descriptors + port[1].u_rx.early_descriptors + port[2].u_rx.early_descriptors
                + port[3].u_rx.early_descriptors == 0) begin
            $display("ERROR: no descriptor arrived ahead of its published words");
            errors = errors + 1;
        end

        // partner buffer full: port 2 waits, port 3 goes on
        port[2].u_tx.draining = 0;
        for (i = 0; i < 16; i = i + 1) begin
            add_frame(2, 500, make_control(0, 0, i, 1), 1'b0);
            add_frame(3, 200, make_control(0, 0, i, 1), 1'b0);
        end
        repeat (6000) @(posedge clk);
        if (waits[2] == 0 || port[3].u_rx.released != port[3].u_rx.plan_count) begin
            $display("ERROR: port 2 waited %0d cycles, port 3 has %0d frames left", waits[2],
                     port[3].u_rx.plan_count - port[3].u_rx.released);
            errors = errors + 1;
        end
        port[2].u_tx.draining = 1;
        wait_done(50000, "transmit room");

        // totals
        port[0].u_rx.finish = 1'b1;
        port[1].u_rx.finish = 1'b1;
        port[2].u_rx.finish = 1'b1;
        port[3].u_rx.finish = 1'b1;
        @(posedge clk);
        for (q = 0; q < 4; q = q + 1)
            if (seen_forwarded[q] != expect_forwarded[q] || seen_dropped[q] != expect_dropped[q]
                    || seen_exception[q] != expect_exception[q]) begin
                $display("ERROR: port %0d counted %0d/%0d/%0d, want %0d/%0d/%0d", q,
                         seen_forwarded[q], seen_dropped[q], seen_exception[q],
                         expect_forwarded[q], expect_dropped[q], expect_exception[q]);
                errors = errors + 1;
            end
        // the parser slots, the extractor and the classifier bound the ring use
        for (q = 0; q < 16; q = q + 1)
            if (ring_uses[q] >= 2)
                ring_reused = ring_reused + 1;
        if (ring_peak < 7 || ring_reused < 7 || ring_held != 16'd0) begin
            $display("ERROR: ring peak %0d, %0d slots reused, %h held at the end", ring_peak, ring_reused, ring_held);
            errors = errors + 1;
        end

        errors = errors + dut.u_parser.errors
               + port[0].u_rx.errors + port[1].u_rx.errors + port[2].u_rx.errors + port[3].u_rx.errors
               + port[0].u_tx.errors + port[1].u_tx.errors + port[2].u_tx.errors + port[3].u_tx.errors;
        if (void_writes != cancels_planned || port[0].u_rx.cancels + port[1].u_rx.cancels + port[2].u_rx.cancels
                + port[3].u_rx.cancels != cancels_planned) begin
            $display("ERROR: %0d void marks and %0d cancelled frames released for %0d cancels", void_writes,
                     port[0].u_rx.cancels + port[1].u_rx.cancels + port[2].u_rx.cancels + port[3].u_rx.cancels,
                     cancels_planned);
            errors = errors + 1;
        end
        $display("%0d field vectors, %0d kind 3 writes, %0d void marks, %0d cycles waiting for room",
                 field_checks, kind3_writes, void_writes, waits[2]);
        $display("%0d frames started with beats in place, %0d descriptors ahead of their words, %0d lost to a transmit reset",
                 dut.u_parser.early_beats, port[0].u_rx.early_descriptors + port[1].u_rx.early_descriptors
                 + port[2].u_rx.early_descriptors + port[3].u_rx.early_descriptors, lost_frames);
        $display("ring peak %0d slots, %0d slots reused, slot 0 used %0d times", ring_peak, ring_reused, ring_uses[0]);
        if (errors == 0)
            $display("PASS tb_lane");
        else
            $display("FAIL tb_lane: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
