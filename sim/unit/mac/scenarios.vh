// scenarios of the port MAC testbench, selected with +scenario=NAME

integer expect_frames, expect_bytes;
real    time_stop, time_return, time_ready;

task start_port;
    begin
        rx_run = 1'b1;
        release_resets;
        wait_port_ready(200000.0);
    end
endtask

task send_counted;
    input integer length;
    input integer gap;
    begin
        send_good(length, gap);
        expect_frames = expect_frames + 1;
        expect_bytes = expect_bytes + length;
    end
endtask

task stop_clock_at;
    input integer position;
    begin
        wait (stream_head >= position);
        rx_run = 1'b0;
        time_stop = $realtime;
    end
endtask

task restart_clock;
    begin
        // the PHY drops the rest of the cut frame and resumes with idle
        stream_head = stream_tail;
        rx_run = 1'b1;
        time_return = $realtime;
    end
endtask

// back-to-back frames with 8-byte gaps, looped out through the transmit side
task scenario_line_rate;
    integer n, length, count;
    begin
        if (!$value$plusargs("frames=%d", count))
            count = 40;
        start_port;
        forward_enable = 1'b1;
        gather_enable = 1'b1;
        loopback = 1'b1;
        for (n = 0; n < count; n = n + 1) begin
            case (n % 4)
                0: length = 64;
                1: length = 64 + ({$random(seed)} % 1463);
                2: length = 1526;
                default: length = 65 + n;
            endcase
            send_counted(length, 8);
        end
        wait_stream_empty;
        wait_forwarded(count, 200000.0);
        wait_wire_idle;
        expect_counter(0, expect_frames);
        expect_counter(1, expect_bytes);
        expect_counter(2, 0);
        expect_counter(5, 0);
        expect_counter(6, 0);
        expect_counter(7, count);
        expect_counter(10, count);
        expect_counter(11, expect_bytes);
        expect_counter(12, 1);
        if (wire_frames != count) begin
            errors = errors + 1;
            $display("ERROR %0d frames on the wire", wire_frames);
        end
        if (wire_min_gap < 8) begin
            errors = errors + 1;
            $display("ERROR transmit gap of %0d bytes", wire_min_gap);
        end
        $display("line_rate: %0d frames, %0d bytes, transmit gaps of 8: %0d, of 12: %0d",
                 expect_frames, expect_bytes, wire_short_gaps, wire_long_gaps);
    end
endtask

// discards by reason, then overflow of the data FIFO and of the descriptor queue
task scenario_errors;
    integer n;
    begin
        start_port;
        forward_enable = 1'b1;
        send_counted(64, 12);
        send_bad(100, 1, 12, -1);
        send_bad(63, 0, 12, -1);
        send_bad(20, 0, 12, -1);
        send_counted(1526, 12);
        send_bad(1527, 0, 12, -1);
        send_bad(2000, 0, 12, -1);
        send_bad(200, 0, 12, 50);
        send_counted(65, 8);
        wait_stream_empty;
        wait_forwarded(3, 50000.0);
        expect_counter(0, 3);
        expect_counter(2, 2);
        expect_counter(3, 2);
        expect_counter(4, 2);
        expect_counter(5, 0);

        // 4 frames of 125 words fit in 512, the next two do not
        forward_enable = 1'b0;
        for (n = 0; n < 4; n = n + 1)
            send_counted(1000, 12);
        send_bad(1000, 0, 12, -1);
        send_bad(1000, 0, 12, -1);
        wait_stream_empty;
        expect_counter(5, 2);
        forward_enable = 1'b1;
        wait_forwarded(7, 100000.0);

        // 32 descriptors fit, the next three do not; the frame cut short above keeps its
        // descriptor until the forwarder frees it, so the forwarder runs on a while first
        #(2000000);
        forward_enable = 1'b0;
        for (n = 0; n < 32; n = n + 1)
            send_counted(64, 12);
        for (n = 0; n < 3; n = n + 1)
            send_bad(64, 0, 12, -1);
        wait_stream_empty;
        expect_counter(5, 5);
        forward_enable = 1'b1;
        wait_forwarded(39, 100000.0);
        send_counted(64, 12);
        send_counted(1526, 12);
        wait_stream_empty;
        wait_forwarded(41, 100000.0);
        expect_counter(0, expect_frames);
        expect_counter(1, expect_bytes);
        expect_counter(2, 2);
        expect_counter(3, 2);
        expect_counter(4, 2);
        expect_counter(5, 5);
    end
endtask

// receive clock stops inside a frame with committed frames waiting (DR-4)
task scenario_clock_stop;
    reg [31:0] status;
    integer cut_at, partial;
    begin
        start_port;
        send_counted(1526, 12);
        send_counted(64, 12);
        send_counted(300, 12);
        make_frame(1000, 0, partial);
        cut_at = stream_tail + 8 + 500;
        send_frame(partial, 12, -1);
        stop_clock_at(cut_at);

        #(2000000);
        if (port_ready || !forward_valid) begin
            errors = errors + 1;
            $display("%0t ERROR port_ready %b forward_valid %b after the stop", $time, port_ready, forward_valid);
        end
        read_counter(12, status);
        if (status !== 32'd2) begin
            errors = errors + 1;
            $display("%0t ERROR port_status %h while the clock is stopped", $time, status);
        end

        // the clock comes back while the committed frames are still waiting
        wait ($realtime >= time_stop + 1000000.0);
        restart_clock;
        send_bad(200, 0, 12, -1);
        #(5000000);
        forward_enable = 1'b1;
        wait_forwarded(3, 20000.0);
        wait_port_ready(1000000.0);
        time_ready = $realtime;
        $display("clock_stop: rejoined %0.1f us after the clock returned", (time_ready - time_return) / 1.0e6);
        if (time_ready - time_return >= 1.0e9) begin
            errors = errors + 1;
            $display("ERROR rejoin took 1 ms or more");
        end

        send_counted(64, 8);
        send_counted(1526, 8);
        send_counted(64, 8);
        wait_stream_empty;
        wait_forwarded(6, 50000.0);
        #(1000000);
        if (forward_valid) begin
            errors = errors + 1;
            $display("ERROR frame left over after the rejoin");
        end
        expect_counter(0, expect_frames);
        expect_counter(1, expect_bytes);
        expect_counter(6, 1);
        expect_counter(12, 1);
    end
endtask

// the clock comes back under back-to-back traffic, and the port rejoins on a
// frame boundary without counting the frame it cut into
task scenario_rejoin_traffic;
    integer partial, sent;
    begin
        start_port;
        forward_enable = 1'b1;
        send_counted(300, 12);
        send_counted(64, 12);
        wait_stream_empty;
        wait_forwarded(2, 20000.0);
        make_frame(1000, 0, partial);
        send_frame(partial, 12, -1);
        stop_clock_at(stream_tail - 500);
        #(1000000);
        forward_resync = 1'b1;
        restart_clock;
        sent = 0;
        time_ready = 0.0;
        while (time_ready == 0.0 || $realtime < time_ready + 5000000.0) begin
            if (port_ready && time_ready == 0.0)
                time_ready = $realtime;
            if (stream_tail - stream_head < 1000) begin
                send_good(100, 8);
                sent = sent + 1;
            end else begin
                @(posedge core_clk);
            end
        end
        wait_stream_empty;
        #(2000000);
        if (forward_resync) begin
            errors = errors + 1;
            $display("ERROR no frame taken after the rejoin");
        end
        if (forward_count != rx_expect_tail) begin
            errors = errors + 1;
            $display("ERROR %0d frames forwarded up to number %0d of %0d", forward_count, forward_count, rx_expect_tail);
        end
        $display("rejoin_traffic: rejoined %0.1f us after the clock returned, %0d frames sent meanwhile, %0d of them before the first one taken",
                 (time_ready - time_return) / 1.0e6, sent, resync_skipped);
        expect_counter(0, 2 + rx_expect_tail - 2 - resync_skipped);
        expect_counter(2, 0);
        expect_counter(3, 0);
        expect_counter(4, 0);
        expect_counter(5, 0);
        expect_counter(6, 1);
    end
endtask

// discard counts are kept in core_clk and survive a clock stop (DR-11)
task scenario_discard_counts;
    reg [31:0] value;
    begin
        start_port;
        forward_enable = 1'b1;
        send_bad(100, 1, 12, -1);
        send_bad(100, 1, 12, -1);
        send_bad(40, 0, 12, -1);
        send_bad(40, 0, 12, -1);
        send_bad(40, 0, 12, -1);
        send_bad(1600, 0, 40, -1);
        // stop just after the last discard is decided, so that its toggle
        // crosses while the receive clock is stopped
        stop_clock_at(stream_tail - 40 + 10);
        #(20000000);
        expect_counter(2, 2);
        expect_counter(3, 3);
        expect_counter(4, 1);
        expect_counter(6, 1);
        restart_clock;
        wait_port_ready(1000000.0);
        send_bad(100, 1, 12, -1);
        send_bad(40, 0, 12, -1);
        send_counted(64, 12);
        wait_stream_empty;
        wait_forwarded(1, 20000.0);
        expect_counter(2, 3);
        expect_counter(3, 4);
        expect_counter(4, 1);
        expect_counter(6, 1);

        // read and clear in the middle of 13 events in a row
        read_counter(7, value);
        @(posedge core_clk);
        forwarded_extra <= 1'b1;
        repeat (6) @(posedge core_clk);
        subtract <= 1'b1;
        subtract_index <= 4'd7;
        subtract_amount <= value;
        @(posedge core_clk);
        subtract <= 1'b0;
        repeat (6) @(posedge core_clk);
        forwarded_extra <= 1'b0;
        expect_counter(7, 13);
        read_counter(2, value);
        @(posedge core_clk);
        subtract <= 1'b1;
        subtract_index <= 4'd2;
        subtract_amount <= value;
        @(posedge core_clk);
        subtract <= 1'b0;
        expect_counter(2, 0);
        expect_counter(3, 4);
    end
endtask

// 10 and 100 Mb/s clocks are refused, and a drop to 25 MHz counts as a loss
task scenario_slow_clock;
    begin
        rx_half = 20000.0;
        rx_run = 1'b1;
        release_resets;
        watch_ready = 1'b1;
        #(150000000);
        rx_half = 200000.0;
        #(150000000);
        watch_ready = 1'b0;
        expect_counter(12, 2);
        rx_half = 4000.0;
        wait_port_ready(200000.0);
        send_counted(64, 12);
        forward_enable = 1'b1;
        wait_stream_empty;
        wait_forwarded(1, 20000.0);
        rx_half = 20000.0;
        #(100000000);
        if (port_ready) begin
            errors = errors + 1;
            $display("ERROR port still ready on a 25 MHz clock");
        end
        expect_counter(6, 1);
        expect_counter(0, 1);
    end
endtask

// gap shortening holds the transmit FIFO level with a faster partner (DR-1)
task paced_frames;
    input integer prefill;
    input integer count;
    input integer ppm;
    integer n, id;
    real start, period;
    begin
        period = 84.0 * 8000.0 / (1.0 + ppm * 1.0e-6);
        start = $realtime;
        for (n = 0; n < prefill + count; n = n + 1) begin
            make_frame(64, 0, id);
            tx_queue[tx_queue_tail] = id;
            tx_not_before[tx_queue_tail] = (n < prefill) ? 0.0 : start + (n - prefill) * period;
            tx_queue_tail = tx_queue_tail + 1;
        end
    end
endtask

task check_level;
    input integer ppm;
    begin
        if (!level_settled) begin
            errors = errors + 1;
            $display("ERROR transmit FIFO never fell below %0d words while the source ran (+%0d ppm)",
                     SHORT_GAP_LEVEL, ppm);
        end else if (level_max > SHORT_GAP_LEVEL + 16) begin
            errors = errors + 1;
            $display("ERROR transmit FIFO reached %0d words (+%0d ppm)", level_max, ppm);
        end
        $display("tx_gap: +%0d ppm, level after settling at most %0d words, gaps of 8: %0d, of 12: %0d",
                 ppm, level_max, wire_short_gaps, wire_long_gaps);
        if (wire_short_gaps == 0) begin
            errors = errors + 1;
            $display("ERROR no shortened gap was seen");
        end
        if (wire_min_gap < 8) begin
            errors = errors + 1;
            $display("ERROR transmit gap of %0d bytes", wire_min_gap);
        end
    end
endtask

task scenario_tx_gap;
    begin
        rx_run = 1'b1;
        release_resets;
        wait (tx_ready);
        paced_frames(30, 250, 200);
        wait (`TX_LEVEL >= SHORT_GAP_LEVEL);
        level_watch = 1'b1;
        wait_wire_idle;
        check_level(200);
        level_watch = 1'b0;
        level_settled = 1'b0;
        level_max = 0;
        wire_short_gaps = 0;
        wire_long_gaps = 0;
        paced_frames(30, 250, 15000);
        wait (`TX_LEVEL >= SHORT_GAP_LEVEL);
        level_watch = 1'b1;
        wait_wire_idle;
        check_level(15000);
        expect_counter(10, wire_frames);
    end
endtask

// the start threshold rides out the forwarder's pauses behind the gatherer
task scenario_tx_threshold;
    integer n, id;
    begin
        rx_run = 1'b1;
        release_resets;
        wait (tx_ready);
        tx_pause_every = START_THRESHOLD;
        tx_pause_length = 33;
        for (n = 0; n < 6; n = n + 1) begin
            make_frame(n == 3 ? 64 : 1526, 0, id);
            tx_queue[tx_queue_tail] = id;
            tx_not_before[tx_queue_tail] = 0.0;
            tx_queue_tail = tx_queue_tail + 1;
        end
        wait_wire_idle;
        tx_pause_every = 0;
        if (wire_frames != 6 || wire_aborted != 0) begin
            errors = errors + 1;
            $display("ERROR %0d frames sent, %0d cut short", wire_frames, wire_aborted);
        end
        $display("tx_threshold: %0d frames with a %0d-cycle pause after every %0d words",
                 wire_frames, 33, START_THRESHOLD);
    end
endtask

// A window read holds the read port for 33 cycles, at most once per 64-byte frame time of
// the port (672 ns), and the first pause falls right after the word that starts the frame.
// Each frame starts on an idle transmitter, 1 ns later in tx_clk than the one before.
task scenario_tx_window_reads;
    integer n, count;
    begin
        rx_run = 1'b1;
        release_resets;
        wait (tx_ready);
        count = 8;
        tx_pause_period = 672 * CORE_CLK_KHZ / 1000000;
        tx_pause_first = START_THRESHOLD;
        if (!$value$plusargs("pause=%d", tx_pause_length))
            tx_pause_length = 33;
        for (n = 0; n < count; n = n + 1) begin
            #(1000 * n);
            queue_frame(1526);
            wait_wire_idle;
        end
        if (wire_frames != count || wire_aborted != 0) begin
            errors = errors + 1;
            $display("ERROR %0d frames sent, %0d cut short", wire_frames, wire_aborted);
        end
        $display("tx_window_reads: %0d frames, %0d pauses of %0d cycles, one per %0d cycles, the first after word %0d",
                 wire_frames, tx_pauses, tx_pause_length, tx_pause_period, START_THRESHOLD - 1);
        tx_pause_period = 0;
    end
endtask

// a reset of core_clk alone and of tx_clk alone in the middle of a frame
task queue_frame;
    input integer length;
    integer id;
    begin
        make_frame(length, 0, id);
        tx_queue[tx_queue_tail] = id;
        tx_not_before[tx_queue_tail] = 0.0;
        tx_queue_tail = tx_queue_tail + 1;
    end
endtask

task cut_mid_frame;
    input integer reset_tx;
    begin
        wait (wire_state == 2 && wire_byte_count > 600);
        expect_abort = 1'b1;
        tx_queue_head = tx_queue_tail;
        tx_expect_head = tx_expect_tail;
        if (reset_tx)
            tx_reset_cycles = 6;
        else
            core_reset_cycles = 6;
        wait (tx_reset_cycles == 0 && core_reset_cycles == 0);
        wait (tx_ready);
        if (expect_abort) begin
            #(1000000);
            if (expect_abort) begin
                errors = errors + 1;
                $display("%0t ERROR the cut frame did not end with TX_ER", $time);
            end
        end
    end
endtask

task scenario_tx_reset;
    begin
        rx_run = 1'b1;
        release_resets;
        wait (tx_ready);
        queue_frame(200);
        queue_frame(1526);
        queue_frame(1526);
        queue_frame(300);
        cut_mid_frame(0);
        queue_frame(64);
        queue_frame(1526);
        wait_wire_idle;
        if (wire_frames != 3 || wire_aborted != 1) begin
            errors = errors + 1;
            $display("ERROR after the core reset: %0d frames, %0d cut", wire_frames, wire_aborted);
        end
        expect_counter(10, 2);

        queue_frame(1526);
        queue_frame(1000);
        queue_frame(80);
        cut_mid_frame(1);
        queue_frame(64);
        queue_frame(700);
        wait_wire_idle;
        if (wire_frames != 5 || wire_aborted != 2) begin
            errors = errors + 1;
            $display("ERROR after the tx reset: %0d frames, %0d cut", wire_frames, wire_aborted);
        end
        expect_counter(10, 4);

        // tx reset alone while the frame on the wire is still being copied;
        // the copy goes on and its rest must not reach the wire
        poke_after_tx_reset = 1'b0;
        tx_pause_every = 2;
        tx_pause_length = 6;
        queue_frame(1526);
        wait (wire_state == 2 && wire_byte_count > 100);
        if (!tx_writing) begin
            errors = errors + 1;
            $display("ERROR the copy was over before the reset");
        end
        expect_abort = 1'b1;
        tx_expect_head = tx_expect_tail;
        tx_reset_cycles = 6;
        wait (tx_reset_cycles == 0);
        wait (!tx_writing);
        tx_pause_every = 0;
        if (!tx_cut) begin
            errors = errors + 1;
            $display("ERROR the copy was not under way at the reset");
        end
        queue_frame(64);
        queue_frame(300);
        wait_wire_idle;
        if (wire_frames != 7 || wire_aborted != 3) begin
            errors = errors + 1;
            $display("ERROR after the reset in a copy: %0d frames, %0d cut", wire_frames, wire_aborted);
        end
        expect_counter(10, 6);

        if (first_cycle_accesses != 2) begin
            errors = errors + 1;
            $display("ERROR %0d accesses made in the first cycle after a reset", first_cycle_accesses);
        end
        $display("tx_reset: %0d frames sent, %0d cut with TX_ER, %0d writers abandoned",
                 wire_frames, wire_aborted, tx_abandoned);
    end
endtask

// a core reset alone while frames wait in the receive FIFO
task scenario_core_reset;
    integer start_count;
    begin
        start_port;
        send_counted(1526, 12);
        send_counted(64, 12);
        wait_stream_empty;
        core_reset_cycles = 6;
        wait (core_reset_cycles == 0);
        // frames committed before the reset are gone with it
        forward_count = rx_expect_tail;
        expect_frames = 0;
        expect_bytes = 0;
        wait_port_ready(200000.0);
        forward_enable = 1'b1;
        start_count = forward_count;
        send_counted(300, 12);
        send_counted(64, 8);
        wait_stream_empty;
        wait_forwarded(start_count + 2, 20000.0);
        expect_counter(0, 2);
        expect_counter(1, expect_bytes);
        if (first_cycle_accesses != 1) begin
            errors = errors + 1;
            $display("ERROR %0d accesses made in the first cycle after a reset", first_cycle_accesses);
        end
    end
endtask

task run_scenario;
    begin
        expect_frames = 0;
        expect_bytes = 0;
        if (scenario == "line_rate")
            scenario_line_rate;
        else if (scenario == "errors")
            scenario_errors;
        else if (scenario == "clock_stop")
            scenario_clock_stop;
        else if (scenario == "rejoin_traffic")
            scenario_rejoin_traffic;
        else if (scenario == "discard_counts")
            scenario_discard_counts;
        else if (scenario == "slow_clock")
            scenario_slow_clock;
        else if (scenario == "tx_gap")
            scenario_tx_gap;
        else if (scenario == "tx_threshold")
            scenario_tx_threshold;
        else if (scenario == "tx_window_reads")
            scenario_tx_window_reads;
        else if (scenario == "tx_reset")
            scenario_tx_reset;
        else if (scenario == "core_reset")
            scenario_core_reset;
        else begin
            errors = errors + 1;
            $display("ERROR unknown scenario %0s", scenario);
        end
    end
endtask
