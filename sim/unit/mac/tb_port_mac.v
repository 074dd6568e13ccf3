`timescale 1ps / 1fs
`default_nettype none

module tb_port_mac;

    parameter START_THRESHOLD = 8;
    parameter SHORT_GAP = 8;
    parameter SHORT_GAP_LEVEL = 192;
    parameter CORE_CLK_KHZ = 0;

    localparam STORE_BYTES = 1 << 20;
    localparam MAX_FRAMES = 4096;
    localparam STREAM_SIZE = 1 << 18;

    // scenario and clocks
    reg [8*24-1:0] scenario;
    integer rx_ppm, tx_ppm;
    real rx_half, tx_half;
    real core_half;
    integer errors;
    integer seed;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rxc = 1'b0;
    reg rx_run = 1'b0;
    reg core_reset = 1'b1;
    reg tx_reset = 1'b1;

    initial begin
        core_half = 5.0e8 / CORE_CLK_KHZ;
        forever #(core_half) core_clk = ~core_clk;
    end

    initial begin
        #1;
        forever #(tx_half) tx_clk = ~tx_clk;
    end

    // pins
    reg  [3:0] rxd = 4'h0;
    reg        rx_ctl = 1'b0;
    wire       txc;
    wire [3:0] txd;
    wire       tx_ctl;

    // core side
    wire [8:0]  open_start;
    wire [5:0]  open_words;
    wire        gather_valid;
    wire [10:0] gather_length;
    wire        gather_cancelled;
    wire        gather_frozen;
    reg         lane_idle = 1'b1;
    reg         gather_take = 1'b0;
    reg         gather_read = 1'b0;
    reg  [8:0]  gather_address = 9'd0;
    wire        forward_valid;
    wire [8:0]  forward_start;
    wire [10:0] forward_length;
    reg         forward_read = 1'b0;
    reg  [8:0]  forward_address = 9'd0;
    wire        forward_grant;
    reg         forward_release = 1'b0;
    wire [63:0] read_data;
    wire        port_ready;
    wire [9:0]  tx_free_words;
    reg         tx_write = 1'b0;
    reg  [63:0] tx_data = 64'd0;
    reg         tx_end = 1'b0;
    reg  [10:0] tx_length = 11'd0;
    wire        tx_ready;
    reg         forwarded_by_reader = 1'b0;
    reg         forwarded_extra = 1'b0;
    wire        forwarded = forwarded_by_reader | forwarded_extra;
    reg         dropped = 1'b0;
    reg         exception = 1'b0;
    reg  [3:0]  read_index = 4'd0;
    wire [31:0] read_value;
    reg         subtract = 1'b0;
    reg  [3:0]  subtract_index = 4'd0;
    reg  [31:0] subtract_amount = 32'd0;

    // the synthesized netlist has its parameters built in and keeps no
    // internal names, so the transmit FIFO level cannot be watched there
`ifdef NETLIST
`define TX_LEVEL 10'd0
`else
`define TX_LEVEL dut.words_present
`endif

`ifdef NETLIST
    port_mac dut (
`else
    port_mac #(
        .IO_CELLS(1), .RX_DELAY_TAPS(0), .CORE_CLK_KHZ(CORE_CLK_KHZ),
        .START_THRESHOLD(START_THRESHOLD), .SHORT_GAP_LEVEL(SHORT_GAP_LEVEL), .SHORT_GAP(SHORT_GAP)
    ) dut (
`endif
        .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl), .txc(txc), .txd(txd), .tx_ctl(tx_ctl),
        .tx_clk(tx_clk), .tx_reset(tx_reset), .core_clk(core_clk), .core_reset(core_reset),
        .open_start(open_start), .open_words(open_words),
        .gather_valid(gather_valid), .gather_length(gather_length), .gather_cancelled(gather_cancelled),
        .gather_take(gather_take), .gather_frozen(gather_frozen),
        .gather_read(gather_read), .gather_address(gather_address),
        .forward_valid(forward_valid), .forward_start(forward_start), .forward_length(forward_length),
        .forward_read(forward_read), .forward_address(forward_address), .forward_grant(forward_grant),
        .forward_release(forward_release), .read_data(read_data), .port_ready(port_ready),
        .lane_idle(lane_idle),
        .tx_free_words(tx_free_words), .tx_write(tx_write), .tx_data(tx_data), .tx_end(tx_end),
        .tx_length(tx_length), .tx_ready(tx_ready),
        .forwarded(forwarded), .dropped(dropped), .exception(exception),
        .read_index(read_index), .read_value(read_value),
        .subtract(subtract), .subtract_index(subtract_index), .subtract_amount(subtract_amount)
    );

    // frame store
    reg [7:0]  store [0:STORE_BYTES-1];
    integer    frame_offset [0:MAX_FRAMES-1];
    integer    frame_length [0:MAX_FRAMES-1];
    integer    store_used;
    integer    frames_made;

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer k;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_step = c;
        end
    endfunction

    // builds a frame of length bytes, FCS included, and returns its number
    task make_frame;
        input  integer length;
        input  integer corrupt_fcs;
        output integer id;
        integer i;
        reg [31:0] crc;
        begin
            id = frames_made;
            frames_made = frames_made + 1;
            frame_offset[id] = store_used;
            frame_length[id] = length;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length - 4; i = i + 1) begin
                if (i == 0)
                    store[store_used + i] = id[7:0];
                else if (i == 1)
                    store[store_used + i] = id[15:8];
                else
                    store[store_used + i] = $random(seed);
                crc = crc_step(crc, store[store_used + i]);
            end
            crc = ~crc;
            if (corrupt_fcs)
                crc = crc ^ 32'h00010000;
            for (i = 0; i < 4; i = i + 1)
                store[store_used + length - 4 + i] = crc[8*i +: 8];
            store_used = store_used + length;
        end
    endtask

    // receive stream: {error, valid, byte}
    reg [9:0]  stream [0:STREAM_SIZE-1];
    integer    stream_head, stream_tail;
    integer    rx_expect [0:MAX_FRAMES-1];
    integer    rx_expect_tail;

    task push_stream;
        input [9:0] entry;
        begin
            stream[stream_tail % STREAM_SIZE] = entry;
            stream_tail = stream_tail + 1;
        end
    endtask

    task send_frame;
        input integer id;
        input integer gap;
        input integer error_at;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                push_stream({2'b01, 8'h55});
            push_stream({2'b01, 8'hD5});
            for (i = 0; i < frame_length[id]; i = i + 1)
                push_stream({(i == error_at) ? 2'b11 : 2'b01, store[frame_offset[id] + i]});
            for (i = 0; i < gap; i = i + 1)
                push_stream(10'd0);
        end
    endtask

    task send_good;
        input integer length;
        input integer gap;
        integer id;
        begin
            make_frame(length, 0, id);
            send_frame(id, gap, -1);
            rx_expect[rx_expect_tail] = id;
            rx_expect_tail = rx_expect_tail + 1;
        end
    endtask

    task send_bad;
        input integer length;
        input integer bad_fcs;
        input integer gap;
        input integer error_at;
        integer id;
        begin
            make_frame(length, bad_fcs, id);
            send_frame(id, gap, error_at);
        end
    endtask

    // PHY receive side: data centred between the clock edges
    reg [9:0] current_entry;

    initial begin
        forever begin
            if (!rx_run) begin
                rxc = 1'b0;
                wait (rx_run);
            end
            if (stream_head != stream_tail) begin
                current_entry = stream[stream_head % STREAM_SIZE];
                stream_head = stream_head + 1;
            end else begin
                current_entry = 10'd0;
            end
            rxd    = current_entry[3:0];
            rx_ctl = current_entry[8];
            #(rx_half / 2.0);
            rxc = 1'b1;
            #(rx_half / 2.0);
            rxd    = current_entry[7:4];
            rx_ctl = current_entry[8] ^ current_entry[9];
            #(rx_half / 2.0);
            rxc = 1'b0;
            #(rx_half / 2.0);
        end
    end

    // reset drivers and watches
    reg       level_watch, level_settled;
    reg       watch_ready, outputs_checked;
    integer   core_reset_cycles, tx_reset_cycles, first_cycle_accesses, poke_check;
    reg       core_release_pending, tx_release_pending, tx_release_seen, poke_core;

    // core side readers
    reg     forward_enable = 1'b0;
    reg     gather_enable = 1'b0;
    reg     loopback = 1'b0;
    integer forward_count, gather_count;

    reg     forward_busy = 1'b0;
    integer forward_id, forward_words, forward_issued, forward_received;
    reg     gather_busy = 1'b0;
    integer gather_id, gather_words, gather_issued;
    integer gather_gap;

    reg     forward_resync = 1'b0;
    integer forward_length_seen, resync_skipped;

    // Every descriptor is taken in order, committed or cancelled, and the forwarder acts on a
    // frame only after its take, freeing a cancelled one unread, as the lane does.
    reg     taken_cancelled [0:63];
    integer taken_total = 0, forward_taken = 0, cancelled_taken = 0;

    task resync_forwarder;
        input [15:0] number;
        integer position;
        begin
            position = forward_count;
            while (position < rx_expect_tail && rx_expect[position] != number)
                position = position + 1;
            if (position == rx_expect_tail) begin
                errors = errors + 1;
                $display("%0t ERROR frame number %0d taken after the rejoin was never sent", $time, number);
                forward_id = rx_expect[forward_count];
            end else begin
                resync_skipped = position - forward_count;
                forward_count = position;
                forward_id = number;
                if (forward_length_seen != frame_length[forward_id]) begin
                    errors = errors + 1;
                    $display("%0t ERROR forward length %0d expected %0d (frame %0d)", $time,
                             forward_length_seen, frame_length[forward_id], forward_id);
                end
            end
            forward_resync = 1'b0;
        end
    endtask

    // start word of each gathered frame, taken from its descriptor
    integer start_of [0:MAX_FRAMES-1];
    integer forward_start_word;

    // owner of the request in each of the two cycles before: 0 none, 1 gather, 2 forward
    integer owner_1, owner_2, index_1, index_2, frame_1, frame_2;
    integer owner_now, index_now, frame_now;
    integer i_check, byte_index;

    // transmit writer queue
    integer tx_queue [0:MAX_FRAMES-1];
    integer tx_queue_head, tx_queue_tail;
    real    tx_not_before [0:MAX_FRAMES-1];
    reg     tx_writing = 1'b0;
    integer tx_id, tx_word;
    integer tx_pause_every, tx_pause_length, tx_pause_left, tx_run_length;
    integer tx_pause_period, tx_pause_first, tx_pause_clock, tx_pauses;
    integer tx_expect [0:MAX_FRAMES-1];
    integer tx_expect_head, tx_expect_tail;
    integer tx_abandoned;
    reg     tx_cut = 1'b0;
    reg     poke_after_tx_reset = 1'b1;

    function [63:0] frame_word;
        input integer id;
        input integer word;
        integer k;
        begin
            frame_word = 64'd0;
            for (k = 0; k < 8; k = k + 1)
                if (8 * word + k < frame_length[id])
                    frame_word[8*k +: 8] = store[frame_offset[id] + 8 * word + k];
        end
    endfunction

    function integer words_of;
        input integer length;
        words_of = (length + 7) / 8;
    endfunction

    // Paced pauses start at most once per tx_pause_period cycles, the first right after word
    // tx_pause_first - 1 of a frame. tx_pause_clock counts the cycles since the last word
    // before a pause, and is negative until the frame's first pause.
    task paced_pause;
        if (tx_pause_period > 0 && (tx_pause_clock < 0 ? tx_word == tx_pause_first
                                                       : tx_pause_clock >= tx_pause_period)) begin
            tx_pause_clock = 0;
            tx_pause_left = tx_pause_length;
            tx_pauses = tx_pauses + 1;
        end
    endtask

    always @(posedge core_clk) begin
        // read data returned for the request two cycles back
        // after a rejoin the first frame taken is found from its number
        if (owner_2 == 2 && frame_2 < 0) begin
            if (index_2 == 0)
                resync_forwarder(read_data[15:0]);
            frame_2 = forward_id;
        end

        if (owner_2 != 0 && frame_2 >= 0) begin
            if (read_data !== frame_word(frame_2, index_2)) begin
                if (index_2 == words_of(frame_length[frame_2]) - 1) begin
                    // only the bytes of the frame count in its last word
                    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                        if (8 * index_2 + byte_index < frame_length[frame_2]
                            && read_data[8*byte_index +: 8] !== store[frame_offset[frame_2] + 8 * index_2 + byte_index]) begin
                            errors = errors + 1;
                            $display("%0t ERROR %s read frame %0d word %0d byte %0d", $time,
                                     owner_2 == 1 ? "gather" : "forward", frame_2, index_2, byte_index);
                        end
                end else begin
                    errors = errors + 1;
                    $display("%0t ERROR %s read frame %0d word %0d: %h expected %h", $time,
                             owner_2 == 1 ? "gather" : "forward", frame_2, index_2, read_data,
                             frame_word(frame_2, index_2));
                end
            end
        end
        if (owner_2 == 2)
            forward_received = forward_received + 1;

        if (forward_grant !== (forward_read && !gather_read)) begin
            errors = errors + 1;
            $display("%0t ERROR forward_grant %b with forward_read %b and gather_read %b", $time,
                     forward_grant, forward_read, gather_read);
        end

        owner_now = 0;
        if (gather_read) begin
            owner_now = 1; index_now = gather_issued; frame_now = gather_id;
            gather_issued = gather_issued + 1;
        end else if (forward_read && forward_grant) begin
            owner_now = 2; index_now = forward_issued; frame_now = forward_id;
            forward_issued = forward_issued + 1;
        end
        owner_2 = owner_1; index_2 = index_1; frame_2 = frame_1;
        owner_1 = owner_now; index_1 = index_now; frame_1 = frame_now;

        gather_take <= 1'b0;
        forward_release <= 1'b0;
        forwarded_by_reader <= 1'b0;

        lane_idle <= !gather_busy;

        if (core_reset) begin
            taken_total = 0;
            forward_taken = 0;
        end

        // gatherer: takes each descriptor and, when enabled, reads the window of a committed
        // frame, with pauses
        if (gather_busy) begin
            if (gather_issued >= gather_words) begin
                gather_read <= 1'b0;
                gather_busy = 1'b0;
            end else begin
                gather_read <= 1'b1;
                gather_address <= (frame_offset_start(gather_id) + gather_issued) % 512;
            end
        end else if (gather_valid && !gather_take && (gather_cancelled || !gather_enable)) begin
            if (gather_cancelled)
                cancelled_taken = cancelled_taken + 1;
            // a runt is never published, so it never has a descriptor
            if (gather_length < 64) begin
                errors = errors + 1;
                $display("%0t ERROR descriptor of a %0d-byte frame", $time, gather_length);
            end
            taken_cancelled[taken_total % 64] = gather_cancelled;
            taken_total = taken_total + 1;
            gather_take <= 1'b1;
            gather_read <= 1'b0;
        end else if (gather_enable && gather_valid && !gather_take && gather_gap == 0) begin
            taken_cancelled[taken_total % 64] = 1'b0;
            taken_total = taken_total + 1;
            gather_id = rx_expect[gather_count];
            if (gather_length !== frame_length[gather_id]) begin
                errors = errors + 1;
                $display("%0t ERROR gather length %0d expected %0d", $time, gather_length, frame_length[gather_id]);
            end
            set_frame_start(gather_id, open_start);
            gather_count = gather_count + 1;
            gather_take <= 1'b1;
            gather_busy = 1'b1;
            gather_issued = 0;
            gather_words = words_of((gather_length - 4) < 256 ? (gather_length - 4) : 256);
            gather_read <= 1'b1;
            gather_address <= open_start;
            gather_gap = 20;
        end else begin
            gather_read <= 1'b0;
            if (gather_gap > 0)
                gather_gap = gather_gap - 1;
        end

        // forwarder: reads the oldest frame whole, queues it for transmit, releases it
        if (forward_busy) begin
            if (forward_issued < forward_words) begin
                forward_read <= 1'b1;
                forward_address <= (forward_start_word + forward_issued) % 512;
            end else begin
                forward_read <= 1'b0;
            end
            if (forward_received == forward_words) begin
                forward_busy = 1'b0;
                forward_read <= 1'b0;
                forward_release <= 1'b1;
                forwarded_by_reader <= 1'b1;
                forward_count = forward_count + 1;
                if (loopback) begin
                    tx_queue[tx_queue_tail] = forward_id;
                    tx_not_before[tx_queue_tail] = 0.0;
                    tx_queue_tail = tx_queue_tail + 1;
                end
            end
        end else if (forward_enable && forward_valid && !forward_release && forward_taken < taken_total
                     && taken_cancelled[forward_taken % 64]) begin
            forward_taken = forward_taken + 1;
            forward_release <= 1'b1;
            forward_read <= 1'b0;
        end else if (forward_enable && forward_valid && !forward_release && forward_taken < taken_total
                     && (!loopback || tx_queue_tail - tx_queue_head < 4)) begin
            forward_taken = forward_taken + 1;
            forward_id = forward_resync ? -1 : rx_expect[forward_count];
            forward_length_seen = forward_length;
            if (!forward_resync && forward_length !== frame_length[forward_id]) begin
                errors = errors + 1;
                $display("%0t ERROR forward length %0d expected %0d (frame %0d)", $time,
                         forward_length, frame_length[forward_id], forward_id);
            end
            forward_start_word = forward_start;
            forward_busy = 1'b1;
            forward_issued = 0;
            forward_received = 0;
            forward_words = words_of(forward_length);
            forward_read <= 1'b1;
            forward_address <= forward_start;
        end else begin
            forward_read <= 1'b0;
        end

        // transmit writer, one word per cycle with optional pauses
        tx_write <= 1'b0;
        tx_end <= 1'b0;
        // a core reset ends the copy, as it resets the forwarder; a transmit
        // reset alone does not, and the buffer must drop the rest of the copy
        if (tx_writing && !tx_ready)
            tx_cut = 1'b1;
        if (tx_writing && core_reset) begin
            tx_writing = 1'b0;
            tx_abandoned = tx_abandoned + 1;
        end else if (tx_writing) begin
            if (tx_pause_clock >= 0)
                tx_pause_clock = tx_pause_clock + 1;
            if (tx_pause_left > 0) begin
                tx_pause_left = tx_pause_left - 1;
            end else begin
                tx_write <= 1'b1;
                tx_data <= frame_word(tx_id, tx_word);
                tx_length <= frame_length[tx_id];
                tx_word = tx_word + 1;
                tx_run_length = tx_run_length + 1;
                if (tx_pause_every > 0 && tx_run_length == tx_pause_every) begin
                    tx_run_length = 0;
                    tx_pause_left = tx_pause_length;
                end
                paced_pause;
                if (tx_word == words_of(frame_length[tx_id])) begin
                    tx_end <= 1'b1;
                    tx_writing = 1'b0;
                    if (!tx_cut) begin
                        tx_expect[tx_expect_tail] = tx_id;
                        tx_expect_tail = tx_expect_tail + 1;
                    end
                end
            end
        end else if (tx_queue_head != tx_queue_tail && tx_ready
                     && $realtime >= tx_not_before[tx_queue_head]
                     && tx_free_words >= words_of(frame_length[tx_queue[tx_queue_head]])) begin
            tx_id = tx_queue[tx_queue_head];
            tx_queue_head = tx_queue_head + 1;
            tx_writing = 1'b1;
            tx_cut = 1'b0;
            tx_word = 0;
            tx_run_length = 0;
            tx_pause_left = 0;
            tx_pause_clock = -1;
            tx_write <= 1'b1;
            tx_data <= frame_word(tx_id, 0);
            tx_length <= frame_length[tx_id];
            tx_word = 1;
            tx_run_length = 1;
            if (tx_pause_every > 0 && tx_run_length == tx_pause_every) begin
                tx_run_length = 0;
                tx_pause_left = tx_pause_length;
            end
            paced_pause;
            if (tx_word == words_of(frame_length[tx_id])) begin
                tx_end <= 1'b1;
                tx_writing = 1'b0;
                tx_expect[tx_expect_tail] = tx_id;
                tx_expect_tail = tx_expect_tail + 1;
            end
        end

        // checks of the accesses made in the first cycle after a reset
        if (poke_check == 2) begin
            if (tx_ready !== 1'b0 || forward_valid !== 1'b0 || gather_valid !== 1'b0 || port_ready !== 1'b0) begin
                errors = errors + 1;
                $display("%0t ERROR ports open in the first cycle after a reset: tx_ready %b forward_valid %b gather_valid %b port_ready %b",
                         $time, tx_ready, forward_valid, gather_valid, port_ready);
            end
            poke_check = poke_core ? 1 : 0;
        end else if (poke_check == 1) begin
            if (read_value !== 32'd0) begin
                errors = errors + 1;
                $display("%0t ERROR counter read after the core reset gives %0d", $time, read_value);
            end
            poke_check = 0;
        end

        // core reset alone, and the accesses in the first cycle after it
        if (core_reset_cycles > 0) begin
            core_reset <= 1'b1;
            core_reset_cycles = core_reset_cycles - 1;
            if (core_reset_cycles == 0)
                core_release_pending = 1'b1;
        end else if (core_release_pending || (tx_release_seen && poke_after_tx_reset)) begin
            if (core_release_pending)
                core_reset <= 1'b0;
            poke_core = core_release_pending;
            if (core_release_pending) begin
                gather_take <= 1'b1;
                forward_release <= 1'b1;
                read_index <= 4'd0;
            end
            core_release_pending = 1'b0;
            tx_release_seen = 1'b0;
            tx_write <= 1'b1;
            tx_data <= 64'hDEADBEEFDEADBEEF;
            tx_end <= 1'b1;
            tx_length <= 11'd64;
            first_cycle_accesses = first_cycle_accesses + 1;
            poke_check = 2;
        end
    end

    // tx reset alone
    always @(posedge tx_clk) begin
        if (tx_reset_cycles > 0) begin
            tx_reset <= 1'b1;
            tx_reset_cycles = tx_reset_cycles - 1;
            if (tx_reset_cycles == 0)
                tx_release_pending = 1'b1;
        end else if (tx_release_pending) begin
            tx_reset <= 1'b0;
            tx_release_pending = 1'b0;
            tx_release_seen = 1'b1;
        end
    end

    // no unknown control output once the resets are over
    always @(posedge core_clk)
        if (outputs_checked && !core_reset
            && ^{port_ready, gather_valid, forward_valid, forward_grant, tx_ready, tx_free_words} === 1'bx) begin
            errors = errors + 1;
            $display("%0t ERROR unknown value on a core-side output", $time);
        end

    always @(posedge tx_clk)
        if (outputs_checked && !tx_reset && ^{txc, txd, tx_ctl} === 1'bx) begin
            errors = errors + 1;
            $display("%0t ERROR unknown value on a transmit pin", $time);
        end

    always @(posedge core_clk)
        if (watch_ready && port_ready) begin
            errors = errors + 1;
            $display("%0t ERROR port ready on a refused clock", $time);
            watch_ready = 1'b0;
        end

    task set_frame_start;
        input integer id;
        input [8:0] start;
        start_of[id] = start;
    endtask

    function integer frame_offset_start;
        input integer id;
        frame_offset_start = start_of[id];
    endfunction

    // transmit wire monitor
    reg [3:0] low_nibble;
    reg       ctl_rise;
    reg [7:0] line_byte;
    reg       line_enable, line_error;
    integer   wire_state;
    integer   wire_count, wire_gap, wire_min_gap;
    integer   wire_frames, wire_aborted, wire_short_gaps, wire_long_gaps;
    reg       wire_error_seen;
    reg       watch_gaps;
    reg [7:0] wire_bytes [0:2047];
    integer   wire_byte_count;
    reg       expect_abort;
    integer   level_max;

    always @(posedge txc) begin
        #2000;
        low_nibble = txd;
        ctl_rise = tx_ctl;
    end

    always @(negedge txc) begin
        #2000;
        line_byte = {txd, low_nibble};
        line_enable = ctl_rise === 1'b1;
        line_error = line_enable && tx_ctl !== 1'b1;
        wire_byte(line_byte, line_enable, line_error);
    end

    task wire_byte;
        input [7:0] data;
        input       enable;
        input       error;
        integer i, id;
        begin
            if (!enable) begin
                if (wire_state != 0) begin
                    end_wire_frame;
                    wire_state = 0;
                    wire_gap = 1;
                end else begin
                    wire_gap = wire_gap + 1;
                end
            end else begin
                if (wire_state == 0) begin
                    if (wire_frames + wire_aborted > 0 && watch_gaps) begin
                        if (wire_gap < wire_min_gap)
                            wire_min_gap = wire_gap;
                        if (wire_gap == 8)
                            wire_short_gaps = wire_short_gaps + 1;
                        else if (wire_gap == 12)
                            wire_long_gaps = wire_long_gaps + 1;
                    end
                    wire_state = 1;
                    wire_count = 0;
                    wire_byte_count = 0;
                    wire_error_seen = 1'b0;
                end
                if (error)
                    wire_error_seen = 1'b1;
                if (wire_state == 1) begin
                    if (wire_count < 7 && data != 8'h55 && !error) begin
                        errors = errors + 1;
                        $display("%0t ERROR preamble byte %h", $time, data);
                    end
                    if (wire_count == 7) begin
                        if (data != 8'hD5 && !error) begin
                            errors = errors + 1;
                            $display("%0t ERROR SFD %h", $time, data);
                        end
                        wire_state = 2;
                    end
                    wire_count = wire_count + 1;
                end else begin
                    if (wire_byte_count < 2048)
                        wire_bytes[wire_byte_count] = data;
                    wire_byte_count = wire_byte_count + 1;
                end
            end
        end
    endtask

    task end_wire_frame;
        integer i, id, bad;
        begin
            if (wire_error_seen) begin
                wire_aborted = wire_aborted + 1;
                if (!expect_abort) begin
                    errors = errors + 1;
                    $display("%0t ERROR frame ended with TX_ER", $time);
                end
                expect_abort = 1'b0;
            end else if (tx_expect_head == tx_expect_tail) begin
                errors = errors + 1;
                $display("%0t ERROR frame of %0d bytes on the wire, none expected", $time, wire_byte_count);
            end else begin
                id = tx_expect[tx_expect_head];
                tx_expect_head = tx_expect_head + 1;
                bad = wire_byte_count != frame_length[id];
                for (i = 0; i < wire_byte_count && i < frame_length[id]; i = i + 1)
                    if (wire_bytes[i] != store[frame_offset[id] + i])
                        bad = 1;
                if (bad) begin
                    errors = errors + 1;
                    $display("%0t ERROR frame on the wire (%0d bytes) is not frame %0d (%0d bytes)", $time,
                             wire_byte_count, id, frame_length[id]);
                end
                wire_frames = wire_frames + 1;
            end
        end
    endtask

    // the level is judged only while the source is still sending
    always @(posedge tx_clk)
        if (level_watch && tx_queue_head != tx_queue_tail) begin
            if (`TX_LEVEL < SHORT_GAP_LEVEL)
                level_settled = 1'b1;
            if (level_settled && `TX_LEVEL > level_max)
                level_max = `TX_LEVEL;
        end

    // counter access
    // events reach a counter within 13 cycles
    task read_counter;
        input  [3:0]  index;
        output [31:0] value;
        begin
            repeat (16) @(posedge core_clk);
            read_index <= index;
            @(posedge core_clk);
            @(negedge core_clk);
            value = read_value;
        end
    endtask

    task expect_counter;
        input [3:0]  index;
        input [31:0] expected;
        reg   [31:0] value;
        begin
            read_counter(index, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("%0t ERROR counter %0d is %0d, expected %0d", $time, index, value, expected);
            end
        end
    endtask

    task wait_stream_empty;
        begin
            wait (stream_head == stream_tail);
            #(200000);
        end
    endtask

    task wait_port_ready;
        input real limit_ns;
        real started;
        begin
            started = $realtime;
            while (!port_ready && ($realtime - started) < limit_ns * 1000.0)
                @(posedge core_clk);
            if (!port_ready) begin
                errors = errors + 1;
                $display("%0t ERROR port not ready after %0.0f ns", $time, limit_ns);
            end
        end
    endtask

    task wait_forwarded;
        input integer count;
        input real limit_ns;
        real started;
        begin
            started = $realtime;
            while (forward_count < count && ($realtime - started) < limit_ns * 1000.0)
                @(posedge core_clk);
            if (forward_count < count) begin
                errors = errors + 1;
                $display("%0t ERROR %0d frames forwarded, expected %0d", $time, forward_count, count);
            end
        end
    endtask

    task wait_wire_idle;
        begin
            wait (tx_queue_head == tx_queue_tail && !tx_writing);
            wait (tx_expect_head == tx_expect_tail);
            #(400000);
        end
    endtask

    task release_resets;
        begin
            #(100000);
            @(posedge tx_clk);
            tx_reset <= 1'b0;
            @(posedge core_clk);
            core_reset <= 1'b0;
            #(100000);
            outputs_checked = 1'b1;
        end
    endtask

    task finish;
        begin
            if (forward_busy || gather_busy) begin
                errors = errors + 1;
                $display("ERROR readers still busy at the end");
            end
            if (errors == 0)
                $display("PASS %0s", scenario);
            else
                $display("FAIL %0s with %0d errors", scenario, errors);
            $finish;
        end
    endtask

    `include "scenarios.vh"

    initial begin
        errors = 0;
        seed = 1;
        store_used = 0;
        frames_made = 0;
        stream_head = 0;
        stream_tail = 0;
        rx_expect_tail = 0;
        forward_count = 0;
        gather_count = 0;
        gather_gap = 0;
        owner_1 = 0; owner_2 = 0;
        tx_queue_head = 0; tx_queue_tail = 0;
        tx_expect_head = 0; tx_expect_tail = 0;
        tx_pause_every = 0; tx_pause_length = 0; tx_abandoned = 0;
        tx_pause_period = 0; tx_pause_first = 0; tx_pause_clock = -1; tx_pauses = 0;
        wire_state = 0; wire_gap = 0; wire_min_gap = 1000;
        wire_frames = 0; wire_aborted = 0; wire_short_gaps = 0; wire_long_gaps = 0;
        watch_gaps = 1'b1; expect_abort = 1'b0; level_max = 0;
        level_watch = 1'b0; level_settled = 1'b0; watch_ready = 1'b0; outputs_checked = 1'b0;
        core_reset_cycles = 0; tx_reset_cycles = 0; first_cycle_accesses = 0; poke_check = 0;
        core_release_pending = 1'b0; tx_release_pending = 1'b0; tx_release_seen = 1'b0; poke_core = 1'b0;
        rx_ppm = 0;
        tx_ppm = 0;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "line_rate";
        if ($test$plusargs("margin_case"))
            $display("core_clk %0d kHz, margin case", CORE_CLK_KHZ);
        else
            $display("core_clk %0d kHz", CORE_CLK_KHZ);
        if (CORE_CLK_KHZ <= 0) begin
            errors = errors + 1;
            $display("ERROR no core clock given");
        end
        if ($value$plusargs("rx_ppm=%d", rx_ppm))
            $display("receive clock offset %0d ppm", rx_ppm);
        rx_half = 4000.0 / (1.0 + rx_ppm * 1.0e-6);
        tx_half = 4000.0 / (1.0 + tx_ppm * 1.0e-6);

        check_crc;
        run_scenario;
        finish;
    end

    // the testbench CRC against the published check value of "123456789"
    task check_crc;
        reg [31:0] c;
        integer i;
        reg [8*9-1:0] text;
        begin
            text = "123456789";
            c = 32'hFFFFFFFF;
            for (i = 8; i >= 0; i = i - 1)
                c = crc_step(c, text[8*i +: 8]);
            if (~c !== 32'hCBF43926) begin
                errors = errors + 1;
                $display("ERROR testbench CRC gives %h", ~c);
            end
        end
    endtask

    // controls stop at the first error
    reg stop_on_error;
    initial stop_on_error = $test$plusargs("stop_on_error");

    always @(errors)
        if (stop_on_error && errors > 0) begin
            #1;
            finish;
        end

    initial begin
        #(3000000000.0);
        $display("ERROR time limit");
        errors = errors + 1;
        finish;
    end

endmodule

`default_nettype wire
