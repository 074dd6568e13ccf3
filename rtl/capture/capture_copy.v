`default_nettype none

module capture_copy (
    input  wire        clk,
    input  wire        reset,
    input  wire        hold,

    // accepted records
    input  wire        push,
    input  wire [31:0] push_sequence,
    input  wire [22:0] push_header,
    input  wire [31:0] push_time,
    input  wire [10:0] push_length,
    input  wire [8:0]  push_captured,
    input  wire [3:0]  push_slot,
    input  wire [6:0]  push_words,
    input  wire [5:0]  push_entries,
    output wire        full,

    // oldest record, for the commit in acceptance order
    output wire        head_copied,
    output wire        head_stale,
    output wire [5:0]  head_order,
    output wire [6:0]  head_words,
    output wire [5:0]  head_entries,
    input  wire        head_pop,

    // window ring capture copy
    output reg         window_read,
    output reg  [3:0]  window_slot,
    output reg  [4:0]  window_index,
    input  wire [63:0] window_data,
    output reg  [15:0] ring_free,

    // FIFO write side
    input  wire [8:0]  committed_address,
    output reg         fifo_write,
    output reg  [8:0]  fifo_address,
    output reg  [63:0] fifo_data
);

    // job queue, one entry per captured ring slot
    reg [31:0] job_sequence [0:15];
    reg [22:0] job_header   [0:15];
    reg [31:0] job_time     [0:15];
    reg [10:0] job_length   [0:15];
    reg [8:0]  job_captured [0:15];
    reg [3:0]  job_slot     [0:15];
    reg [5:0]  job_order    [0:15];
    reg [6:0]  job_words    [0:15];
    reg [5:0]  job_entries  [0:15];

    reg [4:0]  tail;
    reg [4:0]  copy;
    reg [4:0]  head;
    reg [15:0] stale;

    always @(posedge clk)
        if (push) begin
            job_sequence[tail[3:0]] <= push_sequence;
            job_header[tail[3:0]]   <= push_header;
            job_time[tail[3:0]]     <= push_time;
            job_length[tail[3:0]]   <= push_length;
            job_captured[tail[3:0]] <= push_captured;
            job_slot[tail[3:0]]     <= push_slot;
            job_order[tail[3:0]]    <= push_sequence[5:0];
            job_words[tail[3:0]]    <= push_words;
            job_entries[tail[3:0]]  <= push_entries;
        end

    // The commit compares only the low six bits of the sequence number, because at most 32
    // records are between acceptance and commit.
    assign head_copied  = head != copy;
    assign head_stale   = stale[head[3:0]];
    assign head_order   = job_order[head[3:0]];
    assign head_words   = job_words[head[3:0]];
    assign head_entries = job_entries[head[3:0]];

    // every queued job goes stale while the SDRAM side is held
    wire [4:0] count = tail - head;
    assign full = tail[3:0] == head[3:0] && tail[4] != head[4];
    reg [15:0] queued;
    reg [3:0]  offset;
    integer i;
    always @*
        for (i = 0; i < 16; i = i + 1) begin
            offset    = i[3:0] - head[3:0];
            queued[i] = {1'b0, offset} < count;
        end

    // copy engine
    localparam [1:0] IDLE = 2'd0, LOAD = 2'd1, COPY = 2'd2;

    reg [1:0]  state;
    reg [5:0]  step;
    reg [5:0]  beats;
    reg [2:0]  last_bytes;
    reg        job_stale;
    reg [31:0] word0, word1, word2, word3;
    reg [3:0]  slot;
    reg [5:0]  last_step;
    reg [8:0]  fill;
    reg        restore;

    wire [5:0] next_beats = job_entries[copy[3:0]] - 6'd2;
    wire       last       = step == last_step;
    wire       finishing  = state == COPY && (hold || job_stale || last);
    wire       writing    = state == COPY && !hold && !job_stale;

    always @(posedge clk or posedge reset)
        if (reset) begin
            tail  <= 5'd0;
            copy  <= 5'd0;
            head  <= 5'd0;
            stale <= 16'd0;
            state <= IDLE;
        end else begin
            if (push)
                tail <= tail + 5'd1;
            if (head_pop)
                head <= head + 5'd1;
            stale <= (stale | (hold ? queued : 16'd0)) & ~(push ? 16'd1 << tail[3:0] : 16'd0);

            case (state)
                IDLE:
                    if (copy != tail)
                        state <= LOAD;
                LOAD:
                    state <= COPY;
                default:
                    if (finishing) begin
                        state <= IDLE;
                        copy  <= copy + 5'd1;
                    end
            endcase
        end

    always @(posedge clk) begin
        if (state == LOAD) begin
            job_stale  <= stale[copy[3:0]] | hold;
            step       <= 6'd0;
            beats      <= next_beats;
            last_step  <= next_beats + 6'd1;
            last_bytes <= job_captured[copy[3:0]][2:0];
            slot       <= job_slot[copy[3:0]];
            word0      <= {8'hC5, job_header[copy[3:0]][22:11], 1'b0, job_header[copy[3:0]][10:0]};
            word1      <= job_time[copy[3:0]];
            word2      <= {5'd0, job_length[copy[3:0]], 7'd0, job_captured[copy[3:0]]};
            word3      <= job_sequence[copy[3:0]];
        end else if (state == COPY)
            step <= step + 6'd1;
    end

    // window reads run two cycles ahead of the FIFO writes
    reg [63:0] beat;
    always @(posedge clk or posedge reset)
        if (reset)
            window_read <= 1'b0;
        else
            window_read <= state == LOAD ? next_beats != 6'd0 : writing && step + 6'd1 < beats;

    always @(posedge clk) begin
        window_slot  <= state == LOAD ? job_slot[copy[3:0]] : slot;
        window_index <= state == LOAD ? 5'd0 : step[4:0] + 5'd1;
        beat         <= window_data;
    end

    // bytes in ring order, and zero past the captured length
    reg [63:0] ordered;
    integer b;
    always @* begin
        for (b = 0; b < 8; b = b + 1)
            ordered[63 - 8*b -: 8] = beat[8*b +: 8];
        if (last && last_bytes != 3'd0)
            for (b = 0; b < 8; b = b + 1)
                if (b >= last_bytes)
                    ordered[63 - 8*b -: 8] = 8'd0;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            fifo_write <= 1'b0;
            ring_free  <= 16'd0;
        end else begin
            fifo_write <= writing;
            ring_free  <= finishing ? 16'd1 << slot : 16'd0;
        end

    always @(posedge clk) begin
        fifo_address <= fill;
        fifo_data    <= step == 6'd0 ? {word0, word1} : step == 6'd1 ? {word2, word3} : ordered;
    end

    // The fill pointer falls back to the committed pointer in the first cycle after a core
    // reset and throughout the hold. No copy can write in that cycle, because the queue is empty.
    // The restore flag is kept, so that synthesis does not merge it into a port's reset
    // synchronizer.
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            restore <= 1'b1;
        else
            restore <= 1'b0;

    always @(posedge clk)
        if (restore || hold)
            fill <= committed_address;
        else if (writing)
            fill <= fill + 9'd1;

endmodule

`default_nettype wire
