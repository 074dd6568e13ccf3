`default_nettype none

module stub_rx_buffer #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        tables_valid,
    output wire        gather_valid,
    output wire [8:0]  gather_start,
    output wire [10:0] gather_length,
    input  wire        gather_take,
    input  wire        gather_read,
    input  wire [8:0]  gather_address,
    output wire        forward_valid,
    output wire [8:0]  forward_start,
    output wire [10:0] forward_length,
    input  wire        forward_read,
    input  wire [8:0]  forward_address,
    output wire        forward_grant,
    input  wire        forward_release,
    output reg  [63:0] read_data
);

`include "stub_rules.vh"

    // plan written by the testbench
    reg [10:0] plan_length [0:1023];
    reg [26:0] plan_control [0:1023];
    integer    plan_count;

    reg [63:0] memory [0:511];
    reg [8:0]  start [0:31];
    reg        valid_at_take [0:31];
    integer    committed, gathered, released;
    integer    used_words, grants, errors, forwarded, gather_reads;
    reg        finish;
    reg [8:0]  write_pointer;

    initial begin
        plan_count = 0;
        committed = 0;
        gathered = 0;
        released = 0;
        used_words = 0;
        grants = 0;
        errors = 0;
        forwarded = 0;
        gather_reads = 0;
        finish = 1'b0;
        write_pointer = 9'd0;
    end

    function integer words_of;
        input [10:0] length;
        words_of = (length + 7) / 8;
    endfunction

    function integer window_words;
        input [10:0] length;
        window_words = (window_of(length) + 7) / 8;
    endfunction

    assign gather_valid   = gathered < committed;
    assign gather_start   = start[gathered % 32];
    assign gather_length  = plan_length[gathered];
    assign forward_valid  = released < committed;
    assign forward_start  = start[released % 32];
    assign forward_length = plan_length[released];
    assign forward_grant  = forward_read & ~gather_read;

    reg        read_1;
    reg [8:0]  address_1;
    integer    k, w;
    reg [63:0] word;
    reg [19:0] verdict;
    reg        expect_forward;

    always @(posedge clk) begin
        // commit the next planned frame when it fits
        if (committed < plan_count && committed - released < 32
                && used_words + words_of(plan_length[committed]) <= 512) begin
            start[committed % 32] = write_pointer;
            for (w = 0; w < words_of(plan_length[committed]); w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    word[8*k +: 8] = frame_byte(PORT, committed[15:0], plan_control[committed], w * 8 + k);
                memory[write_pointer] = word;
                write_pointer = write_pointer + 9'd1;
            end
            used_words = used_words + words_of(plan_length[committed]);
            committed = committed + 1;
        end

        // reads, two cycles to data
        read_1    <= gather_read | forward_read;
        address_1 <= gather_read ? gather_address : forward_address;
        read_data <= read_1 ? memory[address_1] : 64'bx;

        if (gather_read && (gathered == 0 || ((gather_address - start[(gathered - 1) % 32]) & 9'h1ff)
                >= window_words(plan_length[gathered - 1]))) begin
            $display("ERROR rx %0d: gather read 0x%0h outside the window", PORT, gather_address);
            errors = errors + 1;
        end
        if (gather_read)
            gather_reads = gather_reads + 1;
        if (forward_grant) begin
            if (released >= committed || ((forward_address - start[released % 32]) & 9'h1ff)
                    != grants) begin
                $display("ERROR rx %0d: forward read 0x%0h out of sequence", PORT, forward_address);
                errors = errors + 1;
            end
            grants = grants + 1;
        end

        // every word of the window is read once, and only for a parsed frame
        if (gather_take || finish) begin
            if (gathered > 0 && gather_reads != (valid_at_take[(gathered - 1) % 32]
                    ? window_words(plan_length[gathered - 1]) : 0)) begin
                $display("ERROR rx %0d: frame %0d gathered in %0d reads", PORT, gathered - 1, gather_reads);
                errors = errors + 1;
            end
            gather_reads = 0;
        end
        if (gather_take) begin
            if (!gather_valid) begin
                $display("ERROR rx %0d: take without a frame", PORT);
                errors = errors + 1;
            end
            valid_at_take[gathered % 32] = tables_valid;
            gathered = gathered + 1;
        end

        // a frame is read whole or not at all, as its verdict says
        if (forward_release) begin
            verdict = stub_verdict(plan_control[released], released[15:0]);
            expect_forward = valid_at_take[released % 32] && verdict[14];
            if (released >= gathered) begin
                $display("ERROR rx %0d: release of a frame not gathered", PORT);
                errors = errors + 1;
            end else if (grants != (expect_forward ? words_of(plan_length[released]) : 0)) begin
                $display("ERROR rx %0d: frame %0d released after %0d reads, expected %s",
                         PORT, released, grants, expect_forward ? "forward" : "drop");
                errors = errors + 1;
            end
            if (expect_forward)
                forwarded = forwarded + 1;
            used_words = used_words - words_of(plan_length[released]);
            released = released + 1;
            grants = 0;
        end
    end

    wire unused = &{1'b0, reset};

endmodule

`default_nettype wire
