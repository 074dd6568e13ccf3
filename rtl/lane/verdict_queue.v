`default_nettype none

module verdict_queue (
    input  wire        clk,
    input  wire        reset,

    input  wire        vq_reserve,
    output wire [3:0]  vq_tail,
    output wire        vq_full,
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
    assign vq_full  = (head[3:0] == tail[3:0]) && (head[4] != tail[4]);
    assign vq_empty = head == tail;

    // an entry is filled once its verdict or mark arrives, in any order
    assign head_valid   = (head != tail) && filled[head[3:0]];
    assign head_verdict = entries[head[3:0]][19:0];
    assign head_mark    = entries[head[3:0]][21:20];

    always @(posedge clk)
        if (vq_write)
            entries[vq_index] <= {vq_mark, vq_verdict};

    always @(posedge clk or posedge reset)
        if (reset) begin
            head   <= 5'd0;
            tail   <= 5'd0;
            filled <= 16'd0;
        end else begin
            if (vq_reserve)
                tail <= tail + 5'd1;
            if (head_pop)
                head <= head + 5'd1;
            filled <= (filled & ~(head_pop ? 16'd1 << head[3:0] : 16'd0))
                    | (vq_write ? 16'd1 << vq_index : 16'd0);
        end

endmodule

`default_nettype wire
