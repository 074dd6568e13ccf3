`default_nettype none

module entry_check (
    input  wire        clk,
    input  wire [71:0] entry,
    input  wire [1:0]  expected_profile,
    input  wire [45:0] expected_tag,
    output reg         hit,
    output reg  [10:0] rule,
    output reg  [3:0]  action,
    output reg         corrected,
    output reg         uncorrectable
);

    // codeword position of data bit j: the (j+1)-th integer from 3 up that is not a power of two
    function [6:0] data_position;
        input integer data_bit;
        integer candidate, count;
        begin
            data_position = 7'd0;
            count = -1;
            for (candidate = 3; candidate < 72; candidate = candidate + 1)
                if ((candidate & (candidate - 1)) != 0) begin
                    count = count + 1;
                    if (count == data_bit)
                        data_position = candidate[6:0];
                end
        end
    endfunction

    function [63:0] check_mask;
        input [2:0] check_bit;
        integer j;
        reg [6:0] position;
        begin
            for (j = 0; j < 64; j = j + 1) begin
                position = data_position(j);
                check_mask[j] = position[check_bit];
            end
        end
    endfunction

    // syndrome stage
    reg [6:0]  syndrome;
    reg        parity_error;
    reg [63:0] data;
    reg [48:0] expected;

    wire [6:0] recomputed;

    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : check_bits
            localparam [63:0] MASK = check_mask(i);
            assign recomputed[i] = ^(entry[63:0] & MASK);
        end
    endgenerate

    always @(posedge clk) begin
        syndrome <= recomputed ^ entry[70:64];
        parity_error <= ^entry;
        data <= entry[63:0];
        expected <= {1'b1, expected_profile, expected_tag};
    end

    // correct and compare
    wire [15:0] syndrome_low;
    wire [7:0]  syndrome_high;
    wire [63:0] flip;

    generate
        for (i = 0; i < 16; i = i + 1) begin : decode_low
            assign syndrome_low[i] = syndrome[3:0] == i;
        end
        for (i = 0; i < 8; i = i + 1) begin : decode_high
            assign syndrome_high[i] = parity_error && syndrome[6:4] == i;
        end
        for (i = 0; i < 64; i = i + 1) begin : decode_data
            localparam [6:0] POSITION = data_position(i);
            assign flip[i] = syndrome_low[POSITION[3:0]] & syndrome_high[POSITION[6:4]];
        end
    endgenerate

    // a syndrome above 71 with odd parity has no single-bit explanation
    wire beyond = syndrome[6] & |syndrome[5:3];
    wire single = parity_error & ~beyond;
    wire double = parity_error ? beyond : |syndrome;

    always @(posedge clk) begin
        hit <= ~double & ~|(data[63:15] ^ flip[63:15] ^ expected);
        rule <= data[14:4] ^ flip[14:4];
        action <= data[3:0] ^ flip[3:0];
        corrected <= single;
        uncorrectable <= double;
    end

endmodule

`default_nettype wire
