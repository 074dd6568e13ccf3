`timescale 1ps / 1fs
`default_nettype none

module tb_loss_phase;

    parameter CORE_CLK_KHZ = 0;

    localparam RX_PERIOD = 8000;
    localparam STORE_BYTES = 1 << 18;
    localparam MAX_FRAMES = 1024;
    localparam STREAM_SIZE = 1 << 16;

    // swept phases of the loss against the rx_clk edge that writes, in ps
    localparam PHASE_FIRST = -4000;
    localparam PHASE_STEP = 250;
    localparam PHASES = 32;

    // loss at the edge that writes the descriptor of the frame just ended, or a word of the
    // frame in progress
    localparam DESCRIPTOR_EDGE = 0;
    localparam WORD_EDGE = 1;
    localparam EDGE_WORD = 10;

    integer errors = 0;
    integer seed = 1;

    // clocks; core_clk is offset so that no swept loss falls on one of its edges
    reg  core_clk = 1'b0;
    reg  tx_clk = 1'b0;
    reg  rxc = 1'b0;
    reg  core_reset = 1'b1;
    reg  tx_reset = 1'b1;
    real core_half;

    initial begin
        core_half = 5.0e8 / CORE_CLK_KHZ;
        #137;
        forever #(core_half) core_clk = ~core_clk;
    end

    always #(RX_PERIOD / 2) tx_clk = ~tx_clk;

    // port under test
    reg  [3:0]  rxd = 4'h0;
    reg         rx_ctl = 1'b0;
    wire        txc;
    wire [3:0]  txd;
    wire        tx_ctl;
    wire [8:0]  open_start;
    wire [5:0]  open_words;
    wire        gather_valid;
    wire [10:0] gather_length;
    wire        gather_cancelled;
    wire        gather_frozen;
    reg         gather_take = 1'b0;
    wire        forward_valid;
    wire [8:0]  forward_start;
    wire [10:0] forward_length;
    reg         forward_read = 1'b0;
    reg  [8:0]  forward_address = 9'd0;
    wire        forward_grant;
    reg         forward_release = 1'b0;
    wire [63:0] read_data;
    wire        port_ready;
    reg         lane_idle = 1'b1;
    wire [9:0]  tx_free_words;
    wire        tx_ready;
    wire [31:0] read_value;

    port_mac #(.IO_CELLS(1), .RX_DELAY_TAPS(0), .CORE_CLK_KHZ(CORE_CLK_KHZ)) dut (
        .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl), .txc(txc), .txd(txd), .tx_ctl(tx_ctl),
        .tx_clk(tx_clk), .tx_reset(tx_reset), .core_clk(core_clk), .core_reset(core_reset),
        .open_start(open_start), .open_words(open_words),
        .gather_valid(gather_valid), .gather_length(gather_length), .gather_cancelled(gather_cancelled),
        .gather_take(gather_take), .gather_frozen(gather_frozen),
        .gather_read(1'b0), .gather_address(9'd0),
        .forward_valid(forward_valid), .forward_start(forward_start), .forward_length(forward_length),
        .forward_read(forward_read), .forward_address(forward_address), .forward_grant(forward_grant),
        .forward_release(forward_release), .read_data(read_data), .port_ready(port_ready),
        .lane_idle(lane_idle),
        .tx_free_words(tx_free_words), .tx_write(1'b0), .tx_data(64'd0), .tx_end(1'b0),
        .tx_length(11'd0), .tx_ready(tx_ready),
        .forwarded(1'b0), .dropped(1'b0), .exception(1'b0),
        .read_index(4'd0), .read_value(read_value),
        .subtract(1'b0), .subtract_index(4'd0), .subtract_amount(32'd0)
    );

    // write port inputs of the packet RAM and of the descriptor RAM (descriptors, frame_starts)
    wire        packet_enable      = dut.u_rx_buffer.u_data.write_enable;
    wire [8:0]  packet_address     = dut.u_rx_buffer.u_data.write_address;
    wire [63:0] packet_data        = dut.u_rx_buffer.u_data.write_data;
    wire        descriptor_enable  = dut.u_rx_buffer.describe;
    wire [4:0]  descriptor_address = dut.u_rx_buffer.descriptor_tail[4:0];
    wire [29:0] descriptor_data    = {dut.u_rx_buffer.commit_pointer, dut.u_rx_buffer.end_length,
                                      dut.u_rx_buffer.frame_words, dut.u_rx_buffer.end_cancelled};

    // frames
    reg [7:0] store [0:STORE_BYTES-1];
    integer   frame_offset [0:MAX_FRAMES-1];
    integer   frame_length [0:MAX_FRAMES-1];
    integer   frame_start [0:MAX_FRAMES-1];
    integer   store_used = 0;
    integer   frames_made = 0;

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

    function integer words_of;
        input integer length;
        words_of = (length + 7) / 8;
    endfunction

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

    task make_frame;
        input  integer length;
        input  integer start;
        output integer id;
        integer i;
        reg [31:0] crc;
        begin
            id = frames_made;
            frames_made = frames_made + 1;
            frame_offset[id] = store_used;
            frame_length[id] = length;
            frame_start[id] = start;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length - 4; i = i + 1) begin
                store[store_used + i] = i == 0 ? id[7:0] : i == 1 ? id[15:8] : $random(seed);
                crc = crc_step(crc, store[store_used + i]);
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                store[store_used + length - 4 + i] = crc[8*i +: 8];
            store_used = store_used + length;
        end
    endtask

    // receive stream of {valid, byte}, data centred between the clock edges
    reg [8:0] stream [0:STREAM_SIZE-1];
    integer   stream_head = 0, stream_tail = 0;
    reg [8:0] entry;
    real      rx_rise = 0.0;

    task push_stream;
        input [8:0] value;
        begin
            stream[stream_tail % STREAM_SIZE] = value;
            stream_tail = stream_tail + 1;
        end
    endtask

    task send_frame;
        input integer id;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                push_stream({1'b1, 8'h55});
            push_stream({1'b1, 8'hD5});
            for (i = 0; i < frame_length[id]; i = i + 1)
                push_stream({1'b1, store[frame_offset[id] + i]});
            for (i = 0; i < 12; i = i + 1)
                push_stream(9'd0);
        end
    endtask

    initial
        forever begin
            entry = 9'd0;
            if (stream_head != stream_tail) begin
                entry = stream[stream_head % STREAM_SIZE];
                stream_head = stream_head + 1;
            end
            rxd = entry[3:0];
            rx_ctl = entry[8];
            #(RX_PERIOD / 4);
            rxc = 1'b1;
            #(RX_PERIOD / 4);
            rxd = entry[7:4];
            #(RX_PERIOD / 4);
            rxc = 1'b0;
            #(RX_PERIOD / 4);
        end

    always @(posedge rxc)
        rx_rise = $realtime;

    // Write port inputs may change only at a rising edge of rx_clk. A change at any other
    // time can only come from a reset asserted without a clock, and in the device it can
    // reach the RAM inside the setup and hold window of a writing edge.
    reg         watching = 1'b0;
    reg         watch_edges;
    integer     packet_changes = 0, descriptor_changes = 0;
    integer     changes_total = 0, packet_losses = 0, descriptor_losses = 0;
    integer     loss_kind;
    integer     loss_phase;
    reg [8*10:1] kind_name;

    task off_edge_change;
        input [8*10:1] ram;
        input integer  earlier;
        begin
            if (watching && $realtime != rx_rise && earlier == 0) begin
                errors = errors + 1;
                $display("%0t ERROR %0s RAM write inputs changed %0.3f ns after an rx_clk edge (%0s edge, loss at %0.2f ns)",
                         $time, ram, ($realtime - rx_rise) / 1000.0, kind_name, loss_phase / 1000.0);
            end
        end
    endtask

    always @(packet_enable or packet_address or packet_data) begin
        off_edge_change("packet", packet_changes);
        packet_changes = packet_changes + (watching && $realtime != rx_rise);
    end

    always @(descriptor_enable or descriptor_address or descriptor_data) begin
        off_edge_change("descriptor", descriptor_changes);
        descriptor_changes = descriptor_changes + (watching && $realtime != rx_rise);
    end

    // lane side: takes every descriptor, and when enabled forwards the oldest taken frame
    reg     forward_enable = 1'b0;
    reg     forward_busy = 1'b0;
    integer taken = 0, released = 0;
    integer expected [0:3];
    integer expected_count = 0, required_count = 0, forwarded_count = 0;
    integer forward_frame, forward_words, forward_issued, forward_checked, bus_index;
    integer request_1 = -1, request_2 = -1, byte_index;
    reg [63:0] sent_word;

    always @(posedge core_clk) begin
        // read data of the request two edges back
        if (request_2 >= 0) begin
            sent_word = frame_word(forward_frame, request_2);
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                if (8 * request_2 + byte_index < frame_length[forward_frame]
                    && read_data[8*byte_index +: 8] !== sent_word[8*byte_index +: 8]) begin
                    errors = errors + 1;
                    $display("%0t ERROR frame %0d word %0d byte %0d read as %h (%0s edge, loss at %0.2f ns)",
                             $time, forward_frame, request_2, byte_index, read_data[8*byte_index +: 8],
                             kind_name, loss_phase / 1000.0);
                end
            forward_checked = forward_checked + 1;
        end
        request_2 = request_1;
        request_1 = forward_read ? bus_index : -1;

        gather_take <= 1'b0;
        if (gather_valid && !gather_take) begin
            gather_take <= 1'b1;
            taken = taken + 1;
        end

        forward_release <= 1'b0;
        forward_read <= 1'b0;
        if (forward_busy) begin
            if (forward_issued < forward_words) begin
                forward_read <= 1'b1;
                forward_address <= (frame_start[forward_frame] + forward_issued) % 512;
                bus_index = forward_issued;
                forward_issued = forward_issued + 1;
            end else if (forward_checked == forward_words && request_1 < 0 && request_2 < 0) begin
                forward_busy = 1'b0;
                forward_release <= 1'b1;
                released = released + 1;
                forwarded_count = forwarded_count + 1;
            end
        end else if (forward_enable && forward_valid && !forward_release && released < taken) begin
            if (forwarded_count >= expected_count) begin
                errors = errors + 1;
                $display("%0t ERROR frame of %0d bytes at word %0d forwarded beyond the %0d committed (%0s edge, loss at %0.2f ns)",
                         $time, forward_length, forward_start, expected_count, kind_name, loss_phase / 1000.0);
                forward_frame = expected[0];
            end else begin
                forward_frame = expected[forwarded_count];
                if (forward_length !== frame_length[forward_frame] || forward_start !== frame_start[forward_frame]) begin
                    errors = errors + 1;
                    $display("%0t ERROR frame %0d forwarded from word %0d with %0d bytes, sent from word %0d with %0d bytes (%0s edge, loss at %0.2f ns)",
                             $time, forward_frame, forward_start, forward_length, frame_start[forward_frame],
                             frame_length[forward_frame], kind_name, loss_phase / 1000.0);
                end
            end
            forward_busy = 1'b1;
            forward_words = words_of(frame_length[forward_frame]);
            forward_issued = 1;
            forward_checked = 0;
            forward_read <= 1'b1;
            forward_address <= frame_start[forward_frame];
            bus_index = 0;
        end

        lane_idle <= !forward_busy;
    end

    // Loss as the clock monitor declares it, set in its registers at the swept time. core_clk
    // and rx_clk are unrelated, so the core edge that sets them can fall at any phase of rx_clk.
    task declare_loss;
        begin
            dut.u_clock_monitor.state = 2'd1;
            dut.u_clock_monitor.receive_hold = 1'b1;
            dut.u_clock_monitor.freeze = 1'b1;
            dut.u_clock_monitor.discard_hold = 1'b1;
            dut.u_clock_monitor.receive_hold_rx = 1'b1;
        end
    endtask

    reg       plant_address, plant_word;
    reg [8:0] planted_address;
    integer lost_at_edge = 0;

    // Frames a and b end long before the loss. Frame c ends just before it, and its
    // descriptor is written at the swept edge in the first kind of loss. Frame d is in
    // progress at the loss, and one of its words is written at the swept edge in the second.
    task run_loss;
        input integer kind;
        input integer phase;
        integer a, b, c, d, seen, target;
        real    edge_before, started;
        begin
            loss_kind = kind;
            loss_phase = phase;
            kind_name = kind == DESCRIPTOR_EDGE ? "descriptor" : "word";
            #(300000);
            forward_enable = 1'b0;
            taken = 0;
            released = 0;
            forwarded_count = 0;
            packet_changes = 0;
            descriptor_changes = 0;

            make_frame(100, 0, a);
            make_frame(64, words_of(100), b);
            make_frame(72, words_of(100) + words_of(64), c);
            make_frame(300, frame_start[c] + words_of(frame_length[c]), d);
            expected[0] = a;
            expected[1] = b;
            expected[2] = c;
            expected_count = 3;
            required_count = kind == DESCRIPTOR_EDGE ? 2 : 3;
            send_frame(a);
            send_frame(b);
            send_frame(c);
            send_frame(d);

            // the write enable rises at the edge before the one that writes
            seen = 0;
            if (kind == DESCRIPTOR_EDGE) begin
                while (seen < 3) begin
                    @(posedge descriptor_enable);
                    seen = seen + 1;
                end
            end else begin
                target = words_of(frame_length[a]) + words_of(frame_length[b]) + words_of(frame_length[c]) + EDGE_WORD;
                while (seen < target) begin
                    @(posedge packet_enable);
                    seen = seen + 1;
                end
            end
            edge_before = rx_rise;
            #(edge_before + RX_PERIOD + phase - $realtime);
            declare_loss;
            if (plant_address) begin
                planted_address = ~packet_address;
                force dut.u_rx_buffer.u_data.write_address = planted_address;
                @(posedge rxc);
                release dut.u_rx_buffer.u_data.write_address;
            end
            if (plant_word)
                dut.u_rx_buffer.u_data.memory[frame_start[a] + 1] = ~dut.u_rx_buffer.u_data.memory[frame_start[a] + 1];

            // drain, then rejoin on the running clock
            #(100000);
            forward_enable = 1'b1;
            started = $realtime;
            while (!port_ready && $realtime - started < 200.0e6)
                @(posedge core_clk);
            if (!port_ready) begin
                errors = errors + 1;
                $display("%0t ERROR no rejoin within 200 us (%0s edge, loss at %0.2f ns)", $time, kind_name, phase / 1000.0);
            end
            if (forwarded_count < required_count || released != taken || forward_busy) begin
                errors = errors + 1;
                $display("%0t ERROR %0d frames forwarded, %0d committed before the loss, %0d of %0d taken released (%0s edge, loss at %0.2f ns)",
                         $time, forwarded_count, required_count, released, taken, kind_name, phase / 1000.0);
            end
            lost_at_edge = lost_at_edge + (forwarded_count < expected_count);
            changes_total = changes_total + packet_changes + descriptor_changes;
            packet_losses = packet_losses + (packet_changes != 0);
            descriptor_losses = descriptor_losses + (descriptor_changes != 0);
            $display("%0s edge, loss at %5.2f ns: %0d frames forwarded, write input changes away from an rx_clk edge: packet RAM %0d, descriptor RAM %0d",
                     kind_name, phase / 1000.0, forwarded_count, packet_changes, descriptor_changes);
        end
    endtask

    reg stop_on_error;

    always @(errors)
        if (stop_on_error && errors > 0) begin
            #1;
            $display("FAIL loss_phase with %0d errors", errors);
            $finish;
        end

    integer kind, step;

    initial begin
        plant_address = $test$plusargs("plant_address");
        plant_word = $test$plusargs("plant_word");
        watch_edges = !$test$plusargs("frames_only");
        stop_on_error = $test$plusargs("stop_on_error");
        $timeformat(-9, 3, " ns", 0);
        $display("core_clk %0d kHz", CORE_CLK_KHZ);
        if (CORE_CLK_KHZ <= 0) begin
            errors = errors + 1;
            $display("ERROR no core clock given");
        end

        #(100000);
        @(posedge tx_clk);
        tx_reset <= 1'b0;
        @(posedge core_clk);
        core_reset <= 1'b0;
        wait (port_ready);
        watching = watch_edges;

        for (kind = DESCRIPTOR_EDGE; kind <= WORD_EDGE; kind = kind + 1)
            for (step = 0; step < PHASES; step = step + 1)
                run_loss(kind, PHASE_FIRST + step * PHASE_STEP);

        $display("loss_phase: %0d losses from %0.2f to %0.2f ns of the writing edge, losses with write input changes away from an rx_clk edge: packet RAM %0d, descriptor RAM %0d (%0d changes), losses of the frame ending at the loss: %0d",
                 2 * PHASES, PHASE_FIRST / 1000.0, (PHASE_FIRST + (PHASES - 1) * PHASE_STEP) / 1000.0,
                 packet_losses, descriptor_losses, changes_total, lost_at_edge);
        if (errors == 0)
            $display("PASS loss_phase");
        else
            $display("FAIL loss_phase with %0d errors", errors);
        $finish;
    end

    initial begin
        #(100000000000.0);
        $display("ERROR time limit");
        $display("FAIL loss_phase");
        $finish;
    end

endmodule

`default_nettype wire
