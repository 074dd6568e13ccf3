`default_nettype none

module verdict_queue (
    input  wire        clk,
    input  wire        reset,

    input  wire        vq_reserve,
    output wire [3:0]  vq_tail,
    output reg         vq_full,
    output wire        vq_empty,

    input  wire        vq_write,
    input  wire [3:0]  vq_index,
    input  wire [19:0] vq_verdict,
    input  wire [1:0]  vq_mark,

    output wire        head_valid,
    output wire [19:0] head_verdict,
    output wire [1:0]  head_mark,
    input  wire        head_pop
);

    reg [4:0]  head;
    reg [4:0]  tail;
    reg [15:0] filled;
    reg [21:0] entries [0:15];

    assign vq_tail  = tail[3:0];
    assign vq_empty = head == tail;

    // The full flag is registered from the tail after this cycle's reservation and the head
    // before this cycle's pop, so it stays high one cycle longer after a pop.
    wire [4:0] tail_next = tail + {4'd0, vq_reserve};

    // an entry is filled once its verdict or mark arrives, in any order
    assign head_valid   = (head != tail) && filled[head[3:0]];
    assign head_verdict = entries[head[3:0]][19:0];
    assign head_mark    = entries[head[3:0]][21:20];

    always @(posedge clk)
        if (vq_write)
            entries[vq_index] <= {vq_mark, vq_verdict};

    always @(posedge clk or posedge reset)
        if (reset) begin
            head    <= 5'd0;
            tail    <= 5'd0;
            filled  <= 16'd0;
            vq_full <= 1'b0;
        end else begin
            tail <= tail_next;
            if (head_pop)
                head <= head + 5'd1;
            vq_full <= tail_next[3:0] == head[3:0] && tail_next[4] != head[4];
            filled <= (filled & ~(head_pop ? 16'd1 << head[3:0] : 16'd0))
                    | (vq_write ? 16'd1 << vq_index : 16'd0);
        end

endmodule

`default_nettype wire
