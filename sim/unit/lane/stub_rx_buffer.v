`default_nettype none

// Receive buffer of one port as the gatherer sees it. A planned frame is written whole when
// it fits, and its words are then published as they would arrive: the first 8 together, then
// one at a time. Its descriptor follows the last word or, for a frame of 9 words or fewer,
// may come two cycles after the frame starts, while all its words are still unpublished.
module stub_rx_buffer #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        tables_valid,
    output wire [8:0]  open_start,
    output wire [5:0]  open_words,
    output wire        gather_valid,
    output wire [10:0] gather_length,
    output wire        gather_cancelled,
    input  wire        gather_take,
    output wire        gather_frozen,
    input  wire        gather_read,
    input  wire [8:0]  gather_address,
    output wire        forward_valid,
    output wire [8:0]  forward_start,
    output wire [10:0] forward_length,
    input  wire        forward_read,
    input  wire [8:0]  forward_address,
    input  wire        forward_release,
    output wire        forward_grant,
    output reg  [63:0] read_data
);

`include "stub_rules.vh"

    // plan written by the testbench
    reg [10:0] plan_length [0:1023];
    reg [26:0] plan_control [0:1023];
    reg        plan_cancel [0:1023];
    integer    plan_count;
    integer    publish_pace;

    reg [63:0] memory [0:511];
    reg [9:0]  start [0:31];
    reg        parsed [0:31];
    reg [31:0] read_seen [0:31];
    integer    committed, gathered, released, arriving;
    integer    used_words, grants, errors, forwarded, cancels, early_descriptors;
    reg        finish;
    reg [9:0]  write_pointer;
    reg [9:0]  published;
    reg [9:0]  gather_word;
    reg [9:0]  arrival_end;
    integer    pace_count, describe_at;
    reg        describe_early;

    initial begin
        plan_count = 0;
        publish_pace = 1;
        committed = 0;
        gathered = 0;
        released = 0;
        arriving = 0;
        used_words = 0;
        grants = 0;
        errors = 0;
        forwarded = 0;
        cancels = 0;
        early_descriptors = 0;
        finish = 1'b0;
        write_pointer = 10'd0;
        published = 10'd0;
        gather_word = 10'd0;
        arrival_end = 10'd0;
        pace_count = 0;
        describe_at = -1;
        describe_early = 1'b0;
    end

    function integer words_of;
        input [10:0] length;
        words_of = (length + 7) / 8;
    endfunction

    function integer window_words;
        input [10:0] length;
        window_words = (window_of(length) + 7) / 8;
    endfunction

    // words of the frame at the gather pointer that may be read, as the receive buffer gives them
    wire [9:0] ahead = published - gather_word;
    wire [7:0] described_words = words_of(plan_length[gathered]);

    assign gather_valid     = gathered < committed;
    assign gather_length    = plan_length[gathered];
    assign gather_cancelled = plan_cancel[gathered];
    assign gather_frozen    = 1'b0;
    assign open_start       = gather_word[8:0];
    assign open_words       = gather_valid ? (described_words > 8'd32 ? 6'd32 : described_words[5:0])
                            : ahead > 10'd512 ? 6'd0 : ahead > 10'd32 ? 6'd32 : ahead[5:0];
    assign forward_valid    = released < committed;
    assign forward_start    = start[released % 32][8:0];
    assign forward_length   = plan_length[released];
    assign forward_grant    = forward_read & ~gather_read;

    reg        read_1;
    reg [8:0]  address_1;
    integer    k, w, f, index;
    reg [63:0] word;
    reg [19:0] verdict;
    reg        expect_forward, found;

    always @(posedge clk) begin
        // the next planned frame arrives once the previous one is described and it fits
        if (arriving == committed && published == arrival_end && arriving < plan_count && arriving - released < 32
                && used_words + words_of(plan_length[arriving]) <= 512) begin
            start[arriving % 32] = write_pointer;
            read_seen[arriving % 32] = 32'd0;
            for (w = 0; w < words_of(plan_length[arriving]); w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    word[8*k +: 8] = frame_byte(PORT, arriving[15:0], plan_control[arriving], w * 8 + k);
                memory[write_pointer[8:0]] = word;
                write_pointer = write_pointer + 10'd1;
            end
            used_words = used_words + words_of(plan_length[arriving]);
            arrival_end = write_pointer;
            pace_count = 0;
            describe_early = words_of(plan_length[arriving]) <= 9 && ($random & 1);
            published = start[arriving % 32] + (describe_early ? 10'd0 : 10'd8);
            describe_at = -1;
            arriving = arriving + 1;
        end else begin
            if (published != arrival_end) begin
                pace_count = pace_count + 1;
                if (pace_count >= publish_pace) begin
                    published = published + 10'd1;
                    pace_count = 0;
                end
            end
        end
        if (arriving > committed) begin
            if (describe_at < 0 && (published == arrival_end || describe_early))
                describe_at = 2;
            else if (describe_at > 0)
                describe_at = describe_at - 1;
            if (describe_at == 0) begin
                if (published != arrival_end)
                    early_descriptors = early_descriptors + 1;
                committed = committed + 1;
                describe_at = -1;
            end
        end

        // reads, two cycles to data
        read_1    <= gather_read | forward_read;
        address_1 <= gather_read ? gather_address : forward_address;
        read_data <= read_1 ? memory[address_1] : 64'bx;

        // a gather read names a word of an unreleased frame that is published or described,
        // within its first 32 words, and each word once
        if (gather_read) begin
            found = 1'b0;
            for (f = released; f < arriving; f = f + 1) begin
                index = (gather_address - start[f % 32][8:0]) & 9'h1ff;
                if (index < words_of(plan_length[f])) begin
                    found = 1'b1;
                    if (index >= 32 || (f >= committed && ((published - start[f % 32]) & 10'h3ff) <= index)) begin
                        $display("ERROR rx %0d: gather read of frame %0d word %0d before it was published",
                                 PORT, f, index);
                        errors = errors + 1;
                    end else if (read_seen[f % 32][index]) begin
                        $display("ERROR rx %0d: frame %0d word %0d gathered twice", PORT, f, index);
                        errors = errors + 1;
                    end else
                        read_seen[f % 32][index] = 1'b1;
                end
            end
            // a frame dropped with kind 3 at its start may be released while its window
            // still reads, because its slot waits for those reads and nothing uses them
            for (f = released - 4; f < released && !found; f = f + 1)
                if (f >= 0 && !parsed[f % 32] && !plan_cancel[f]
                        && ((gather_address - start[f % 32][8:0]) & 9'h1ff) < window_words(plan_length[f]))
                    found = 1'b1;
            if (!found) begin
                $display("ERROR rx %0d: gather read 0x%0h outside every frame (released %0d arriving %0d committed %0d gathered %0d published %h start %h length %0d)", PORT, gather_address, released, arriving, committed, gathered, published, start[released % 32], plan_length[released]);
                errors = errors + 1;
            end
        end
        if (forward_grant) begin
            if (released >= committed || ((forward_address - start[released % 32][8:0]) & 9'h1ff)
                    != grants) begin
                $display("ERROR rx %0d: forward read 0x%0h out of sequence", PORT, forward_address);
                errors = errors + 1;
            end
            grants = grants + 1;
        end

        if (gather_take) begin
            if (!gather_valid) begin
                $display("ERROR rx %0d: take without a frame", PORT);
                errors = errors + 1;
            end
            parsed[gathered % 32] = tables_valid;
            gather_word = gather_word + words_of(plan_length[gathered]);
            gathered = gathered + 1;
        end

        // a committed frame is released once its window is gathered whole, and read whole or
        // not at all, as its verdict says; a cancelled one is never read
        if (forward_release) begin
            verdict = stub_verdict(plan_control[released], released[15:0]);
            expect_forward = !plan_cancel[released] && parsed[released % 32] && verdict[14];
            if (released >= gathered) begin
                $display("ERROR rx %0d: release of a frame not gathered", PORT);
                errors = errors + 1;
            end else if (grants != (expect_forward ? words_of(plan_length[released]) : 0)) begin
                $display("ERROR rx %0d: frame %0d released after %0d reads, expected %s",
                         PORT, released, grants, expect_forward ? "forward" : "drop");
                errors = errors + 1;
            end
            if (!plan_cancel[released] && parsed[released % 32])
                for (w = 0; w < window_words(plan_length[released]); w = w + 1)
                    if (!read_seen[released % 32][w]) begin
                        $display("ERROR rx %0d: frame %0d released without window word %0d", PORT, released, w);
                        errors = errors + 1;
                    end
            if (plan_cancel[released])
                cancels = cancels + 1;
            if (expect_forward)
                forwarded = forwarded + 1;
            used_words = used_words - words_of(plan_length[released]);
            released = released + 1;
            grants = 0;
        end
    end

    wire unused = &{1'b0, reset, finish};

endmodule

`default_nettype wire
