`default_nettype none

module forwarder (
    input  wire        clk,
    input  wire        reset,

    input  wire        head_valid,
    // rule and exception code are for the counters and capture, not the copy
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] head_verdict,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]  head_mark,
    output wire        head_pop,

    input  wire        forward_valid,
    input  wire [8:0]  forward_start,
    input  wire [10:0] forward_length,
    output wire        forward_read,
    output wire [8:0]  forward_address,
    input  wire        forward_grant,
    output wire        forward_release,
    input  wire [63:0] read_data,

    input  wire [9:0]  tx_free_words,
    input  wire        tx_ready,
    output reg         tx_write,
    output reg  [63:0] tx_data,
    output reg         tx_end,
    output reg  [10:0] tx_length,

    output reg         count_forwarded,
    output reg         count_dropped,
    output reg         count_exception
);

    localparam IDLE   = 2'd0;
    localparam COPY   = 2'd1;
    localparam DRAIN  = 2'd2;
    localparam FINISH = 2'd3;

    reg [1:0]  state;
    reg [8:0]  address;
    reg [7:0]  remaining;
    reg        forwarding;
    reg        releasing;
    reg        counting;
    reg [1:0]  settle;

    // verdict fields; a void entry frees its frame unread and a lost one has no frame
    localparam [1:0] MARK_VERDICT = 2'd0;
    localparam [1:0] MARK_LOST    = 2'd2;

    wire [1:0] kind    = head_verdict[19:18];
    wire       verdict = head_mark == MARK_VERDICT;
    wire       lost    = head_mark == MARK_LOST;
    wire       forward = verdict && head_verdict[14] && kind != 2'd3;

    // The word count is registered, since forward_length comes from LUT RAM across the die.
    // It lags the head by a cycle, which the settle cycles and the commit synchronizer cover.
    reg [7:0] words;

    always @(posedge clk)
        words <= forward_length[10:3] + {7'd0, forward_length[2:0] != 3'd0};

    // The partner's free count is taken into a local register, because that buffer sits on
    // the far side of the die. It then lags a write by up to three cycles, so a new frame
    // waits that long.
    reg [9:0] free_words;

    always @(posedge clk or posedge reset)
        if (reset)
            free_words <= 10'd0;
        else
            free_words <= tx_free_words;

    wire fits = tx_ready && settle == 2'd0 && free_words >= {2'd0, words};
    wire begin_frame = state == IDLE && head_valid && (forward_valid || lost);

    // granted reads return two cycles later
    reg read_valid_1, read_valid_2;
    reg read_last_1, read_last_2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            state        <= IDLE;
            settle       <= 2'd0;
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            tx_write     <= 1'b0;
            tx_end       <= 1'b0;
        end else begin
            if (settle != 2'd0)
                settle <= settle - 2'd1;

            case (state)
                IDLE:
                    if (begin_frame && !forward)
                        state <= FINISH;
                    else if (begin_frame && fits)
                        state <= COPY;
                COPY:
                    if (forward_grant && remaining == 8'd1)
                        state <= DRAIN;
                DRAIN:
                    if (read_valid_2 && read_last_2)
                        state <= FINISH;
                default: begin
                    state  <= IDLE;
                    settle <= 2'd3;
                end
            endcase

            read_valid_1 <= state == COPY && forward_grant;
            read_valid_2 <= read_valid_1;
            tx_write     <= read_valid_2;
            tx_end       <= read_valid_2 & read_last_2;
        end

    always @(posedge clk) begin
        if (state == IDLE) begin
            address    <= forward_start;
            remaining  <= words;
            forwarding <= forward;
            releasing  <= !lost;
            counting   <= verdict;
            tx_length  <= forward_length;
        end else if (state == COPY && forward_grant) begin
            address   <= address + 9'd1;
            remaining <= remaining - 8'd1;
        end

        read_last_1 <= remaining == 8'd1;
        read_last_2 <= read_last_1;
        tx_data     <= read_data;
    end

`ifndef SYNTHESIS
    // simulation check of the registered word count
    always @(posedge clk or posedge reset)
        if (reset) begin
        end else if (begin_frame && forward && settle == 2'd0
                     && words != forward_length[10:3] + {7'd0, forward_length[2:0] != 3'd0}) begin
            $display("forwarder: word count %0d registered for a frame of %0d bytes", words, forward_length);
            $stop;
        end
`endif

    assign forward_read    = state == COPY;
    assign forward_address = address;
    assign forward_release = state == FINISH && releasing;
    assign head_pop        = state == FINISH;

    // counter pulses
    always @(posedge clk or posedge reset)
        if (reset) begin
            count_forwarded <= 1'b0;
            count_dropped   <= 1'b0;
            count_exception <= 1'b0;
        end else begin
            count_forwarded <= state == FINISH && forwarding;
            count_dropped   <= state == FINISH && counting && !forwarding;
            count_exception <= state == FINISH && counting && kind == 2'd2;
        end

endmodule

`default_nettype wire
