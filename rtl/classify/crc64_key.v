`default_nettype none

// key[135] is the first bit shifted in
module crc64_key (
    input  wire [135:0] key,
    output wire [63:0]  crc
);

    localparam [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

    // key bit k adds x^(64+k) mod G to the result, which is the polynomial
    // stepped k more times through the register
    function [135:0] column_mask;
        input [5:0] result_bit;
        integer k;
        reg [63:0] state;
        begin
            state = POLYNOMIAL;
            for (k = 0; k < 136; k = k + 1) begin
                column_mask[k] = state[result_bit];
                state = {state[62:0], 1'b0} ^ (state[63] ? POLYNOMIAL : 64'd0);
            end
        end
    endfunction

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : result_bits
            localparam [135:0] MASK = column_mask(i);
            assign crc[i] = ^(key & MASK);
        end
    endgenerate

endmodule

`default_nettype wire
