`timescale 1ps / 1ps
`default_nettype none

// capture path against its own record model, a window ring per lane and an SDRAM stand-in
module capture_tb #(
    parameter bit REAL_SDRAM = 1'b0,
    parameter integer CORE_CLK_KHZ = 0
);

    localparam integer CORE_HALF = (1_000_000_000 / (CORE_CLK_KHZ > 0 ? CORE_CLK_KHZ : 1) + 1) / 2;
    localparam integer SDRAM_HALF = 5000;
    localparam integer RELEASE_BOUND = 560;
    localparam integer INIT_CYCLES = 300;
    localparam integer REFRESH_INTERVAL = 750;
    localparam integer REFRESH_COST = 12;
    localparam integer EFFICIENCY_CLOCKS = 15000;
    localparam integer RING_FULL_WORDS = 1000;
    // the host takes a 4-word record over QSPI every 1,640 ns
    localparam integer QSPI_RECORD_CYCLES = (1640 * CORE_CLK_KHZ + 999_999) / 1_000_000;
    localparam integer READ_COST = 9;
    localparam int     MEASURED_SNAP [6] = '{0, 4, 16, 32, 64, 0};

    reg core_clk = 1'b0, sdram_clk = 1'b0;
    always #CORE_HALF core_clk = ~core_clk;
    always #SDRAM_HALF sdram_clk = ~sdram_clk;

    reg core_reset = 1'b1, power_on_reset = 1'b1, sdram_reset = 1'b1;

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

    reg  [8:0]   snap_length = 9'd256;
    reg  [31:0]  time_count = 32'd0;
    reg  [31:0]  ring_read = 32'd0;
    reg          ring_read_written = 1'b0;
    wire         capture_drop, ring_flushed, capture_available;
    wire [31:0]  capture_drops, ring_write, capture_word;
    reg          capture_take = 1'b0;

    wire         request_valid, request_write;
    wire         request_ready;
    wire [23:0]  request_address;
    wire         write_next;
    wire [31:0]  write_data;
    wire [3:0]   write_mask;
    wire         read_valid;
    wire [31:0]  read_data;
    wire         initialized;

    capture_path dut (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .power_on_reset(power_on_reset),
        .sdram_clk(sdram_clk),
        .sdram_reset(sdram_reset),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .window_read(window_read),
        .window_slot(window_slot),
        .window_index(window_index),
        .window_data(window_data),
        .capture_free(capture_free),
        .snap_length(snap_length),
        .time_count(time_count),
        .ring_read(ring_read),
        .ring_read_written(ring_read_written),
        .capture_drop(capture_drop),
        .ring_flushed(ring_flushed),
        .capture_drops(capture_drops),
        .ring_write(ring_write),
        .capture_available(capture_available),
        .capture_word(capture_word),
        .capture_take(capture_take),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_write(request_write),
        .request_address(request_address),
        .write_next(write_next),
        .write_data(write_data),
        .write_mask(write_mask),
        .read_valid(read_valid),
        .read_data(read_data),
        .initialized(initialized)
    );

    int seed = 1;
    int wait_longest = 5;
    int ready_odds = 7;
    int flood_shortest = 260;

    integer errors = 0;
    task automatic fail(input string message);
        if (errors < 20)
            $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    // window rings: contents per lane and slot, and slot ownership
    reg [63:0] window [0:1][0:15][0:31];
    bit        held [0:1][0:15];
    bit        captured_slot [0:1][0:15];
    longint    verdict_cycle [0:1][0:15];
    longint    core_cycle = 0;
    integer    worst_release = 0;

    // an SDRAM reset holds both lanes' published write pointers at zero, so that no entry
    // written before it can be published after it
    always @(posedge core_clk)
        if (dut.u_core.pointer_reset && (dut.u_core.write_gray != 20'd0 || dut.u_core.published[0] != 10'd0
                                         || dut.u_core.published[1] != 10'd0))
            fail($sformatf("write pointers %h, %h and %h kept while the SDRAM side is in reset", dut.u_core.write_gray,
                           dut.u_core.published[0], dut.u_core.published[1]));

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        time_count <= time_count + 1;
        for (int l = 0; l < 2; l++) begin
            window_data[64*l +: 64] <= window[l][window_slot[4*l +: 4]][window_index[5*l +: 5]];
            if (window_read[l] && !held[l][window_slot[4*l +: 4]])
                fail($sformatf("lane %0d reads released slot %0d", l, window_slot[4*l +: 4]));
            for (int s = 0; s < 16; s++)
                if (capture_free[16*l + s]) begin
                    if (!held[l][s] || !captured_slot[l][s])
                        fail($sformatf("lane %0d slot %0d released while not held for capture", l, s));
                    if (core_cycle - verdict_cycle[l][s] > worst_release)
                        worst_release = int'(core_cycle - verdict_cycle[l][s]);
                    held[l][s] = 0;
                end
        end
    end

    // expected records, keyed by verdict time and lane
    typedef struct {
        int unsigned words[$];
        bit          seen;
        bit          before_flush;
    } record_t;
    record_t expected [longint];
    integer  issued = 0, captures = 0, found = 0;

    function automatic longint key_of(input int unsigned time_word, input int lane);
        return {31'd0, time_word, lane[0]};
    endfunction

    // one verdict on a lane, with its window written first
    task automatic give_verdict(input int lane, input bit capture, input int length);
        int slot = -1;
        int window_length, captured_length;
        int unsigned header0, words[$];
        reg [22:0] token;
        reg [3:0] action;
        reg [10:0] rule;
        reg [1:0] kind;
        reg [2:0] exc;
        for (int s = 0; s < 16; s++)
            if (!held[lane][s] && slot < 0)
                slot = s;
        if (slot < 0)
            return;
        for (int beat = 0; beat < 32; beat++)
            window[lane][slot][beat] = {$urandom, $urandom};
        held[lane][slot] = 1;
        captured_slot[lane][slot] = capture;
        verdict_cycle[lane][slot] = core_cycle;
        rule = 11'($urandom);
        kind = 2'($urandom_range(0, 2));
        exc = kind == 2 ? 3'($urandom_range(1, 4)) : 3'd0;
        action = {2'b00, capture, 1'($urandom)};
        token = {3'(4 * lane + $urandom_range(0, 3)), 4'($urandom), 4'(slot), 1'($urandom), 11'(length)};
        verdict_valid[lane] = 1'b1;
        verdict_token[23*lane +: 23] = token;
        verdict_action[4*lane +: 4] = action;
        verdict_kind[2*lane +: 2] = kind;
        verdict_rule[11*lane +: 11] = rule;
        verdict_exc[3*lane +: 3] = exc;
        issued++;
        if (!capture) begin
            held[lane][slot] = 0;
            return;
        end
        captures++;

        // the record of the Data formats chapter, from the bench's own window copy
        window_length = length - 4 > 256 ? 256 : length - 4;
        captured_length = snap_length < window_length ? snap_length : window_length;
        header0 = {8'hC5, token[22:20], action, kind, exc, 1'b0, rule};
        words.push_back(header0);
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
        expected[key_of(time_count, lane)] = '{words, 1'b0, 1'b0};
    endtask

    // ring words as the controller takes them, in request order
    int unsigned memory [int unsigned];
    int unsigned write_bases[$];
    int          taken_slot = 0;

    always @(posedge sdram_clk) begin
        if (sdram_reset) begin
            write_bases.delete();
            taken_slot = 0;
        end else begin
            if (request_valid && request_ready) begin
                if (request_address[2:0] != 3'd0)
                    fail("burst address not aligned");
                if (request_write)
                    write_bases.push_back({8'd0, request_address});
            end
            if (write_next) begin
                if (write_bases.size() == 0)
                    fail("write word without a write request");
                else if (write_mask != 4'b1111) begin
                    if (write_mask != 4'b0000)
                        fail("partial word mask");
                    memory[(write_bases[0] + taken_slot) & 32'hFFFFFF] = write_data;
                end
                taken_slot++;
                if (taken_slot == 8) begin
                    taken_slot = 0;
                    void'(write_bases.pop_front());
                end
            end
        end
    end

    // A read is raised from a copy of the read condition a clock old, so the condition itself
    // is checked in the clock of every raise.
    longint reads_raised = 0;

    wire [23:0] words_to_fetch = dut.u_sdram.ring_write - dut.u_sdram.fetch;

    always @(posedge sdram_clk)
        if (!sdram_reset && dut.u_sdram.raise_read) begin
            reads_raised++;
            if (words_to_fetch == 24'd0 || dut.u_sdram.buffer_count > 5'd8)
                fail($sformatf("read raised with %0d ring words to fetch and %0d buffered", words_to_fetch,
                               dut.u_sdram.buffer_count));
        end

    // bus words and refreshes for the efficiency figure
    longint sdram_cycle = 0, bus_words = 0, write_words = 0, refreshes = 0, read_bursts = 0;

    generate
        if (REAL_SDRAM) begin : real_sdram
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
                .request_address(request_address), .write_next(write_next), .write_data(write_data),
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

            always @(posedge sdram_clk) begin
                sdram_cycle <= sdram_cycle + 1;
                bus_words <= bus_words + (write_next && write_mask == 4'b0000 ? 1 : 0) + (read_valid ? 1 : 0);
                write_words <= write_words + (write_next && write_mask == 4'b0000 ? 1 : 0);
                read_bursts <= read_bursts + (request_valid && request_ready && !request_write ? 1 : 0);
                if (io_command == 4'b0001)
                    refreshes <= refreshes + 1;
            end
        end else begin : stand_in
            // serves bursts after a random wait and withholds request_ready at random
            reg          ready = 1'b0, next = 1'b0, valid = 1'b0, done = 1'b0;
            reg  [31:0]  data = 32'd0;
            int          count = 0;
            int unsigned burst_base;
            bit          burst_write;
            int          burst_wait, burst_slot = 0;
            enum {SDRAM_IDLE, SDRAM_WAIT, SDRAM_DATA} sdram_state = SDRAM_IDLE;

            assign request_ready = ready;
            assign write_next = next;
            assign read_valid = valid;
            assign read_data = data;
            assign initialized = done;

            always @(posedge sdram_clk) begin
                next <= 1'b0;
                valid <= 1'b0;
                if (sdram_reset) begin
                    done <= 1'b0;
                    ready <= 1'b0;
                    count = 0;
                    sdram_state = SDRAM_IDLE;
                end else begin
                    count++;
                    if (count == INIT_CYCLES)
                        done <= 1'b1;
                    case (sdram_state)
                        SDRAM_IDLE: begin
                            ready <= done && $urandom_range(0, ready_odds) != 0;
                            if (request_valid && ready) begin
                                burst_base = {8'd0, request_address};
                                burst_write = request_write;
                                burst_wait = $urandom_range(1, wait_longest);
                                ready <= 1'b0;
                                sdram_state = SDRAM_WAIT;
                            end
                        end
                        SDRAM_WAIT: begin
                            burst_wait--;
                            if (burst_wait == 0) begin
                                sdram_state = SDRAM_DATA;
                                burst_slot = 0;
                            end
                        end
                        default: begin
                            if (burst_write)
                                next <= 1'b1;
                            else begin
                                valid <= 1'b1;
                                data <= memory.exists(burst_base + burst_slot) ? memory[burst_base + burst_slot]
                                                                               : 32'hDEAD0000 + burst_slot;
                            end
                            burst_slot++;
                            if (burst_slot == 8)
                                sdram_state = SDRAM_IDLE;
                        end
                    endcase
                end
            end
        end
    endgenerate

    // RING_WRITE must fall on record boundaries, with every word of the records before it written
    int unsigned boundary = 0;
    int unsigned last_ring_write = 0;
    always @(posedge core_clk) begin
        if (ring_write != last_ring_write) begin
            int unsigned target;
            target = ring_write >> 2;
            if (ring_write == 0)
                boundary = 0;
            else begin
                int guard;
                guard = 0;
                while (boundary != target && guard < 1000) begin
                    int unsigned header2;
                    if (!memory.exists(boundary) || memory[boundary][31:24] != 8'hC5) begin
                        fail($sformatf("RING_WRITE %h: no record header at word %h", ring_write, boundary));
                        break;
                    end
                    header2 = memory[boundary + 2];
                    boundary += 4 + (header2[8:0] + 3) / 4;
                    guard++;
                end
                if (boundary != target)
                    fail($sformatf("RING_WRITE %h is not a record boundary (%h: %h %h %h %h)", ring_write, boundary,
                                   memory[boundary], memory[boundary + 1], memory[boundary + 2], memory[boundary + 3]));
            end
            last_ring_write = ring_write;
        end
    end

    // host: takes words from RING_READ on, checks each record, then moves RING_READ past it
    int unsigned host_position = 0;
    int unsigned host_words[$];
    int unsigned next_sequence = 0;
    bit host_reading = 1'b1;

    // a record started at most every host_record_cycles core cycles, as over QSPI
    int     host_record_cycles = 0;
    longint host_record_start = 0, host_next_record = 0;

    bit          restart_request = 1'b0;
    int unsigned restart_position;

    task automatic host_restart(input int unsigned position);
        restart_position = position;
        restart_request = 1'b1;
        @(posedge core_clk);
        #1;
    endtask

    task automatic check_record();
        longint key;
        int lane = host_words[0][23];
        key = key_of(host_words[1], lane);
        if (host_words[3] != next_sequence)
            fail($sformatf("sequence %0d, want %0d", host_words[3], next_sequence));
        next_sequence = host_words[3] + 1;
        if (!expected.exists(key))
            fail($sformatf("record of time %0d lane %0d was never asked for", host_words[1], lane));
        else begin
            if (expected[key].seen)
                fail("record written twice");
            expected[key].seen = 1'b1;
            expected[key].words[3] = host_words[3];
            if (expected[key].words.size() != host_words.size())
                fail($sformatf("record of %0d words, want %0d", host_words.size(), expected[key].words.size()));
            else
                for (int w = 0; w < host_words.size(); w++)
                    if (host_words[w] != expected[key].words[w])
                        fail($sformatf("record word %0d is %h, want %h", w, host_words[w], expected[key].words[w]));
            found++;
        end
    endtask

    always @(posedge core_clk) begin
        capture_take <= 1'b0;
        ring_read_written <= 1'b0;
        if (restart_request) begin
            restart_request = 1'b0;
            host_position = restart_position;
            host_words.delete();
            ring_read <= {6'd0, restart_position[23:0], 2'b00};
            ring_read_written <= 1'b1;
        end else if (host_reading && capture_available && !capture_take && !ring_read_written && !core_reset
                     && (host_words.size() != 0 || core_cycle >= host_next_record)) begin
            capture_take <= 1'b1;
            if (host_words.size() == 0)
                host_record_start = core_cycle;
            if (!memory.exists(host_position) || memory[host_position] != capture_word)
                fail($sformatf("capture word %h at %h, ring holds %h", capture_word, host_position,
                               memory.exists(host_position) ? memory[host_position] : 0));
            host_words.push_back(capture_word);
            host_position++;
            if (host_words.size() == 1 && capture_word[31:24] != 8'hC5)
                fail("host record does not start with a header");
            if (host_words.size() >= 4 && host_words.size() == 4 + (host_words[2][8:0] + 3) / 4) begin
                check_record();
                host_words.delete();
                host_next_record = host_record_start + host_record_cycles;
                ring_read <= {6'd0, host_position[23:0], 2'b00};
                ring_read_written <= 1'b1;
            end
        end
    end

    // verdict traffic: each lane gives one at most every three cycles
    task automatic traffic(input int cycles, input int percent, input int capture_percent,
                           input int shortest, input int longest);
        lane_traffic(cycles, percent, percent, capture_percent, shortest, longest);
    endtask

    task automatic lane_traffic(input int cycles, input int percent_0, input int percent_1,
                                input int capture_percent, input int shortest, input int longest);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge core_clk);
            #1;
            verdict_valid = 2'b00;
            if (cycle % 3 == 0)
                for (int l = 0; l < 2; l++)
                    if ($urandom_range(0, 99) < (l == 0 ? percent_0 : percent_1))
                        give_verdict(l, $urandom_range(0, 99) < capture_percent,
                                     $urandom_range(shortest, longest));
        end
        @(posedge core_clk);
        #1;
        verdict_valid = 2'b00;
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    // the host has read up to RING_WRITE and RING_WRITE has stopped moving
    task automatic wait_drained();
        int quiet = 0;
        int unsigned last = 32'hFFFFFFFF;
        while (quiet < 2000) begin
            settle(1);
            if (ring_write == last && host_position == ring_write >> 2 && host_words.size() == 0)
                quiet++;
            else
                quiet = 0;
            last = ring_write;
        end
    endtask

    longint job_full_drops = 0;
    always @(posedge core_clk)
        if (dut.u_core.drop && dut.u_core.job_full[dut.u_core.pick])
            job_full_drops <= job_full_drops + 1;

    integer drops_before, captures_before, found_before, flushes = 0;
    always @(posedge core_clk)
        if (ring_flushed)
            flushes++;

    // capture verdicts that meet the core reset are never staged
    integer refused = 0;
    always @(posedge core_clk)
        if (core_reset)
            refused += int'(verdict_valid[0] && verdict_action[1]) + int'(verdict_valid[1] && verdict_action[5]);


    // Capture writes against the real controller. The writer must keep the bus as busy as the
    // command schedule allows, so the floor is that of sequential writes less the worst-case
    // cost of each host read burst, whatever the record length.
    task automatic measure_writes(input int snap, input bit host);
        longint start_cycle, start_words, start_bus, start_reads, span, bursts;
        real writes, efficiency, floor;
        int words;
        string with_reads;
        words = 4 + (snap + 3) / 4;
        with_reads = host ? " with host reads" : "";
        snap_length = 9'(snap);
        host_reading = host;
        host_record_cycles = host ? QSPI_RECORD_CYCLES : 0;
        captures_before = captures;
        drops_before = capture_drops;
        found_before = found;
        fork traffic(20000, 100, 100, 72, 300); join_none
        settle(1500);
        @(posedge sdram_clk);
        start_cycle = sdram_cycle;
        start_words = write_words;
        start_bus = bus_words;
        start_reads = read_bursts;
        repeat (EFFICIENCY_CLOCKS) @(posedge sdram_clk);
        span = sdram_cycle - start_cycle;
        bursts = read_bursts - start_reads;
        writes = real'(write_words - start_words) / real'(span);
        efficiency = real'(bus_words - start_bus) / real'(span);
        floor = 1.0 - real'(REFRESH_COST) / REFRESH_INTERVAL - real'((8 + READ_COST) * bursts) / real'(span) - 0.001;
        $display("%0d-word records%s: %0d write words and %0d read bursts in %0d clocks, writes %.4f (floor %.4f), efficiency %.4f",
                 words, with_reads, write_words - start_words, bursts, span, writes, floor, efficiency);
        if (writes < floor)
            fail($sformatf("capture writes take %.4f of the clocks with %0d-word records%s, floor %.4f", writes, words,
                           with_reads, floor));
        settle(20000);
        host_reading = 1'b1;
        host_record_cycles = 0;
        wait_drained();
        if (capture_drops - drops_before + found - found_before != captures - captures_before)
            fail($sformatf("%0d-word records%s: %0d drops and %0d records of %0d captures", words, with_reads,
                           capture_drops - drops_before, found - found_before, captures - captures_before));
        snap_length = 9'd256;
    endtask

    initial begin
        if (CORE_CLK_KHZ <= 0) begin
            $display("FAIL capture_tb: no core clock given");
            $finish;
        end
        $display("core_clk %0d kHz", CORE_CLK_KHZ);
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("wait=%d", wait_longest));
        void'($value$plusargs("ready=%d", ready_odds));
        void'($value$plusargs("shortest=%d", flood_shortest));
        void'($urandom(seed));
        $display("seed %0d, stand-in wait 1 to %0d, ready withheld 1 in %0d", seed, wait_longest, ready_odds + 1);
        repeat (5) @(posedge core_clk);
        #1;
        power_on_reset = 1'b0;
        core_reset = 1'b0;
        sdram_reset = 1'b0;

        // before the SDRAM is initialized every capture is dropped
        traffic(30, 100, 100, 64, 300);
        settle(20);
        if (capture_drops != captures || found != 0)
            fail($sformatf("%0d drops before initialization, want %0d", capture_drops, captures));
        wait (initialized);
        settle(20);

        // normal operation: every record lands in order, byte for byte
        captures_before = captures;
        drops_before = capture_drops;
        for (int snap = 0; snap <= 256; snap += 37) begin
            snap_length = 9'(snap);
            traffic(3000, 2, 60, 64, 400);
        end
        snap_length = 9'd256;
        traffic(3000, 2, 60, 250, 270);
        wait_drained();
        if (capture_drops != drops_before)
            fail($sformatf("%0d drops in normal operation", capture_drops - drops_before));
        if (found != captures - captures_before)
            fail($sformatf("%0d records found of %0d", found, captures - captures_before));
        $display("normal: %0d records checked, worst slot release %0d cycles", found, worst_release);

        // flood beyond the drain rate: drops are exact and slots are released in time
        captures_before = captures;
        drops_before = capture_drops;
        found_before = found;
        traffic(6000, 100, 100, flood_shortest, 1526);
        wait_drained();
        if (capture_drops - drops_before + found - found_before != captures - captures_before)
            fail($sformatf("flood: %0d drops and %0d records of %0d captures", capture_drops - drops_before,
                           found - found_before, captures - captures_before));
        if (capture_drops == drops_before)
            fail("flood: no drop");
        if (worst_release > RELEASE_BOUND)
            fail($sformatf("slot released after %0d cycles", worst_release));
        $display("flood: %0d captures, %0d drops, %0d records, worst slot release %0d cycles",
                 captures - captures_before, capture_drops - drops_before, found - found_before, worst_release);

        // Small records outrun the copy, so the job queues fill before the FIFOs do. Every
        // capture is still a record or a drop, and the records are checked byte for byte.
        for (int snap = 0; snap <= 4; snap += 4) begin
            longint full_before;
            full_before = job_full_drops;
            snap_length = 9'(snap);
            captures_before = captures;
            drops_before = capture_drops;
            found_before = found;
            for (int round = 0; round < 6; round++)
                lane_traffic(240, round % 2 == 0 ? 100 : 0, round % 2 == 0 ? 0 : 100, 100, 64, 1526);
            wait_drained();
            if (capture_drops - drops_before + found - found_before != captures - captures_before)
                fail($sformatf("flood at snap length %0d: %0d drops and %0d records of %0d captures", snap,
                               capture_drops - drops_before, found - found_before, captures - captures_before));
            if (job_full_drops == full_before)
                fail($sformatf("flood at snap length %0d: no drop for a full job queue", snap));
            $display("flood at snap length %0d: %0d captures, %0d drops, %0d of them for a full job queue, %0d records",
                     snap, captures - captures_before, capture_drops - drops_before, job_full_drops - full_before,
                     found - found_before);
        end
        snap_length = 9'd256;

        // sequential records against the real controller, the host not reading
        if (REAL_SDRAM) begin
            longint start_cycle, start_words, start_refreshes, span, words, lost, allowed;
            real efficiency;
            host_reading = 1'b0;
            captures_before = captures;
            drops_before = capture_drops;
            found_before = found;
            fork traffic(20000, 100, 100, 260, 1526); join_none
            settle(1500);
            @(posedge sdram_clk);
            start_cycle = sdram_cycle;
            start_words = write_words;
            start_refreshes = refreshes;
            repeat (EFFICIENCY_CLOCKS) @(posedge sdram_clk);
            span = sdram_cycle - start_cycle;
            words = write_words - start_words;
            lost = span - words;
            allowed = REFRESH_COST * (refreshes - start_refreshes) + 16;
            efficiency = real'(words) / real'(span);
            if (lost > allowed)
                fail($sformatf("%0d clocks lost, the schedule allows %0d", lost, allowed));
            if (efficiency < 1.0 - real'(REFRESH_COST) / REFRESH_INTERVAL - 0.001)
                fail($sformatf("write efficiency %.4f", efficiency));
            $display("sequential records: %0d words in %0d clocks, %0d refreshes, %0d lost, efficiency %.4f",
                     words, span, refreshes - start_refreshes, lost, efficiency);
            settle(20000);
            host_reading = 1'b1;
            wait_drained();
            if (capture_drops - drops_before + found - found_before != captures - captures_before)
                fail($sformatf("sequential records: %0d drops and %0d records of %0d captures",
                               capture_drops - drops_before, found - found_before, captures - captures_before));
        end

        // records of one length flooded on both lanes with the host not reading, then 4-word records
        // with the host reading one every 164 sdram_clk clocks and writing RING_READ after each
        if (REAL_SDRAM)
            for (int run = 0; run < $size(MEASURED_SNAP); run++)
                measure_writes(MEASURED_SNAP[run], run == $size(MEASURED_SNAP) - 1);

        // ring full: RING_READ placed RING_FULL_WORDS ahead of RING_WRITE gives exactly the room of a
        // ring that has wrapped to one word behind the host, then moves back to where the host is
        begin
            int unsigned start;
            start = ring_write >> 2;
            host_reading = 1'b0;
            host_restart(start + RING_FULL_WORDS);
            captures_before = captures;
            drops_before = capture_drops;
            found_before = found;
            traffic(6000, 10, 100, 260, 300);
            settle(2000);
            if ((ring_write >> 2) - start > RING_FULL_WORDS - 1 || (ring_write >> 2) - start < RING_FULL_WORDS - 68)
                fail($sformatf("ring full: %0d words written into a room of %0d", (ring_write >> 2) - start,
                               RING_FULL_WORDS - 1));
            if (capture_drops == drops_before)
                fail("ring full: no drop");
            host_restart(start);
            host_reading = 1'b1;
            wait_drained();
            if (capture_drops - drops_before + found - found_before != captures - captures_before)
                fail($sformatf("ring full: %0d drops and %0d records of %0d captures",
                               capture_drops - drops_before, found - found_before, captures - captures_before));
            $display("ring full: %0d words written, %0d records, %0d drops", (ring_write >> 2) - start,
                     found - found_before, capture_drops - drops_before);
        end

        // SDRAM reset alone in mid-record
        fork traffic(400, 100, 100, 260, 600); join_none
        settle(200);
        @(posedge sdram_clk);
        #1;
        sdram_reset = 1'b1;
        settle(30);
        @(posedge sdram_clk);
        #1;
        sdram_reset = 1'b0;
        // a capture write and a capture read in the first cycle after it ends
        @(posedge core_clk);
        #1;
        give_verdict(0, 1'b1, 300);
        if (capture_available)
            fail("capture word available in the first cycle after the SDRAM reset");
        settle(250);
        wait (initialized);
        settle(20);
        if (ring_write != 0 && flushes == 0)
            fail("no ring flush reported");
        if (flushes != 1)
            fail($sformatf("%0d flushes reported", flushes));
        host_restart(0);
        next_sequence = 0;
        foreach (expected[key])
            expected[key].before_flush = 1'b1;
        captures_before = captures;
        found_before = found;
        drops_before = capture_drops;
        traffic(6000, 2, 60, 64, 300);
        wait_drained();
        if (found - found_before != captures - captures_before || capture_drops != drops_before)
            fail($sformatf("after the SDRAM reset: %0d records of %0d, %0d drops", found - found_before,
                           captures - captures_before, capture_drops - drops_before));
        $display("SDRAM reset: %0d records after it, RING_WRITE %h", found - found_before, ring_write);

        // core reset alone in mid-record: the ring stays well framed, and every capture staged
        // before it is a record or a drop
        captures_before = captures;
        found_before = found;
        drops_before = capture_drops;
        fork traffic(300, 100, 100, 260, 600); join_none
        settle(120);
        core_reset = 1'b1;
        settle(5);
        core_reset = 1'b0;
        for (int l = 0; l < 2; l++)
            for (int s = 0; s < 16; s++)
                held[l][s] = 0;
        settle(300);
        wait_drained();
        if (capture_drops - drops_before + found - found_before != captures - captures_before - refused)
            fail($sformatf("core reset: %0d drops and %0d records of %0d captures, %0d refused in the reset",
                           capture_drops - drops_before, found - found_before, captures - captures_before, refused));
        $display("core reset: %0d captures, %0d refused in the reset, %0d drops, %0d records", captures - captures_before,
                 refused, capture_drops - drops_before, found - found_before);
        captures_before = captures;
        found_before = found;
        drops_before = capture_drops;
        traffic(6000, 2, 60, 64, 300);
        wait_drained();
        if (found - found_before < captures - captures_before || capture_drops != drops_before)
            fail($sformatf("after the core reset: %0d records of %0d, %0d drops", found - found_before,
                           captures - captures_before, capture_drops - drops_before));
        if (host_position != ring_write >> 2)
            fail($sformatf("host at %h, RING_WRITE %h", host_position, ring_write));
        $display("core reset: %0d records after it", found - found_before);

        $display("%0d verdicts, %0d captures, %0d records checked, %0d drops, worst slot release %0d cycles",
                 issued, captures, found, capture_drops, worst_release);
        $display("%0d read requests raised, each with ring words to fetch and room in the buffer", reads_raised);
        if (errors == 0)
            $display("PASS capture_tb");
        else
            $display("FAIL capture_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #40_000_000_000;
        $display("FAIL capture_tb: time-out");
        $finish;
    end

endmodule

`default_nettype wire
