`default_nettype none

// Parser lane stand-in: windows are kept per ring slot as the beats arrive, and a frame is
// handed out once its window is complete and a delay taken from the frame has passed, in any
// order, so that verdicts come back out of order.
module stub_parser_lane #(
    parameter PARSE_SLOTS = 9
) (
    input  wire                   core_clk,
    input  wire                   core_reset,
    output wire [PARSE_SLOTS-1:0] slot_free,
    input  wire                   frame_start,
    input  wire [3:0]             frame_slot,
    input  wire [22:0]            frame_token,
    input  wire                   window_open,
    input  wire [3:0]             window_slot,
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
    integer               wait_cycles [0:PARSE_SLOTS-1];
    reg [7:0]             window [0:16*256-1];
    integer               beats [0:15];

    integer frames_started;
    integer early_beats;
    integer errors;
    integer slot, k, chosen, ring;
    reg [8:0] window_length;

    assign slot_free = ~busy;

    initial begin
        frames_started = 0;
        early_beats = 0;
        errors = 0;
        for (k = 0; k < 16; k = k + 1)
            beats[k] = 0;
    end

    always @* begin
        bank_busy = 2'b00;
        for (slot = 0; slot < PARSE_SLOTS; slot = slot + 1)
            if (busy[slot])
                bank_busy[token[slot][11]] = 1'b1;
    end

    function integer beats_needed;
        input [22:0] frame;
        reg [8:0] length;
        begin
            length = window_of(frame[10:0]);
            beats_needed = length[8:3] + {5'd0, length[2:0] != 3'd0};
        end
    endfunction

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

            // the open clears the slot's count; a beat of the same slot would be a late one
            if (window_open && beat_write && beat_slot == window_slot) begin
                $display("ERROR parser: window_open of ring slot %0d meets one of its beats", window_slot);
                errors = errors + 1;
            end
            if (window_open)
                beats[window_slot] = 0;
            if (beat_write && !(window_open && beat_slot == window_slot)) begin
                if (beat_index != beats[beat_slot]) begin
                    $display("ERROR parser: ring slot %0d beat %0d out of order", beat_slot, beat_index);
                    errors = errors + 1;
                end
                for (k = 0; k < 8; k = k + 1)
                    window[256*beat_slot + 8*beat_index + k] = beat_data[8*k +: 8];
                beats[beat_slot] = beats[beat_slot] + 1;
            end

            if (frame_start) begin
                if (frame_slot >= PARSE_SLOTS || busy[frame_slot]) begin
                    $display("ERROR parser: frame_start on busy slot %0d", frame_slot);
                    errors = errors + 1;
                end
                busy[frame_slot]     <= 1'b1;
                token[frame_slot]    <= frame_token;
                wait_cycles[frame_slot] = -1;
                frames_started = frames_started + 1;
                if (beats[frame_token[15:12]] >= 1)
                    early_beats = early_beats + 1;
            end

            // completion once the window has landed, then the delay byte, times two
            for (slot = 0; slot < PARSE_SLOTS; slot = slot + 1)
                if (busy[slot] && !presented[slot] && !(frame_start && frame_slot == slot)) begin
                    ring = token[slot][15:12];
                    if (wait_cycles[slot] < 0 && beats[ring] >= beats_needed(token[slot]))
                        wait_cycles[slot] = 2 * window[256*ring + 14];
                    else if (wait_cycles[slot] > 0)
                        wait_cycles[slot] = wait_cycles[slot] - 1;
                end

            // any finished frame may go first, so that verdicts come back out of order
            if (!result_valid || result_ready) begin
                chosen = -1;
                for (slot = PARSE_SLOTS - 1; slot >= 0; slot = slot - 1)
                    if (busy[slot] && !presented[slot] && wait_cycles[slot] == 0
                            && !(result_valid && presented[slot]))
                        chosen = slot;
                if (chosen >= 0) begin
                    ring = token[chosen][15:12];
                    window_length    = window_of(token[chosen][10:0]);
                    result_valid     <= 1'b1;
                    presented[chosen] <= 1'b1;
                    result_token     <= token[chosen];
                    result_exception <= window[256*ring + 15][2:0];
                    result_directory <= stub_directory(window[256*ring + 16], window_length);
                end
            end
        end

    wire unused = &{1'b0, node_write, node_index, node_record, write_bank};

endmodule

`default_nettype wire
