`default_nettype none

module tb_extractor;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #5 clk = ~clk;

    reg          result_valid = 1'b0;
    wire         result_ready;
    reg  [22:0]  result_token;
    reg  [2:0]   result_exception;
    reg  [263:0] result_directory;
    wire         ring_read;
    wire [3:0]   ring_read_slot;
    wire [4:0]   ring_read_index;
    wire [63:0]  ring_data;
    wire         fv_valid;
    wire         fv_ready;
    wire         fv_release;
    wire [22:0]  fv_token;
    wire [2:0]   fv_exception;
    wire [767:0] fv_fields;
    wire [1:0]   bank_busy;

    wire         slot_available;
    wire [63:0]  capture_data;
    wire [3:0]   slot_next;
    reg          allocate = 1'b0;
    reg  [3:0]   slot;
    reg          write_enable = 1'b0;
    reg  [3:0]   write_slot;
    reg  [4:0]   write_index;
    reg  [63:0]  write_data;

    extractor dut (
        .clk(clk),
        .reset(reset),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_token(result_token),
        .result_exception(result_exception),
        .result_directory(result_directory),
        .ring_read(ring_read),
        .ring_read_slot(ring_read_slot),
        .ring_read_index(ring_read_index),
        .ring_data(ring_data),
        .fv_valid(fv_valid),
        .fv_ready(fv_ready),
        .fv_release(fv_release),
        .fv_token(fv_token),
        .fv_exception(fv_exception),
        .fv_fields(fv_fields),
        .bank_busy(bank_busy)
    );

    // the bench releases a slot in the cycle after its last read
    reg          ring_free = 1'b0;
    reg  [3:0]   ring_free_slot;

    always @(posedge clk) begin
        ring_free      <= !reset && dut.issue && !dut.more;
        ring_free_slot <= dut.token[15:12];
    end

    window_ring u_ring (
        .clk(clk),
        .reset(reset),
        .slot_available(slot_available),
        .slot_next(slot_next),
        .allocate(allocate),
        .allocate_slot(slot),
        .free(ring_free),
        .free_slot(ring_free_slot),
        .capture_free(16'd0),
        .release_request(1'b0),
        .release_slot(4'd0),
        .reading(16'd0),
        .write_enable(write_enable),
        .write_slot(write_slot),
        .write_index(write_index),
        .write_data(write_data),
        .read_enable(ring_read),
        .read_slot(ring_read_slot),
        .read_index(ring_read_index),
        .read_data(ring_data),
        .capture_read(1'b0),
        .capture_slot(4'd0),
        .capture_index(5'd0),
        .capture_data(capture_data)
    );

    integer     seed = 11;
    integer     errors = 0;
    integer     cycle = 0;
    integer     sent = 0, offered = 0, received = 0, reads = 0, frees = 0;
    reg [7:0]   window [0:255];
    reg [22:0]  expect_token [0:4095];
    reg [2:0]   expect_exception [0:4095];
    reg [767:0] expect_fields [0:4095];
    reg [4:0]   expect_last_beat [0:4095];
    reg [263:0] offer_directory [0:15];
    reg [15:0]  held = 16'd0;
    reg [15:0]  read_seen = 16'd0;
    integer     covered [0:1023];
    integer     i, k, count, start_cycle;
    integer     combination, entry, address, width_m1;
    reg [263:0] directory;
    reg         random_ready = 1'b0;

    // The consumer holds each field vector for a random number of its presented cycles and
    // raises the release up to three cycles before the handshake, as the classifier does.
    integer     hold_left = 0;
    integer     release_lead = 3;
    reg         presented_before = 1'b0;
    reg [793:0] presented_value;

    assign fv_ready   = fv_valid && hold_left == 0;
    assign fv_release = hold_left <= release_lead;

    function integer random_below;
        input integer limit;
        random_below = ($random(seed) & 32'h7fffffff) % limit;
    endfunction

    // expected vector, straight from the definition
    function [767:0] reference;
        input [263:0] layout;
        input [2:0]   exception;
        integer s, b;
        reg [10:0] item;
        begin
            reference = 768'd0;
            if (exception == 3'd0)
                for (s = 0; s < 24; s = s + 1) begin
                    item = layout[11*s +: 11];
                    if (item[10])
                        for (b = 0; b <= item[1:0]; b = b + 1)
                            reference[32*s + 8*(item[1:0] - b) +: 8] = window[item[9:2] + b];
                end
        end
    endfunction

    // backpressure and checks
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (fv_valid && fv_ready) begin
            hold_left    <= random_ready ? random_below(12) : 0;
            release_lead <= random_ready ? random_below(4) : 3;
        end else if (fv_valid) begin
            hold_left <= hold_left - 1;
        end

        // a presented vector stays unchanged until its handshake
        if (presented_before && (!fv_valid || {fv_token, fv_exception, fv_fields} !== presented_value)) begin
            $display("ERROR: cycle %0d: the output register changed before the handshake of frame %0d",
                     cycle, received);
            errors = errors + 1;
        end
        presented_before = fv_valid && !fv_ready;
        presented_value  = {fv_token, fv_exception, fv_fields};

        // reads stay in a held slot and stop at the last beat a field needs
        if (ring_read) begin
            reads = reads + 1;
            read_seen[ring_read_slot] = 1'b1;
            if (!held[ring_read_slot] || (ring_read_index > expect_last_beat[received]
                    && ring_read_index > expect_last_beat[received + 1])) begin
                $display("ERROR: read of slot %0d beat %0d", ring_read_slot, ring_read_index);
                errors = errors + 1;
            end
        end

        if (ring_free) begin
            frees = frees + 1;
            if (!held[ring_free_slot]) begin
                $display("ERROR: free of idle slot %0d", ring_free_slot);
                errors = errors + 1;
            end
            held[ring_free_slot] = 1'b0;
        end

        if (fv_valid && fv_ready) begin
            if (fv_token !== expect_token[received] || fv_exception !== expect_exception[received]
                    || fv_fields !== expect_fields[received]) begin
                $display("ERROR: frame %0d token %h exception %0d\n  got  %h\n  want %h", received,
                         fv_token, fv_exception, fv_fields, expect_fields[received]);
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    // allocate a slot and write a random window into it
    task send;
        input [263:0] layout;
        input [2:0]   exception;
        input [8:0]   window_length;
        input         bank;
        integer w, s;
        reg [4:0]  last_beat;
        reg [10:0] item;
        reg [8:0]  end_address;
        begin
            while (!slot_available)
                @(negedge clk);
            slot = slot_next;
            allocate <= 1'b1;
            held[slot] = 1'b1;
            @(negedge clk);
            allocate <= 1'b0;
            for (w = 0; w * 8 < window_length; w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    window[8*w + k] = $random(seed);
                write_enable <= 1'b1;
                write_slot   <= slot;
                write_index  <= w;
                write_data   <= {window[8*w+7], window[8*w+6], window[8*w+5], window[8*w+4],
                                 window[8*w+3], window[8*w+2], window[8*w+1], window[8*w]};
                @(negedge clk);
            end
            write_enable <= 1'b0;

            last_beat = 5'd0;
            for (s = 0; s < 24; s = s + 1) begin
                item = layout[11*s +: 11];
                end_address = item[9:2] + item[1:0];
                if (item[10] && end_address[7:3] > last_beat)
                    last_beat = end_address[7:3];
            end
            expect_token[sent]         = {3'd2, sent[3:0], slot[3:0], bank, 2'd0, window_length};
            expect_exception[sent]     = exception;
            expect_fields[sent]        = reference(layout, exception);
            expect_last_beat[sent]     = last_beat;
            offer_directory[sent % 16] = layout;
            sent = sent + 1;
        end
    endtask

    task offer;
        begin
            result_valid     <= 1'b1;
            result_token     <= expect_token[offered];
            result_exception <= expect_exception[offered];
            result_directory <= offer_directory[offered % 16];
            @(negedge clk);
            while (!result_ready)
                @(negedge clk);
            result_valid <= 1'b0;
            offered = offered + 1;
        end
    endtask

    // several windows wait in the ring before their results arrive
    task send_batch;
        input integer frames;
        integer n;
        begin
            for (n = 0; n < frames; n = n + 1) begin
                directory = 264'd0;
                count = 60 + random_below(197);
                for (entry = 0; entry < 24; entry = entry + 1) begin
                    width_m1 = random_below(4);
                    address = random_below(count - width_m1);
                    directory[11*entry +: 11] = {random_below(3) != 0, address[7:0], width_m1[1:0]};
                end
                send(directory, random_below(5) == 0 ? 1 + random_below(4) : 0, count, random_below(2));
            end
            while (offered < sent)
                offer;
        end
    endtask

    initial begin
        for (i = 0; i < 1024; i = i + 1)
            covered[i] = 0;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (5) @(negedge clk);

        // every start byte and width, 24 per frame
        combination = 0;
        while (combination < 1024) begin
            directory = 264'd0;
            for (entry = 0; entry < 24 && combination < 1024; entry = entry + 1) begin
                address = combination >> 2;
                width_m1 = combination & 3;
                if (address + width_m1 <= 255) begin
                    directory[11*entry +: 11] = {1'b1, address[7:0], width_m1[1:0]};
                    covered[combination] = 1;
                end
                combination = combination + 1;
            end
            send(directory, 3'd0, 9'd256, combination[0]);
            offer;
        end

        // random windows, exceptions and backpressure
        random_ready = 1'b1;
        for (i = 0; i < 60; i = i + 1)
            send_batch(1 + random_below(16));
        random_ready = 1'b0;
        while (received < sent)
            @(negedge clk);

        // throughput with full windows and no backpressure
        for (i = 0; i < 16; i = i + 1) begin
            directory = 264'd0;
            directory[10:0] = {1'b1, 8'd252, 2'd3};
            send(directory, 3'd0, 9'd256, 1'b0);
        end
        start_cycle = cycle;
        while (offered < sent)
            offer;
        i = 0;
        while (received < sent && i < 1000) begin
            @(negedge clk);
            i = i + 1;
        end
        $display("16 full windows in %0d cycles", cycle - start_cycle);
        repeat (5) @(negedge clk);

        for (i = 0; i < 1024; i = i + 1)
            if (covered[i] == 0 && (i >> 2) + (i & 3) <= 255) begin
                $display("ERROR: start %0d width %0d not covered", i >> 2, (i & 3) + 1);
                errors = errors + 1;
            end
        if (received != sent || frees != sent || held != 16'd0 || bank_busy != 2'b00 || read_seen != 16'hffff) begin
            $display("ERROR: %0d sent, %0d received, %0d frees, held %h, slots read %h", sent, received,
                     frees, held, read_seen);
            errors = errors + 1;
        end
        $display("%0d frames, %0d ring reads", received, reads);
        if (errors == 0)
            $display("PASS tb_extractor");
        else
            $display("FAIL tb_extractor: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
