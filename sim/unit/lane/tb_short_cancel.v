`timescale 1ps/1fs
`default_nettype none

`ifndef PAIRS
`define PAIRS 300
`endif
`ifndef MIN_BEHIND
`define MIN_BEHIND 0
`endif

module tb_short_cancel;

    localparam PAIRS  = `PAIRS;
    localparam FRAMES = 2 * PAIRS;
    localparam GAP    = 8;

    // clocks, the receive clocks at -100, -30, +40 and +100 ppm
    real core_half = 5.0e8 / `CORE_KHZ;
    reg  core_clk = 1'b0;
    reg  [3:0] rx_clk = 4'd0;

    always #(core_half) core_clk = ~core_clk;
    initial begin #(1234.5); forever #(4000.4) rx_clk[0] = ~rx_clk[0]; end
    initial begin #(2711.0); forever #(4000.12) rx_clk[1] = ~rx_clk[1]; end
    initial begin #(3187.25); forever #(3999.84) rx_clk[2] = ~rx_clk[2]; end
    initial begin #(503.75); forever #(3999.6) rx_clk[3] = ~rx_clk[3]; end

    reg core_reset = 1'b1;
    reg rx_reset = 1'b1;
    initial begin
        #(200000.0) rx_reset = 1'b0;
        #(50000.0) core_reset = 1'b0;
    end

    // frame plan, pairs of a short frame with a bad FCS and a good frame after the shortest gap
    reg [10:0] plan_length [0:4*FRAMES-1];
    reg        plan_bad [0:4*FRAMES-1];
    integer    p, k;

    initial
        for (p = 0; p < 4; p = p + 1)
            for (k = 0; k < PAIRS; k = k + 1) begin
                plan_length[p*FRAMES + 2*k]     = 11'd64 + {$random} % 8;
                plan_bad[p*FRAMES + 2*k]        = 1'b1;
                plan_length[p*FRAMES + 2*k + 1] = (k % 4 == 3) ? 11'd64 + {$random} % 237
                                                               : 11'd64 + {$random} % 17;
                plan_bad[p*FRAMES + 2*k + 1]    = 1'b0;
            end

    function [7:0] payload;
        input [1:0]  port;
        input [15:0] frame;
        input [10:0] index;
        case (index)
            11'd0:   payload = frame[7:0];
            11'd1:   payload = frame[15:8];
            11'd2:   payload = {6'd0, port};
            default: payload = frame[7:0] * 8'd37 + index[7:0] * 8'd11 + {6'd0, port} * 8'd101;
        endcase
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer bit_index;
        begin
            crc_byte = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = (crc_byte >> 1) ^ (32'hEDB88320 & {32{crc_byte[0] ^ data[bit_index]}});
        end
    endfunction

    // gatherer
    wire [35:0]  open_start, gather_address;
    wire [23:0]  open_words;
    wire [3:0]   gather_valid, gather_cancelled, gather_take, gather_frozen, gather_read;
    wire [43:0]  gather_length;
    wire [255:0] read_data;
    wire [3:0]   vq_reserve, port_idle;
    wire         drop_write;
    wire [1:0]   drop_port, drop_mark, bank_busy;
    wire [3:0]   drop_index;
    wire         ring_allocate, ring_release;
    wire [3:0]   ring_allocate_slot, ring_release_slot;
    wire [15:0]  ring_reading;
    wire         window_open, frame_start, beat_write;
    wire [3:0]   window_slot, frame_slot, beat_slot;
    wire [22:0]  frame_token;
    wire [4:0]   beat_index;
    wire [63:0]  beat_data;
    wire [3:0]   forward_valid;
    reg  [3:0]   forward_release = 4'd0;
    reg          ring_available = 1'b0;
    reg  [3:0]   ring_next = 4'd0;

    gatherer #(.LANE(0), .PARSE_SLOTS(9)) dut (
        .clk(core_clk), .reset(core_reset),
        .open_start(open_start), .open_words(open_words),
        .gather_valid(gather_valid), .gather_length(gather_length),
        .gather_cancelled(gather_cancelled), .gather_take(gather_take),
        .gather_frozen(gather_frozen), .gather_read(gather_read),
        .gather_address(gather_address), .read_data(read_data),
        .vq_reserve(vq_reserve), .vq_tail(16'd0), .vq_full(4'd0),
        .drop_write(drop_write), .drop_port(drop_port), .drop_index(drop_index),
        .drop_mark(drop_mark), .drop_ready(1'b1),
        .active_bank(1'b0), .tables_valid(1'b1),
        .ring_available(ring_available), .ring_next(ring_next),
        .ring_allocate(ring_allocate), .ring_allocate_slot(ring_allocate_slot),
        .ring_release(ring_release), .ring_release_slot(ring_release_slot),
        .ring_reading(ring_reading),
        .slot_free(9'h1ff),
        .window_open(window_open), .window_slot(window_slot),
        .frame_start(frame_start), .frame_slot(frame_slot), .frame_token(frame_token),
        .beat_write(beat_write), .beat_slot(beat_slot), .beat_index(beat_index),
        .beat_data(beat_data),
        .port_idle(port_idle), .bank_busy(bank_busy)
    );

    // four ports, each a byte source, the receive MAC and the receive buffer
    integer fcs_errors [0:3];
    integer bad_events [0:3];
    integer published_frames [0:3];
    reg [3:0] source_done = 4'd0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : port
            reg  [7:0]  rx_data = 8'd0;
            reg         rx_valid = 1'b0;
            integer     frame, position, length, index;
            reg  [31:0] crc;
            reg  [7:0]  value;

            always @(posedge rx_clk[g])
                if (rx_reset) begin
                    frame    = 0;
                    position = -40;
                    rx_valid <= 1'b0;
                end else if (frame >= FRAMES) begin
                    rx_valid <= 1'b0;
                    source_done[g] <= 1'b1;
                end else begin
                    length = plan_length[g*FRAMES + frame];
                    index  = position - 8;
                    if (position < 0) begin
                        rx_valid <= 1'b0;
                    end else if (position < 8) begin
                        rx_valid <= 1'b1;
                        rx_data  <= position == 7 ? 8'hD5 : 8'h55;
                        crc      = 32'hFFFFFFFF;
                    end else if (index < length - 4) begin
                        value    = payload(g, frame[15:0], index[10:0]);
                        crc      = crc_byte(crc, value);
                        rx_valid <= 1'b1;
                        rx_data  <= value;
                    end else if (index < length) begin
                        value    = ~crc[8*(index - (length - 4)) +: 8];
                        rx_valid <= 1'b1;
                        rx_data  <= plan_bad[g*FRAMES + frame] ? ~value : value;
                    end else begin
                        rx_valid <= 1'b0;
                    end
                    position = position + 1;
                    if (position == 8 + length + GAP) begin
                        frame    = frame + 1;
                        position = 0;
                    end
                end

            wire        word_room, descriptor_room, word_write, word_partial;
            wire        frame_commit, frame_abort;
            wire [63:0] word_data;
            wire [10:0] commit_length;
            wire        fcs_error, runt, oversize, overflow;

            mac_rx u_mac (
                .rx_clk(rx_clk[g]), .reset(rx_reset),
                .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(1'b0),
                .word_room(word_room), .descriptor_room(descriptor_room),
                .word_write(word_write), .word_data(word_data), .word_partial(word_partial),
                .frame_commit(frame_commit), .frame_abort(frame_abort), .commit_length(commit_length),
                .fcs_error(fcs_error), .runt(runt), .oversize(oversize), .overflow(overflow)
            );

            initial begin
                fcs_errors[g] = 0;
                bad_events[g] = 0;
            end

            always @(posedge rx_clk[g]) begin
                if (fcs_error)
                    fcs_errors[g] = fcs_errors[g] + 1;
                if (runt || oversize || overflow)
                    bad_events[g] = bad_events[g] + 1;
            end

            rx_buffer u_buffer (
                .rx_clk(rx_clk[g]), .rx_reset(rx_reset),
                .word_write(word_write), .word_data(word_data), .word_partial(word_partial),
                .frame_commit(frame_commit), .frame_abort(frame_abort), .commit_length(commit_length),
                .word_room(word_room), .descriptor_room(descriptor_room),
                .core_clk(core_clk), .core_reset(core_reset),
                .freeze(1'b0), .clear(1'b0), .drained(),
                .commit_event(), .commit_event_length(),
                .open_start(open_start[9*g +: 9]), .open_words(open_words[6*g +: 6]),
                .gather_valid(gather_valid[g]), .gather_length(gather_length[11*g +: 11]),
                .gather_cancelled(gather_cancelled[g]), .gather_take(gather_take[g]),
                .gather_frozen(gather_frozen[g]), .gather_read(gather_read[g]),
                .gather_address(gather_address[9*g +: 9]),
                .forward_valid(forward_valid[g]), .forward_start(), .forward_length(),
                .forward_read(1'b0), .forward_address(9'd0), .forward_grant(),
                .forward_release(forward_release[g]), .read_data(read_data[64*g +: 64])
            );

            // frames that have published a word in the receive domain
            reg [9:0] next_start;
            reg [9:0] published_past;

            always @(posedge rx_clk[g])
                if (rx_reset) begin
                    published_frames[g] = 0;
                    next_start = 10'd0;
                end else if (published_frames[g] < FRAMES) begin
                    published_past = u_buffer.published_pointer - next_start;
                    if (published_past != 10'd0 && published_past < 10'd512) begin
                        next_start = next_start + (plan_length[g*FRAMES + published_frames[g]] + 10'd7) / 10'd8;
                        published_frames[g] = published_frames[g] + 1;
                    end
                end

            // the descriptor taken ahead of the synchronized published pointer
            wire behind = !gather_valid[g] && u_buffer.published_ahead > 10'd512;
        end
    endgenerate

    wire [3:0] behind = {port[3].behind, port[2].behind, port[1].behind, port[0].behind};

    // core side, with ring slots, releases, window checks and the cases reached
    integer takes [0:3];
    integer released [0:3];
    integer lag_run [0:3];
    integer lag_histogram [0:15];
    integer slot_port [0:15];
    integer slot_frame [0:15];
    integer slot_age [0:15];
    reg [31:0] slot_beats [0:15];
    reg [15:0] ring_busy, busy_next;
    integer errors, starts, windows, beats, s, b, limit, frame_index, length_now, free_slot;
    reg [7:0] expected;

    initial begin
        errors  = 0;
        starts  = 0;
        windows = 0;
        beats   = 0;
        ring_busy = 16'd0;
        for (p = 0; p < 4; p = p + 1) begin
            takes[p]    = 0;
            released[p] = 0;
            lag_run[p]  = 0;
        end
        for (s = 0; s < 16; s = s + 1)
            lag_histogram[s] = 0;
    end

    always @(posedge core_clk)
        if (!core_reset) begin
            // A window opened in the cycle before, on the frame at its port's gather pointer,
            // which must have published its first word by then.
            if (window_open) begin
                s = window_slot;
                slot_port[s] = vq_reserve[0] ? 0 : vq_reserve[1] ? 1 : vq_reserve[2] ? 2 : 3;
                slot_frame[s] = takes[slot_port[s]];
                slot_beats[s] = 32'd0;
                windows = windows + 1;
                if (!ring_busy[s] || vq_reserve == 4'd0 || (vq_reserve & (vq_reserve - 4'd1)) != 4'd0) begin
                    $display("ERROR window on slot %0d with reservation %b", s, vq_reserve);
                    errors = errors + 1;
                end
                if (slot_frame[s] >= published_frames[slot_port[s]]) begin
                    $display("ERROR %0t window opened on port %0d frame %0d before its first word was published",
                             $time, slot_port[s], slot_frame[s]);
                    errors = errors + 1;
                end
            end

            // every beat of a window is its own frame's word, for the bytes ahead of the FCS
            if (beat_write) begin
                s = beat_slot;
                frame_index = slot_port[s] * FRAMES + slot_frame[s];
                length_now = slot_frame[s] < FRAMES ? plan_length[frame_index] : 0;
                beats = beats + 1;
                if (slot_beats[s][beat_index]) begin
                    $display("ERROR port %0d frame %0d beat %0d written twice", slot_port[s], slot_frame[s],
                             beat_index);
                    errors = errors + 1;
                end
                slot_beats[s][beat_index] = 1'b1;
                for (b = 0; b < 8; b = b + 1)
                    if (8 * beat_index + b < length_now - 4) begin
                        expected = payload(slot_port[s], slot_frame[s], 8 * beat_index + b);
                        if (beat_data[8*b +: 8] !== expected) begin
                            if (errors < 20)
                                $display("ERROR %0t port %0d frame %0d beat %0d byte %0d is %h, not %h",
                                         $time, slot_port[s], slot_frame[s], beat_index, b,
                                         beat_data[8*b +: 8], expected);
                            errors = errors + 1;
                        end
                    end
            end

            if (frame_start)
                starts = starts + 1;

            // descriptors leave in take order, each once the gatherer has closed it
            for (p = 0; p < 4; p = p + 1) begin
                if (forward_release[p] && forward_valid[p])
                    released[p] = released[p] + 1;
                if (gather_take[p])
                    takes[p] = takes[p] + 1;
                forward_release[p] <= released[p] < takes[p];

                if (behind[p])
                    lag_run[p] = lag_run[p] + 1;
                else if (lag_run[p] != 0) begin
                    lag_histogram[lag_run[p] > 15 ? 15 : lag_run[p]] =
                        lag_histogram[lag_run[p] > 15 ? 15 : lag_run[p]] + 1;
                    lag_run[p] = 0;
                end
            end

            // A slot returns once the read path no longer holds it. A committed frame must by
            // then have every beat of its window.
            busy_next = ring_busy;
            for (s = 0; s < 16; s = s + 1) begin
                if (ring_busy[s] && slot_age[s] >= 3 && !ring_reading[s]) begin
                    busy_next[s] = 1'b0;
                    frame_index = slot_port[s] * FRAMES + slot_frame[s];
                    if (slot_frame[s] < FRAMES && !plan_bad[frame_index]) begin
                        length_now = plan_length[frame_index];
                        limit = ((length_now - 4 > 256 ? 256 : length_now - 4) + 7) / 8;
                        for (b = 0; b < limit; b = b + 1)
                            if (!slot_beats[s][b]) begin
                                $display("ERROR port %0d frame %0d closed without beat %0d", slot_port[s],
                                         slot_frame[s], b);
                                errors = errors + 1;
                            end
                    end
                end
                if (slot_age[s] < 15)
                    slot_age[s] = slot_age[s] + 1;
            end
            if (ring_allocate) begin
                if (ring_busy[ring_allocate_slot] || !ring_available) begin
                    $display("ERROR allocation of busy slot %0d", ring_allocate_slot);
                    errors = errors + 1;
                end
                busy_next[ring_allocate_slot] = 1'b1;
                slot_age[ring_allocate_slot] = 0;
            end
            ring_busy = busy_next;
            free_slot = -1;
            for (s = 15; s >= 0; s = s - 1)
                if (!busy_next[s])
                    free_slot = s;
            ring_available <= free_slot >= 0;
            ring_next      <= free_slot >= 0 ? free_slot : 0;
        end

    // run until every frame is taken and released
    integer cycles, runs, lag_cycles, goods;
    initial begin
`ifdef MARGIN_CASE
        $display("core_clk %0d kHz, margin case", `CORE_KHZ);
`else
        $display("core_clk %0d kHz", `CORE_KHZ);
`endif
        cycles = 0;
        @(negedge core_reset);
        while (!(&source_done && takes[0] == FRAMES && takes[1] == FRAMES && takes[2] == FRAMES
                 && takes[3] == FRAMES && released[0] == FRAMES && released[1] == FRAMES
                 && released[2] == FRAMES && released[3] == FRAMES) && cycles < 400 * FRAMES) begin
            @(posedge core_clk);
            cycles = cycles + 1;
        end
        repeat (20) @(posedge core_clk);

        goods = 4 * PAIRS;
        runs = 0;
        lag_cycles = 0;
        for (s = 1; s < 16; s = s + 1) begin
            runs = runs + lag_histogram[s];
            lag_cycles = lag_cycles + s * lag_histogram[s];
        end
        $display("%0d frames per port, %0d windows, %0d beats, %0d parser starts", FRAMES, windows, beats, starts);
        $display("published pointer behind the last descriptor taken: %0d cycles in %0d runs", lag_cycles, runs);
        for (s = 1; s < 16; s = s + 1)
            if (lag_histogram[s] != 0)
                $display("  runs of %0d%s cycles: %0d", s, s == 15 ? " or more" : "", lag_histogram[s]);
        for (p = 0; p < 4; p = p + 1) begin
            if (takes[p] != FRAMES || released[p] != FRAMES) begin
                $display("ERROR port %0d took %0d and released %0d of %0d frames", p, takes[p], released[p],
                         FRAMES);
                errors = errors + 1;
            end
            if (fcs_errors[p] != PAIRS || bad_events[p] != 0) begin
                $display("ERROR port %0d counted %0d FCS errors of %0d and %0d other discards", p,
                         fcs_errors[p], PAIRS, bad_events[p]);
                errors = errors + 1;
            end
        end
        if (starts != goods) begin
            $display("ERROR %0d parser starts for %0d good frames", starts, goods);
            errors = errors + 1;
        end
        if (runs < `MIN_BEHIND) begin
            $display("ERROR the published pointer was behind in %0d runs, fewer than %0d", runs, `MIN_BEHIND);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_short_cancel");
        else
            $display("FAIL tb_short_cancel: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
