`default_nettype none

// two copies of one register in one process without keep, and a flag without keep that
// matches a kept reset stage
module twin_copies (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] data,
    output wire [3:0] left,
    output wire [3:0] right,
    output wire [3:0] mirror,
    output wire [1:0] released
);

    reg [3:0] left_copy;
    reg [3:0] right_copy;
    reg [3:0] mirror_value;
    reg       release_stage;
    reg       restore;

    always @(posedge clk or posedge reset)
        if (reset) begin
            left_copy  <= 4'd0;
            right_copy <= 4'd0;
        end else begin
            left_copy  <= data;
            right_copy <= data;
        end

    always @*
        mirror_value = left_copy;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            release_stage <= 1'b1;
        else
            release_stage <= 1'b0;

    always @(posedge clk or posedge reset)
        if (reset)
            restore <= 1'b1;
        else
            restore <= 1'b0;

    assign left = left_copy;
    assign right = right_copy;
    assign mirror = mirror_value;
    assign released = {release_stage, restore};

endmodule

// the same registers, each in a kept process, and two status flags that are equal by design
module twin_copies_kept (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] data,
    input  wire       start,
    output wire [3:0] left,
    output wire [3:0] right,
    output wire [3:0] mirror,
    output wire [1:0] released,
    output wire [1:0] status
);

    reg [3:0] left_copy;
    reg [3:0] right_copy;
    reg [3:0] mirror_value;
    reg       release_stage;
    reg       restore;
    reg       busy;
    reg       active;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            left_copy <= 4'd0;
        else
            left_copy <= data;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            right_copy <= 4'd0;
        else
            right_copy <= data;

    always @*
        mirror_value = left_copy;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            release_stage <= 1'b1;
        else
            release_stage <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            restore <= 1'b1;
        else
            restore <= 1'b0;

    always @(posedge clk or posedge reset)
        if (reset) begin
            busy   <= 1'b0;
            active <= 1'b0;
        end else begin
            busy   <= start;
            active <= start;
        end

    assign left = left_copy;
    assign right = right_copy;
    assign mirror = mirror_value;
    assign released = {release_stage, restore};
    assign status = {busy, active};

endmodule

`default_nettype wire
