`default_nettype none

module rule_stats (
    input  wire         clk,
    input  wire         reset,

    input  wire [1:0]   update_valid,
    input  wire [21:0]  update_rule,
    input  wire [21:0]  update_length,

    input  wire         read_request,
    input  wire [10:0]  read_rule,
    input  wire         read_word,
    output reg          read_valid,
    output reg  [31:0]  read_value,

    input  wire         subtract,
    input  wire [10:0]  subtract_rule,
    input  wire         subtract_word,
    input  wire [31:0]  subtract_amount,
    input  wire [3:0]   subtract_tag
);

    // request queue, one bundle per cycle with any request
    (* ram_style = "registers" *) reg [1:0]  queue_update_valid  [0:1];
    (* ram_style = "registers" *) reg [21:0] queue_update_rule   [0:1];
    (* ram_style = "registers" *) reg [21:0] queue_update_length [0:1];
    (* ram_style = "registers" *) reg        queue_subtract      [0:1];
    (* ram_style = "registers" *) reg [10:0] queue_subtract_rule [0:1];
    (* ram_style = "registers" *) reg        queue_subtract_word [0:1];
    (* ram_style = "registers" *) reg [31:0] queue_subtract_amount[0:1];
    (* ram_style = "registers" *) reg [3:0]  queue_subtract_tag  [0:1];
    (* ram_style = "registers" *) reg        queue_read          [0:1];
    (* ram_style = "registers" *) reg [10:0] queue_read_rule     [0:1];
    (* ram_style = "registers" *) reg        queue_read_word     [0:1];

    reg       write_slot;
    reg       read_slot;
    reg [1:0] queue_count /*verilator public_flat_rd*/;
    reg [3:0] head_done;

    wire take = |update_valid || subtract || read_request;

    always @(posedge clk)
        if (take) begin
            queue_update_valid[write_slot]    <= update_valid;
            queue_update_rule[write_slot]     <= update_rule;
            queue_update_length[write_slot]   <= update_length;
            queue_subtract[write_slot]        <= subtract;
            queue_subtract_rule[write_slot]   <= subtract_rule;
            queue_subtract_word[write_slot]   <= subtract_word;
            queue_subtract_amount[write_slot] <= subtract_amount;
            queue_subtract_tag[write_slot]    <= subtract_tag;
            queue_read[write_slot]            <= read_request;
            queue_read_rule[write_slot]       <= read_rule;
            queue_read_word[write_slot]       <= read_word;
        end

    // issue one request per cycle: subtraction, lane 0, lane 1, read. the subtraction must not
    // wait behind lane hits, because host_core answers a rule clear at the edge at which the read
    // of the cycle before it answers, and a core reset after that edge must find it written back
    wire [3:0] head_requests = {queue_read[read_slot], queue_update_valid[read_slot], queue_subtract[read_slot]};
    wire [3:0] pending       = queue_count != 2'd0 ? head_requests & ~head_done : 4'd0;
    wire [3:0] issue_select  = pending & ~(pending - 4'd1);
    wire       issue         = |pending;
    wire       bundle_done   = issue && pending == issue_select;

    // reset on clock edges only, since the counts outlast every reset and these registers
    // decide their writes
    always @(posedge clk)
        if (reset) begin
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            queue_count <= 2'd0;
            head_done   <= 4'd0;
        end else begin
            if (take)
                write_slot <= ~write_slot;
            if (bundle_done) begin
                read_slot <= ~read_slot;
                head_done <= 4'd0;
            end else if (issue) begin
                head_done <= head_done | issue_select;
            end
            queue_count <= queue_count + {1'b0, take} - {1'b0, bundle_done};
        end

    reg [10:0] issue_rule;
    reg [31:0] issue_packet_delta;
    reg [31:0] issue_byte_delta;
    reg        issue_modify;
    reg        issue_read;
    reg        issue_word;
    reg        issue_subtract;

    // Tag of the last subtraction written back, kept through every reset like the counts. A
    // clear that a reset cut before its answer is sent again with its tag, and takes effect
    // only if the first one never reached the counts.
    reg [3:0]  written_tag;

    initial
        written_tag = 4'd0;

    wire repeated = queue_subtract_tag[read_slot] == written_tag;

    wire [31:0] head_negated = 32'd0 - queue_subtract_amount[read_slot];

    always @(*) begin
        issue_rule         = queue_read_rule[read_slot];
        issue_packet_delta = 32'd0;
        issue_byte_delta   = 32'd0;
        issue_modify       = 1'b1;
        issue_read         = 1'b0;
        issue_word         = queue_read_word[read_slot];
        issue_subtract     = 1'b0;
        case (issue_select)
        4'b0001: begin
            issue_rule     = queue_subtract_rule[read_slot];
            issue_subtract = !repeated;
            if (repeated)
                ;
            else if (queue_subtract_word[read_slot])
                issue_byte_delta = head_negated;
            else
                issue_packet_delta = head_negated;
        end
        4'b0010: begin
            issue_rule         = queue_update_rule[read_slot][10:0];
            issue_packet_delta = 32'd1;
            issue_byte_delta   = {21'd0, queue_update_length[read_slot][10:0]};
        end
        4'b0100: begin
            issue_rule         = queue_update_rule[read_slot][21:11];
            issue_packet_delta = 32'd1;
            issue_byte_delta   = {21'd0, queue_update_length[read_slot][21:11]};
        end
        default: begin
            issue_modify = 1'b0;
            issue_read   = 1'b1;
        end
        endcase
    end

    // counts, packets in [31:0], bytes in [63:32], the spare byte written as zero
    wire        write_enable;
    wire [10:0] write_address;
    wire [63:0] count_next;
    wire [71:0] stored;

    ram_sdp #(
        .WIDTH     (72),
        .DEPTH     (2048),
        .ADDR_BITS (11)
    ) counts (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({8'd0, count_next}),
        .read_enable   (issue),
        .read_address  (issue_rule),
        .read_data     (stored)
    );

    wire unused_spare = ^stored[71:64];

    // read-modify-write pipeline
    reg        s1_valid, s2_valid, s3_valid;
    reg [10:0] s1_rule, s2_rule, s3_rule;
    reg [31:0] s1_packet_delta, s2_packet_delta;
    reg [31:0] s1_byte_delta, s2_byte_delta;
    reg        s1_modify, s2_modify;
    reg        s1_read, s2_read;
    reg        s1_word, s2_word;
    reg        s1_subtract, s2_subtract;
    reg [3:0]  s1_tag, s2_tag;
    reg [63:0] s2_stored;
    reg [63:0] s3_count, s4_count;
    reg        s2_from_s3, s2_from_s4;

    always @(posedge clk)
        if (reset) begin
            s1_valid   <= 1'b0;
            s2_valid   <= 1'b0;
            s3_valid   <= 1'b0;
            s2_from_s3 <= 1'b0;
            s2_from_s4 <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            s1_valid   <= issue;
            s2_valid   <= s1_valid;
            s3_valid   <= s2_valid;
            s2_from_s3 <= s2_valid && s2_rule == s1_rule;
            s2_from_s4 <= s3_valid && s3_rule == s1_rule;
            read_valid <= s2_valid && s2_read;
        end

    // The two requests ahead of this one may not have reached the RAM when it was read: the
    // one just ahead writes at the edge after this read, and the one before it at the same
    // edge, for which the RAM gives no defined data. Their results are taken instead, newest first.
    wire [63:0] count_base = s2_from_s3 ? s3_count :
                             s2_from_s4 ? s4_count : s2_stored;

    assign count_next    = {count_base[63:32] + s2_byte_delta, count_base[31:0] + s2_packet_delta};
    assign write_enable  = s2_valid && s2_modify;
    assign write_address = s2_rule;

    always @(posedge clk) begin
        s1_rule         <= issue_rule;
        s1_packet_delta <= issue_packet_delta;
        s1_byte_delta   <= issue_byte_delta;
        s1_modify       <= issue_modify;
        s1_read         <= issue_read;
        s1_word         <= issue_word;
        s1_subtract     <= issue_subtract;
        s1_tag          <= queue_subtract_tag[read_slot];

        s2_rule         <= s1_rule;
        s2_packet_delta <= s1_packet_delta;
        s2_byte_delta   <= s1_byte_delta;
        s2_modify       <= s1_modify;
        s2_read         <= s1_read;
        s2_word         <= s1_word;
        s2_subtract     <= s1_subtract;
        s2_tag          <= s1_tag;
        s2_stored       <= stored[63:0];

        s3_rule  <= s2_rule;
        s3_count <= count_next;
        s4_count <= s3_count;

        read_value <= s2_word ? count_base[63:32] : count_base[31:0];

        if (write_enable && s2_subtract)
            written_tag <= s2_tag;
    end

endmodule

`default_nettype wire
