`default_nettype none

module stub_tx_buffer #(
    parameter PORT = 4
) (
    input  wire        clk,
    input  wire        reset,
    output reg  [9:0]  tx_free_words,
    input  wire        tx_write,
    input  wire [63:0] tx_data,
    input  wire        tx_end,
    input  wire [10:0] tx_length,
    output wire        tx_ready
);

`include "stub_rules.vh"

    integer    capacity, occupancy, draining, held_in_reset, cuts;
    reg        cut, open, accepted;
    integer    frames, errors, count, free_at_start, last_number;
    reg [7:0]  bytes [0:2047];
    reg [15:0] number;
    reg [26:0] control;
    integer    k, expected_words, number_value;

    initial begin
        capacity = 512;
        occupancy = 0;
        draining = 1;
        held_in_reset = 0;
        cuts = 0;
        cut = 1'b0;
        open = 1'b0;
        frames = 0;
        errors = 0;
        count = 0;
        last_number = -1;
    end

    assign tx_ready = ~reset && held_in_reset == 0;

    always @(posedge clk) begin
        if (draining != 0 && occupancy > 0)
            occupancy = occupancy - 1;

        // A reset empties the buffer and refuses writes. A frame open at the
        // reset, counted from every write offered, is cut and the rest of it is
        // dropped up to its last word.
        accepted = 1'b0;
        if (held_in_reset != 0) begin
            held_in_reset = held_in_reset - 1;
            occupancy = 0;
            count = 0;
            if ((open || (tx_write && !tx_end)) && !cut) begin
                cut = 1'b1;
                cuts = cuts + 1;
            end
        end else if (tx_write && cut) begin
            if (tx_end)
                cut = 1'b0;
        end else if (tx_write) begin
            accepted = 1'b1;
            if (count == 0)
                free_at_start = capacity - occupancy;
            if (occupancy >= capacity) begin
                $display("ERROR tx %0d: write into a full buffer", PORT);
                errors = errors + 1;
            end
            for (k = 0; k < 8; k = k + 1)
                bytes[8 * count + k] = tx_data[8*k +: 8];
            count = count + 1;
            occupancy = occupancy + 1;
        end
        if (tx_write)
            open = !tx_end;

        if (accepted && tx_end) begin
            expected_words = (tx_length + 7) / 8;
            number  = {bytes[18], bytes[19]};
            number_value = number;
            control = {bytes[14], bytes[15][2:0], bytes[16], bytes[17]};
            if (count != expected_words || free_at_start < expected_words) begin
                $display("ERROR tx %0d: frame of %0d words, length %0d, %0d free at its start",
                         PORT, count, tx_length, free_at_start);
                errors = errors + 1;
            end
            if (bytes[20] != (PORT ^ 4) || number_value <= last_number) begin
                $display("ERROR tx %0d: frame %0d from port %0d out of order", PORT, number, bytes[20]);
                errors = errors + 1;
            end
            for (k = 0; k < tx_length; k = k + 1)
                if (bytes[k] != frame_byte(PORT ^ 4, number, control, k[10:0])) begin
                    $display("ERROR tx %0d: frame %0d byte %0d differs", PORT, number, k);
                    errors = errors + 1;
                    k = tx_length;
                end
            last_number = number_value;
            frames = frames + 1;
            count = 0;
        end

        // the free count lags by a cycle, as a synchronized pointer would
        tx_free_words <= capacity - occupancy;
    end

endmodule

`default_nettype wire
