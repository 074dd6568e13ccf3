// Bytes 14 to 20 of a test frame carry its parse delay, exception, directory
// seed, action byte, number and port. The control word packs the first four as
// {delay, exception[2:0], seed, action}.
function [7:0] frame_byte;
    input [2:0]  port;
    input [15:0] number;
    input [26:0] control;
    input [10:0] position;
    begin
        case (position)
            11'd14:  frame_byte = control[26:19];
            11'd15:  frame_byte = {5'd0, control[18:16]};
            11'd16:  frame_byte = control[15:8];
            11'd17:  frame_byte = control[7:0];
            11'd18:  frame_byte = number[15:8];
            11'd19:  frame_byte = number[7:0];
            11'd20:  frame_byte = {5'd0, port};
            default: frame_byte = position[7:0] * 8'd37 + number[7:0] * 8'd11 + {5'd0, port} * 8'd101
                                  + {5'd0, position[10:8]} * 8'd7 + number[15:8];
        endcase
    end
endfunction

function [31:0] mix;
    input [31:0] value;
    reg   [31:0] x;
    begin
        x = value * 32'h9e3779b1;
        x = x ^ (x >> 15);
        x = x * 32'h2c1b3c6d;
        mix = x ^ (x >> 12);
    end
endfunction

// slot 0 holds the action byte, slot 1 the frame number, the rest are drawn from the seed
function [263:0] stub_directory;
    input [7:0] seed;
    input [8:0] window_length;
    integer     entry;
    reg [31:0]  x;
    reg [1:0]   width_m1;
    reg [8:0]   address;
    begin
        stub_directory = 264'd0;
        stub_directory[10:0]  = {1'b1, 8'd17, 2'd0};
        stub_directory[21:11] = {1'b1, 8'd18, 2'd1};
        for (entry = 2; entry < 24; entry = entry + 1) begin
            x = mix({16'd0, seed, entry[7:0]} + 32'd1);
            width_m1 = x[3:2];
            address  = x[23:16] % (window_length - {7'd0, width_m1});
            if (x[1:0] != 2'd0)
                stub_directory[11*entry +: 11] = {1'b1, address[7:0], width_m1};
        end
    end
endfunction

function [8:0] window_of;
    input [10:0] length;
    begin
        window_of = (length - 11'd4 > 11'd256) ? 9'd256 : length[8:0] - 9'd4;
    end
endfunction

// exception 1 forwards and the others drop; action bit 7 turns a hit into a miss
function [19:0] stub_verdict;
    input [26:0] control;
    input [15:0] number;
    begin
        if (control[18:16] != 3'd0)
            stub_verdict = {2'd2, 3'd0, control[18:16] == 3'd1, 11'd0, control[18:16]};
        else if (control[7])
            stub_verdict = {2'd1, 2'd0, control[1:0], 11'd0, 3'd0};
        else
            stub_verdict = {2'd0, 2'd0, control[1:0], number[10:0], 3'd0};
    end
endfunction
