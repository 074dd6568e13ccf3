`default_nettype none

module stub_parser_lane #(
    parameter PARSE_SLOTS = 9
) (
    input  wire                   core_clk,
    input  wire                   core_reset,
    output wire [PARSE_SLOTS-1:0] slot_free,
    input  wire                   frame_start,
    input  wire [3:0]             frame_slot,
    input  wire [22:0]            frame_token,
    input  wire                   beat_write,
    input  wire [3:0]             beat_slot,
    input  wire [4:0]             beat_index,
    input  wire [63:0]            beat_data,
    output reg                    result_valid,
    input  wire                   result_ready,
    output reg  [22:0]            result_token,
    output reg  [2:0]             result_exception,
    output reg  [263:0]           result_directory,
    output reg  [1:0]             bank_busy,
    input  wire                   node_write,
    input  wire [5:0]             node_index,
    input  wire [322:0]           node_record,
    input  wire                   write_bank
);

`include "stub_rules.vh"

    reg [PARSE_SLOTS-1:0] busy;
    reg [PARSE_SLOTS-1:0] presented;
    reg [22:0]            token [0:PARSE_SLOTS-1];
    reg [5:0]             beats [0:PARSE_SLOTS-1];
    integer               wait_cycles [0:PARSE_SLOTS-1];
    reg [7:0]             window [0:PARSE_SLOTS*256-1];

    integer frames_started;
    integer errors;
    integer cycle = 0;
    integer start_cycle [0:PARSE_SLOTS-1];
    integer slot, k, chosen;
    reg [8:0] window_length;

    assign slot_free = ~busy;

    initial begin
        frames_started = 0;
        errors = 0;
    end

    always @* begin
        bank_busy = 2'b00;
        for (slot = 0; slot < PARSE_SLOTS; slot = slot + 1)
            if (busy[slot])
                bank_busy[token[slot][11]] = 1'b1;
    end

    function [5:0] beats_needed;
        input [22:0] frame;
        reg [8:0] length;
        begin
            length = window_of(frame[10:0]);
            beats_needed = length[8:3] + {5'd0, length[2:0] != 3'd0};
        end
    endfunction

    always @(posedge core_clk)
        cycle = cycle + 1;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            busy         <= {PARSE_SLOTS{1'b0}};
            presented    <= {PARSE_SLOTS{1'b0}};
            result_valid <= 1'b0;
        end else begin
            // slot freed by the extractor
            if (result_valid && result_ready) begin
                result_valid <= 1'b0;
                for (slot = 0; slot < PARSE_SLOTS; slot = slot + 1)
                    if (presented[slot]) begin
                        busy[slot]      <= 1'b0;
                        presented[slot] <= 1'b0;
                    end
            end

            if (frame_start) begin
                if (frame_slot >= PARSE_SLOTS || busy[frame_slot]) begin
                    $display("ERROR parser: frame_start on busy slot %0d", frame_slot);
                    errors = errors + 1;
                end
                busy[frame_slot]     <= 1'b1;
                token[frame_slot]    <= frame_token;
                beats[frame_slot]    <= 6'd0;
                wait_cycles[frame_slot] = -1;
                start_cycle[frame_slot] = cycle;
                frames_started = frames_started + 1;
            end

            if (beat_write) begin
                if (!(busy[beat_slot] || (frame_start && frame_slot == beat_slot))) begin
                    $display("ERROR parser: beat for idle slot %0d", beat_slot);
                    errors = errors + 1;
                end else if (!(frame_start && frame_slot == beat_slot) && beat_index != beats[beat_slot][4:0]) begin
                    $display("ERROR parser: slot %0d beat %0d out of order", beat_slot, beat_index);
                    errors = errors + 1;
                end
                if (beat_index == 5'd0 && !(frame_start && frame_slot == beat_slot)
                        && cycle - start_cycle[beat_slot] != 1) begin
                    $display("ERROR parser: slot %0d first beat %0d cycles after frame_start", beat_slot,
                             cycle - start_cycle[beat_slot]);
                    errors = errors + 1;
                end
                for (k = 0; k < 8; k = k + 1)
                    window[256*beat_slot + 8*beat_index + k] = beat_data[8*k +: 8];
                beats[beat_slot] <= {1'b0, beat_index} + 6'd1;
            end

            // completion after every beat and the delay byte, times two
            for (slot = 0; slot < PARSE_SLOTS; slot = slot + 1)
                if (busy[slot] && !presented[slot] && !(frame_start && frame_slot == slot)) begin
                    if (wait_cycles[slot] < 0 && beats[slot] == beats_needed(token[slot]))
                        wait_cycles[slot] = 2 * window[256*slot + 14];
                    else if (wait_cycles[slot] > 0)
                        wait_cycles[slot] = wait_cycles[slot] - 1;
                end

            if (!result_valid || result_ready) begin
                chosen = -1;
                for (slot = PARSE_SLOTS - 1; slot >= 0; slot = slot - 1)
                    if (busy[slot] && !presented[slot] && wait_cycles[slot] == 0
                            && !(result_valid && presented[slot]))
                        chosen = slot;
                if (chosen >= 0) begin
                    window_length    = window_of(token[chosen][10:0]);
                    result_valid     <= 1'b1;
                    presented[chosen] <= 1'b1;
                    result_token     <= token[chosen];
                    result_exception <= window[256*chosen + 15][2:0];
                    result_directory <= stub_directory(window[256*chosen + 16], window_length);
                end
            end
        end

    wire unused = &{1'b0, node_write, node_index, node_record, write_bank};

endmodule

`default_nettype wire
