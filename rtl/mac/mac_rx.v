`default_nettype none

module mac_rx (
    input  wire        rx_clk,
    input  wire        reset,

    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_error,

    input  wire        word_room,
    input  wire        descriptor_room,
    output reg         word_write,
    output reg  [63:0] word_data,
    output reg         word_partial,
    output reg         frame_commit,
    output reg         frame_abort,
    output reg  [10:0] commit_length,

    output reg         fcs_error,
    output reg         runt,
    output reg         oversize,
    output reg         overflow
);

    localparam MIN_LENGTH = 11'd64;
    localparam MAX_LENGTH = 11'd1526;
    localparam CRC_RESIDUE = 32'hDEBB20E3;

    localparam WAIT_IDLE = 3'd0;
    localparam IDLE      = 3'd1;
    localparam PREAMBLE  = 3'd2;
    localparam DATA      = 3'd3;
    localparam FINISH    = 3'd4;
    localparam DECIDE    = 3'd5;

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[bit_index]}});
            crc_byte = value;
        end
    endfunction

    reg [2:0]  state;
    reg [10:0] length;
    reg [31:0] crc;
    reg        no_room;
    reg        bad_symbol;
    reg        too_long;
    reg        too_short;
    reg        bad_crc;

    wire [2:0] lane = length[2:0];

    // reset on clock edges only, since word_write and word_data write the receive FIFO
    always @(posedge rx_clk) begin
        if (reset) begin
            state         <= WAIT_IDLE;
            length        <= 11'd0;
            crc           <= 32'hFFFFFFFF;
            no_room       <= 1'b0;
            bad_symbol    <= 1'b0;
            too_long      <= 1'b0;
            too_short     <= 1'b0;
            bad_crc       <= 1'b0;
            word_write    <= 1'b0;
            word_data     <= 64'd0;
            word_partial  <= 1'b0;
            frame_commit  <= 1'b0;
            frame_abort   <= 1'b0;
            commit_length <= 11'd0;
            fcs_error     <= 1'b0;
            runt          <= 1'b0;
            oversize      <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            word_write   <= 1'b0;
            word_partial <= 1'b0;
            frame_commit <= 1'b0;
            frame_abort  <= 1'b0;
            fcs_error    <= 1'b0;
            runt         <= 1'b0;
            oversize     <= 1'b0;
            overflow     <= 1'b0;

            case (state)
                // after reset the first frame is the one that starts after idle
                WAIT_IDLE:
                    if (!rx_valid)
                        state <= IDLE;

                IDLE: begin
                    length     <= 11'd0;
                    crc        <= 32'hFFFFFFFF;
                    no_room    <= 1'b0;
                    bad_symbol <= 1'b0;
                    // the preamble can be lost entirely ahead of the SFD
                    if (rx_valid)
                        state <= rx_error ? WAIT_IDLE : rx_data == 8'h55 ? PREAMBLE
                               : rx_data == 8'hD5 ? DATA : WAIT_IDLE;
                end

                PREAMBLE:
                    if (!rx_valid)
                        state <= IDLE;
                    else if (rx_error || (rx_data != 8'h55 && rx_data != 8'hD5))
                        state <= WAIT_IDLE;
                    else if (rx_data == 8'hD5)
                        state <= DATA;

                DATA:
                    if (rx_valid) begin
                        crc <= crc_byte(crc, rx_data);
                        if (rx_error)
                            bad_symbol <= 1'b1;

                        // the count stops at MAX_LENGTH + 1, which marks the frame oversize
                        if (length <= MAX_LENGTH)
                            length <= length + 11'd1;

                        // Bytes are assembled in place and a word is written as it
                        // fills. The next byte lands in the edge that writes it.
                        word_data[8*lane +: 8] <= rx_data;
                        // a frame's first word waits for a free descriptor, so that every
                        // published frame can be described
                        if (lane == 3'd7) begin
                            if (!word_room || (length[10:3] == 8'd0 && !descriptor_room))
                                no_room <= 1'b1;
                            else if (!no_room && length < MAX_LENGTH)
                                word_write <= 1'b1;
                        end
                    end else begin
                        state <= FINISH;
                    end

                // the length and FCS are final here, and judged a cycle ahead of the decision
                FINISH: begin
                    state     <= DECIDE;
                    too_long  <= length > MAX_LENGTH;
                    too_short <= length < MIN_LENGTH;
                    bad_crc   <= crc != CRC_RESIDUE;
                    if (lane != 3'd0 && length <= MAX_LENGTH) begin
                        if (!word_room)
                            no_room <= 1'b1;
                        else if (!no_room) begin
                            word_write   <= 1'b1;
                            word_partial <= 1'b1;
                        end
                    end
                end

                DECIDE: begin
                    state <= IDLE;
                    commit_length <= length;
                    if (too_long) begin
                        oversize <= 1'b1;
                        frame_abort <= 1'b1;
                    end else if (too_short) begin
                        runt <= 1'b1;
                        frame_abort <= 1'b1;
                    end else if (bad_symbol || bad_crc) begin
                        fcs_error <= 1'b1;
                        frame_abort <= 1'b1;
                    end else if (no_room) begin
                        overflow <= 1'b1;
                        frame_abort <= 1'b1;
                    end else begin
                        frame_commit <= 1'b1;
                    end
                end

                default:
                    state <= WAIT_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
