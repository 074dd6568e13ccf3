`timescale 1ps / 1ps
`default_nettype none

// RING_READ writes around a ring flush
module flush_tb #(
    parameter integer CORE_CLK_KHZ = 0
);

    localparam integer CORE_HALF = (1_000_000_000 / (CORE_CLK_KHZ > 0 ? CORE_CLK_KHZ : 1) + 1) / 2;
    localparam integer SDRAM_HALF = 5000;
    localparam integer INIT_CYCLES = 300;
    localparam integer RECORDS = 30;
    localparam integer RECORDS_TAKEN = 21;
    localparam integer SNAP = 64;
    localparam integer RECORD_WORDS = 4 + SNAP / 4;
    localparam integer FIRST_OFFSET = -2;
    localparam integer LAST_OFFSET = 4;
    localparam integer LOST_WORDS = 4;

    // the SDRAM model reads this where nothing was written since its last power-up
    localparam [31:0] UNWRITTEN = 32'hDEADBEEF;

    localparam [1:0] KIND_READ = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_CAPTURE = 2'd3;
    localparam [23:0] STATUS = 24'h000008;
    localparam [23:0] STATUS_CLEAR = 24'h00000C;
    localparam [23:0] SNAP_LENGTH = 24'h000018;
    localparam [23:0] CAPTURE_DROPS = 24'h000030;
    localparam [23:0] RING_WRITE = 24'h000034;
    localparam [23:0] RING_READ = 24'h000038;
    localparam integer RING_FLUSHED_BIT = 8;
    localparam [31:0] CAPTURE_RESTART = 32'd1;
    localparam [31:0] CAPTURE_FETCH = 32'd2;

    reg core_clk = 1'b0, sdram_clk = 1'b0;
    always #CORE_HALF core_clk = ~core_clk;
    always #SDRAM_HALF sdram_clk = ~sdram_clk;

    reg core_reset = 1'b1, power_on_reset = 1'b1, sdram_reset = 1'b1;

    // host side of host_core, driven as qspi_slave drives it
    reg         request_toggle = 1'b0;
    reg  [1:0]  request_kind = KIND_READ;
    reg  [23:0] request_address = 24'd0;
    reg  [31:0] request_data = 32'd0;
    reg         request_clear = 1'b0;
    wire        acknowledge_toggle, response_failed, response_empty;
    wire [31:0] response_data;

    wire [31:0] ring_read, ring_write, capture_drops, capture_word, time_count;
    wire        ring_read_written, ring_flushed, capture_drop, capture_available, capture_take;
    wire [8:0]  snap_length;

    host_core u_host (
        .clk(core_clk), .reset(core_reset), .power_on_reset(power_on_reset),
        .request_toggle(request_toggle), .request_kind(request_kind), .request_address(request_address),
        .request_data(request_data), .request_clear(request_clear), .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data), .response_failed(response_failed), .response_empty(response_empty),
        .core_running(),
        .counter_read_index(), .counter_read_value(256'd0), .counter_subtract(), .counter_subtract_index(),
        .counter_subtract_amount(),
        .statistics_read_request(), .statistics_read_rule(), .statistics_read_word(), .statistics_read_valid(1'b0),
        .statistics_read_value(32'd0), .statistics_subtract(), .statistics_subtract_rule(),
        .statistics_subtract_word(), .statistics_subtract_amount(),
        .mdio_start(), .mdio_read(), .mdio_phy_address(), .mdio_register_address(), .mdio_write_data(),
        .mdio_busy(1'b0), .mdio_read_data(16'd0), .phy_int_n(2'b11),
        .ecc_corrected(2'b00), .ecc_double(2'b00),
        .capture_drop(capture_drop), .ring_flushed(ring_flushed), .capture_drops(capture_drops),
        .ring_write(ring_write), .ring_read(ring_read), .ring_read_written(ring_read_written),
        .capture_available(capture_available), .capture_word(capture_word), .capture_take(capture_take),
        .snap_length(snap_length), .time_count(time_count),
        .lane0_bank_busy(2'b00), .lane1_bank_busy(2'b00),
        .node_write(), .node_index(), .node_record(), .profile_write(), .profile_index(), .profile_record(),
        .action_write(), .action_index(), .action_record(), .entry_write(), .entry_index(), .entry_record(),
        .write_bank(), .active_bank(), .tables_valid(), .host_irq_n()
    );

    reg  [1:0]   verdict_valid = 2'b00;
    reg  [45:0]  verdict_token = 46'd0;
    reg  [3:0]   verdict_kind = 4'd0;
    reg  [7:0]   verdict_action = 8'd0;
    reg  [21:0]  verdict_rule = 22'd0;
    reg  [5:0]   verdict_exc = 6'd0;
    wire [1:0]   window_read;
    wire [7:0]   window_slot;
    wire [9:0]   window_index;
    reg  [127:0] window_data;
    wire [31:0]  capture_free;

    wire         request_valid, request_ready, request_write, write_next, read_valid, initialized;
    wire [23:0]  sdram_address;
    wire [31:0]  write_data, read_data;
    wire [3:0]   write_mask;

    capture_path dut (
        .core_clk(core_clk), .core_reset(core_reset), .power_on_reset(power_on_reset),
        .sdram_clk(sdram_clk), .sdram_reset(sdram_reset),
        .verdict_valid(verdict_valid), .verdict_token(verdict_token), .verdict_kind(verdict_kind),
        .verdict_action(verdict_action), .verdict_rule(verdict_rule), .verdict_exc(verdict_exc),
        .window_read(window_read), .window_slot(window_slot), .window_index(window_index),
        .window_data(window_data), .capture_free(capture_free),
        .snap_length(snap_length), .time_count(time_count), .ring_read(ring_read),
        .ring_read_written(ring_read_written), .capture_drop(capture_drop), .ring_flushed(ring_flushed),
        .capture_drops(capture_drops), .ring_write(ring_write), .capture_available(capture_available),
        .capture_word(capture_word), .capture_take(capture_take),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(sdram_address), .write_next(write_next), .write_data(write_data),
        .write_mask(write_mask), .read_valid(read_valid), .read_data(read_data), .initialized(initialized)
    );

    // controller, pin stage and SDRAM model as in the controller's unit test
    localparam integer CAPTURE_LAG_PS = 9_000;
    localparam integer BOARD_PS = 3_500;

    reg capture_clk = 1'b0;
    initial begin
        #((SDRAM_HALF + CAPTURE_LAG_PS) % (2 * SDRAM_HALF));
        forever begin
            capture_clk = ~capture_clk;
            #(SDRAM_HALF);
        end
    end

    wire        io_cke, io_drive;
    wire [3:0]  io_command;
    wire [1:0]  io_bank;
    wire [12:0] io_address;
    wire [3:0]  io_mask;
    wire [31:0] io_write_data, io_read_data;
    wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq;

    sdram_controller #(.POWER_UP_CYCLES(INIT_CYCLES)) u_controller (
        .clk(sdram_clk), .reset(sdram_reset),
        .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
        .request_address(sdram_address), .write_next(write_next), .write_data(write_data),
        .write_mask(write_mask), .read_valid(read_valid), .read_data(read_data),
        .initialized(initialized),
        .io_cke(io_cke), .io_command(io_command), .io_bank(io_bank), .io_address(io_address),
        .io_mask(io_mask), .io_write_data(io_write_data), .io_drive(io_drive),
        .io_read_data(io_read_data)
    );

    sdram_io u_io (
        .clk(sdram_clk), .capture_clk(capture_clk), .reset(sdram_reset),
        .io_cke(io_cke), .io_command(io_command), .io_bank(io_bank), .io_address(io_address),
        .io_mask(io_mask), .io_write_data(io_write_data), .io_drive(io_drive),
        .io_read_data(io_read_data),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
        .sdram_dqm(pin_dqm), .sdram_dq(pin_dq)
    );

    wire board_clk;
    assign #(BOARD_PS) board_clk = pin_clk;

    sdram_model #(.POWER_UP_PS(longint'(INIT_CYCLES) * 2 * SDRAM_HALF)) u_model (
        .clk(board_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
        .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq(pin_dq)
    );

    integer errors = 0;
    string  scenario = "setup";
    task automatic fail(input string message);
        if (errors < 40)
            $display("ERROR %0t, %s: %s", $time, scenario, message);
        errors++;
    endtask

    longint core_cycle = 0;
    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // window rings and slot ownership
    reg [63:0] window [0:1][0:15][0:31];
    bit        held [0:1][0:15];

    always @(posedge core_clk)
        for (int l = 0; l < 2; l++) begin
            window_data[64*l +: 64] <= window[l][window_slot[4*l +: 4]][window_index[5*l +: 5]];
            if (window_read[l] && !held[l][window_slot[4*l +: 4]])
                fail($sformatf("lane %0d reads released slot %0d", l, window_slot[4*l +: 4]));
            for (int s = 0; s < 16; s++)
                if (capture_free[16*l + s]) begin
                    if (!held[l][s])
                        fail($sformatf("lane %0d slot %0d released while not held", l, s));
                    held[l][s] = 0;
                end
        end

    // expected records by verdict time and lane
    int unsigned expected [longint][$];
    integer      captures = 0;

    function automatic longint key_of(input int unsigned time_word, input int lane);
        return {31'd0, time_word, lane[0]};
    endfunction

    task automatic give_verdict(input int lane, input int length);
        int slot = -1;
        int window_length, captured_length;
        int unsigned words[$];
        reg [22:0] token;
        reg [3:0] action;
        reg [10:0] rule;
        reg [1:0] kind;
        reg [2:0] exc;
        while (slot < 0) begin
            for (int s = 0; s < 16; s++)
                if (!held[lane][s] && slot < 0)
                    slot = s;
            if (slot < 0) begin
                @(posedge core_clk);
                #1;
            end
        end
        for (int beat = 0; beat < 32; beat++)
            window[lane][slot][beat] = {$urandom, $urandom};
        held[lane][slot] = 1;
        rule = 11'($urandom);
        kind = 2'($urandom_range(0, 2));
        exc = kind == 2 ? 3'($urandom_range(1, 4)) : 3'd0;
        action = {2'b00, 1'b1, 1'($urandom)};
        token = {3'(4 * lane + $urandom_range(0, 3)), 4'($urandom), 4'(slot), 1'($urandom), 11'(length)};
        verdict_valid[lane] = 1'b1;
        verdict_token[23*lane +: 23] = token;
        verdict_action[4*lane +: 4] = action;
        verdict_kind[2*lane +: 2] = kind;
        verdict_rule[11*lane +: 11] = rule;
        verdict_exc[3*lane +: 3] = exc;
        captures++;

        window_length = length - 4 > 256 ? 256 : length - 4;
        captured_length = snap_length < window_length ? snap_length : window_length;
        words.push_back({8'hC5, token[22:20], action, kind, exc, 1'b0, rule});
        words.push_back(time_count);
        words.push_back({5'd0, 11'(length), 7'd0, 9'(captured_length)});
        words.push_back(32'd0);
        for (int w = 0; w < (captured_length + 3) / 4; w++) begin
            int unsigned value = 0;
            for (int k = 0; k < 4; k++) begin
                int index = 4 * w + k;
                byte unsigned data = index < captured_length ? window[lane][slot][index / 8][8 * (index % 8) +: 8] : 8'd0;
                value = (value << 8) | data;
            end
            words.push_back(value);
        end
        expected[key_of(time_count, lane)] = words;
    endtask

    // capture verdicts on alternate lanes, one every six cycles
    task automatic offer(input int count);
        for (int n = 0; n < count; n++) begin
            @(posedge core_clk);
            #1;
            give_verdict(n % 2, $urandom_range(100, 400));
            @(posedge core_clk);
            #1;
            verdict_valid = 2'b00;
            repeat (4) @(posedge core_clk);
        end
        #1;
    endtask

    // ring words as the controller takes them; the SDRAM model loses its contents in a reset
    int unsigned memory [int unsigned];
    int unsigned write_bases[$];
    int          taken_slot = 0;

    always @(posedge sdram_clk)
        if (sdram_reset) begin
            memory.delete();
            write_bases.delete();
            taken_slot = 0;
        end else begin
            if (request_valid && request_ready && request_write)
                write_bases.push_back({8'd0, sdram_address});
            if (write_next) begin
                if (write_bases.size() == 0)
                    fail("write word without a write request");
                else if (write_mask == 4'b0000)
                    memory[(write_bases[0] + taken_slot) & 32'hFFFFFF] = write_data;
                taken_slot++;
                if (taken_slot == 8) begin
                    taken_slot = 0;
                    void'(write_bases.pop_front());
                end
            end
        end

    function automatic int unsigned ring_word(input int unsigned position);
        return memory.exists(position) ? memory[position] : UNWRITTEN;
    endfunction

    // No record may be accepted beyond the free ring space. The decision sees a RING_READ
    // write one cycle late, so the value of either cycle is allowed.
    int unsigned reserved = 0;
    reg [31:0]   ring_read_before = 32'd0;
    integer      accepted = 0;

    always @(posedge core_clk) begin
        if (dut.u_core.pointer_reset)
            reserved = 0;
        else if (dut.u_core.accept) begin
            int unsigned words, free_now, free_before;
            words = dut.u_core.stage_words[dut.u_core.pick];
            free_now = (ring_read[25:2] - reserved - 1) & 32'hFFFFFF;
            free_before = (ring_read_before[25:2] - reserved - 1) & 32'hFFFFFF;
            if (words > free_now && words > free_before)
                fail($sformatf("record of %0d words accepted at ring word %h with RING_READ %h, free space %0d words",
                               words, reserved, ring_read, free_now > free_before ? free_now : free_before));
            reserved = (reserved + words) & 32'hFFFFFF;
            accepted++;
        end
        ring_read_before <= ring_read;
    end

    // one request on the channel of qspi_slave
    task automatic request(input [1:0] kind, input [23:0] address, input [31:0] data, input bit clear,
                           output [31:0] value, output bit empty, output bit failed);
        @(posedge core_clk);
        #1;
        request_kind = kind;
        request_address = address;
        request_data = data;
        request_clear = clear;
        request_toggle = ~request_toggle;
        wait (acknowledge_toggle == request_toggle);
        #1;
        value = response_data;
        empty = response_empty;
        failed = response_failed;
        if (failed)
            fail($sformatf("request to %h failed", address));
    endtask

    task automatic register_write(input [23:0] address, input [31:0] data);
        reg [31:0] value;
        bit empty, failed;
        request(KIND_WRITE, address, data, 1'b0, value, empty, failed);
    endtask

    task automatic register_read(input [23:0] address, output [31:0] value);
        bit empty, failed;
        request(KIND_READ, address, 32'd0, 1'b0, value, empty, failed);
    endtask

    // host reader: every capture word must be the ring word at its position, and records
    // are checked against the verdicts that asked for them
    int unsigned host_position = 0;
    int unsigned host_words[$];
    int unsigned next_sequence = 0;
    integer      found = 0;

    task automatic host_restart(input int unsigned position);
        register_write(RING_READ, {6'd0, position[23:0], 2'b00});
        host_position = position;
        host_words.delete();
    endtask

    task automatic check_record();
        longint key;
        key = key_of(host_words[1], host_words[0][23]);
        if (host_words[3] != next_sequence)
            fail($sformatf("record at ring word %h has sequence %0d, want %0d", host_position - host_words.size(),
                           host_words[3], next_sequence));
        next_sequence = host_words[3] + 1;
        if (!expected.exists(key))
            fail($sformatf("record of time %0d was never asked for", host_words[1]));
        else begin
            expected[key][3] = host_words[3];
            if (expected[key].size() != host_words.size())
                fail($sformatf("record of %0d words, want %0d", host_words.size(), expected[key].size()));
            else
                for (int w = 0; w < host_words.size(); w++)
                    if (host_words[w] != expected[key][w])
                        fail($sformatf("record word %0d is %h, want %h", w, host_words[w], expected[key][w]));
            expected.delete(key);
            found++;
        end
    endtask

    // One capture transaction of up to count words, as qspi_slave issues it. The request of each
    // word after the first confirms the word before, and a framed read ends at a record boundary.
    task automatic capture_read(input int count, input bit framed, output int taken);
        reg [31:0] value;
        bit empty, failed;
        taken = 0;
        for (int k = 0; k <= count; k++) begin
            if (k == count) begin
                request(KIND_CAPTURE, 24'd0, CAPTURE_FETCH, 1'b1, value, empty, failed);
                break;
            end
            request(KIND_CAPTURE, 24'd0, k == 0 ? CAPTURE_RESTART | CAPTURE_FETCH : CAPTURE_FETCH, k != 0,
                    value, empty, failed);
            if (empty || failed)
                break;
            taken++;
            if (value != ring_word(host_position)) begin
                string match = "";
                foreach (memory[p])
                    if (memory[p] == value && match == "")
                        match = $sformatf(", equal to the ring word at %h", p);
                fail($sformatf("capture word %h at ring word %h, which holds %h%s", value, host_position,
                               ring_word(host_position), match));
            end
            host_position = (host_position + 1) & 32'hFFFFFF;
            if (framed) begin
                host_words.push_back(value);
                if (host_words.size() == 1 && value[31:24] != 8'hC5)
                    fail($sformatf("capture word %h at ring word %h does not start a record", value,
                                   host_position - 1));
                if (host_words.size() >= 4 && host_words.size() == 4 + (host_words[2][8:0] + 3) / 4) begin
                    check_record();
                    host_words.delete();
                    request(KIND_CAPTURE, 24'd0, 32'd0, 1'b1, value, empty, failed);
                    break;
                end
            end
        end
    endtask

    // takes whole records until count are complete, moving RING_READ after each but the last
    task automatic take_records(input int count, input bit write_last);
        int taken;
        int done = 0;
        int idle = 0;
        while (done < count && idle < 4000) begin
            int found_earlier = found;
            capture_read(8, 1'b1, taken);
            if (found != found_earlier) begin
                done += found - found_earlier;
                if (done < count || write_last)
                    host_restart(host_position);
            end
            idle = taken == 0 ? idle + 1 : 0;
        end
        if (done < count)
            fail($sformatf("%0d records of %0d read back", done, count));
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic wait_ring_write(input int unsigned position);
        int guard = 0;
        while (ring_write != {6'd0, position[23:0], 2'b00} && guard < 20000) begin
            settle(1);
            guard++;
        end
        if (guard == 20000)
            fail($sformatf("RING_WRITE %h, want %h", ring_write, position * 4));
    endtask

    task automatic wait_quiet();
        int quiet = 0;
        reg [31:0] last = 32'hFFFFFFFF;
        while (quiet < 300) begin
            settle(1);
            quiet = ring_write == last ? quiet + 1 : 0;
            last = ring_write;
        end
    endtask

    // cycles of the RING_READ write (one before ring_read_written) and of the ring_flushed pulse
    longint write_cycle = -1, flush_cycle = -1;
    integer flushes = 0;
    always @(posedge core_clk) begin
        if (ring_read_written)
            write_cycle <= core_cycle - 1;
        if (ring_flushed) begin
            flush_cycle <= core_cycle;
            flushes++;
        end
    end

    task automatic wait_cycle(input longint cycle);
        if (core_cycle > cycle)
            fail($sformatf("cycle %0d has passed", cycle));
        while (core_cycle < cycle) begin
            @(posedge core_clk);
            #1;
        end
    endtask

    // a RING_READ write sent in the current cycle, not at the next edge as request sends it
    task automatic send_ring_read(input int unsigned value);
        request_kind = KIND_WRITE;
        request_address = RING_READ;
        request_data = value;
        request_clear = 1'b0;
        request_toggle = ~request_toggle;
        wait (acknowledge_toggle == request_toggle);
    endtask

    // SDRAM reset released in cycle release_cycle, and a RING_READ write sent in cycle start
    task automatic reset_and_write(input longint release_cycle, input longint start, input int unsigned value);
        sdram_reset = 1'b1;
        fork
            begin
                wait_cycle(release_cycle);
                sdram_reset = 1'b0;
            end
            if (start >= 0) begin
                wait_cycle(start);
                send_ring_read(value);
            end
        join
        wait (initialized);
        settle(20);
    endtask

    longint write_lag, flush_lag;
    string  results[$];

    task automatic round(input int offset);
        int unsigned start, stale, want_read, seen_read, taken, lost_words, drops_before, found_before, captures_before;
        longint release_cycle, flush_pulse, write_placed;
        reg [31:0] value;
        bit cleared = offset <= 0;
        int errors_before = errors;
        scenario = $sformatf("offset %0d", offset);

        // records in the ring, all but the last taken one acknowledged in RING_READ
        start = host_position;
        offer(RECORDS);
        wait_ring_write(start + RECORDS * RECORD_WORDS);
        take_records(RECORDS_TAKEN, 1'b0);
        stale = host_position;

        // the host moves RING_READ past its last record as the flush arrives
        release_cycle = core_cycle + 40;
        reset_and_write(release_cycle, release_cycle + flush_lag + offset - write_lag, stale * 4);
        flush_pulse = flush_cycle;
        write_placed = write_cycle;
        if (flush_cycle != release_cycle + flush_lag || write_cycle - flush_cycle != offset)
            fail($sformatf("write placed %0d cycles from the flush, pulse %0d cycles after the release",
                           write_cycle - flush_cycle, flush_cycle - release_cycle));

        want_read = cleared ? 0 : stale;
        register_read(RING_READ, value);
        seen_read = value;
        if (value != want_read * 4)
            fail($sformatf("RING_READ %h, want %h", value, want_read * 4));
        register_read(RING_WRITE, value);
        if (value != 0)
            fail($sformatf("RING_WRITE %h after the flush", value));
        register_read(STATUS, value);
        if (!value[RING_FLUSHED_BIT])
            fail("ring_flushed not set");
        register_write(STATUS_CLEAR, 32'h300);
        expected.delete();
        next_sequence = 0;
        host_position = want_read;
        host_words.delete();

        // records after the flush, within the room that RING_READ leaves
        drops_before = capture_drops;
        found_before = found;
        captures_before = captures;
        offer(stale / RECORD_WORDS + 4);
        wait_quiet();
        if (cleared) begin
            if (capture_drops != drops_before)
                fail($sformatf("%0d drops after the flush", capture_drops - drops_before));
        end else begin
            if (ring_write / 4 > stale - 1)
                fail($sformatf("RING_WRITE %h beyond RING_READ %h", ring_write, stale * 4));
            if (capture_drops == drops_before)
                fail("no record held back by the room that RING_READ leaves");

            // RING_READ is outside the filled part, so the buffer reads words that the reset
            // has lost, and the host then starts again at 0
            lost_words = 0;
            for (int attempt = 0; attempt < 1000 && lost_words < LOST_WORDS; attempt++) begin
                capture_read(LOST_WORDS - lost_words, 1'b0, taken);
                lost_words += taken;
            end
            if (lost_words != LOST_WORDS)
                fail($sformatf("%0d capture words from ring word %h, want %0d", lost_words, stale,
                               LOST_WORDS));
            host_restart(0);
        end
        take_records(captures - captures_before - (capture_drops - drops_before), 1'b1);
        if (found - found_before + capture_drops - drops_before != captures - captures_before)
            fail($sformatf("%0d records and %0d drops of %0d captures", found - found_before,
                           capture_drops - drops_before, captures - captures_before));
        if (host_position * 4 != ring_write)
            fail($sformatf("host at %h, RING_WRITE %h", host_position * 4, ring_write));
        results.push_back($sformatf("offset %2d: pulse in cycle %0d, write in %0d, RING_READ %h (want %h), %0d records read, %0d dropped: %s",
                                    offset, flush_pulse, write_placed, seen_read, want_read * 4, found - found_before,
                                    capture_drops - drops_before, errors == errors_before ? "pass" : "FAIL"));
    endtask

    initial begin
        if (CORE_CLK_KHZ <= 0) begin
            $display("FAIL flush_tb: no core clock given");
            $finish;
        end
        $display("core_clk %0d kHz", CORE_CLK_KHZ);
        void'($urandom(11));
        settle(5);
        power_on_reset = 1'b0;
        core_reset = 1'b0;
        sdram_reset = 1'b0;
        register_write(SNAP_LENGTH, SNAP);
        wait (initialized);
        settle(20);

        // lags of the bench's write and of the flush, from a reset with no write near it
        begin
            longint toggle_cycle, release_cycle;
            release_cycle = core_cycle + 40;
            reset_and_write(release_cycle, -1, 0);
            flush_lag = flush_cycle - release_cycle;
            wait_cycle(core_cycle + 2);
            toggle_cycle = core_cycle;
            send_ring_read(0);
            settle(2);
            write_lag = write_cycle - toggle_cycle;
            register_write(STATUS_CLEAR, 32'h300);
            if (flushes != 1 || flush_lag < 1 || write_lag < 1)
                fail($sformatf("%0d flushes, flush %0d cycles after the release, write %0d after its toggle",
                               flushes, flush_lag, write_lag));
            $display("flush %0d cycles after the SDRAM reset is released, write %0d cycles after its request",
                     flush_lag, write_lag);
        end

        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
            round(offset);

        foreach (results[n])
            $display("%s", results[n]);
        $display("%0d captures, %0d accepted, %0d records checked, %0d drops, %0d flushes", captures, accepted, found,
                 capture_drops, flushes);
        if (errors == 0)
            $display("PASS flush_tb");
        else
            $display("FAIL flush_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000_000;
        $display("FAIL flush_tb: time-out");
        $finish;
    end

endmodule

`default_nettype wire
