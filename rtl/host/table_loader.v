`default_nettype none

module table_loader #(
    parameter BUSY_LAG = 1
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         power_on_reset,

    input  wire         word_write,
    input  wire [23:0]  word_address,
    input  wire [31:0]  word_data,
    input  wire         commit,
    input  wire         write_refused,
    input  wire         core_running,
    input  wire         core_released,
    output wire         refuse_write,
    output wire         refuse_commit,
    output wire         load_aborted,

    input  wire [1:0]   lane0_bank_busy,
    input  wire [1:0]   lane1_bank_busy,
    output wire         swap_busy,

    output reg          node_write,
    output reg  [5:0]   node_index,
    output reg  [322:0] node_record,
    output reg          profile_write,
    output reg  [1:0]   profile_index,
    output reg  [159:0] profile_record,
    output reg          action_write,
    output reg  [3:0]   action_index,
    output reg  [3:0]   action_record,
    output reg          entry_write,
    output reg  [10:0]  entry_index,
    output reg  [71:0]  entry_record,
    output wire         write_bank,
    output reg          active_bank,
    output reg          tables_valid
);

    localparam SETTLE = BUSY_LAG + 1;

    // bank state, kept through a core reset
    reg       settled_bank;
    reg [2:0] settle_count;
    reg       load_open;

    // the first stage of the busy view, further stages are in the lanes
    reg [1:0] bank_busy_seen;

    assign swap_busy  = active_bank != settled_bank;
    assign write_bank = ~active_bank;

    wire word_accept   = word_write && !swap_busy;
    wire commit_accept = commit && !swap_busy && !write_refused;

    assign refuse_write  = word_write && swap_busy;
    assign refuse_commit = commit && !commit_accept;
    assign load_aborted  = core_released && load_open;

    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset) begin
            active_bank    <= 1'b0;
            settled_bank   <= 1'b0;
            tables_valid   <= 1'b0;
            settle_count   <= 3'd0;
            load_open      <= 1'b0;
            bank_busy_seen <= 2'b00;
        end else begin
            bank_busy_seen <= lane0_bank_busy | lane1_bank_busy;

            // a core reset empties the lanes, so the swap ends at once
            if (commit_accept) begin
                active_bank  <= ~active_bank;
                settle_count <= SETTLE[2:0];
            end else if (swap_busy && !core_running) begin
                settled_bank <= active_bank;
                tables_valid <= 1'b1;
                settle_count <= 3'd0;
            end else if (settle_count != 3'd0)
                settle_count <= settle_count - 3'd1;
            else if (swap_busy && !bank_busy_seen[settled_bank]) begin
                settled_bank <= active_bank;
                tables_valid <= 1'b1;
            end

            if (commit_accept)
                load_open <= 1'b0;
            else if (word_accept)
                load_open <= 1'b1;
        end

    // word decode
    wire       in_table   = word_address[23:14] == 10'd0;
    wire       is_node    = in_table && word_address[13:10] == 4'd0;
    wire       is_profile = in_table && word_address[13:5] == 9'h020;
    wire       is_action  = in_table && (word_address[13:2] == 12'h108 || word_address[13:3] == 11'h085);
    wire       is_entry   = in_table && (word_address[13:12] == 2'b01 || word_address[13:12] == 2'b10);
    wire [3:0] node_word  = word_address[3:0];

    // Each accepted word is decoded into one flag per record word, and the record takes it in
    // the next cycle. The word's address and data are still held then, because the host side
    // loads the next command only after its response.
    reg [15:0] node_load;
    reg [4:0]  profile_load;
    reg        action_load;
    reg [2:0]  entry_load;

    always @(posedge clk or posedge reset)
        if (reset) begin
            node_load    <= 16'd0;
            profile_load <= 5'd0;
            action_load  <= 1'b0;
            entry_load   <= 3'd0;
        end else begin : decode
            integer i;

            for (i = 0; i < 16; i = i + 1)
                node_load[i] <= word_accept && is_node && node_word == i[3:0];
            for (i = 0; i < 5; i = i + 1)
                profile_load[i] <= word_accept && is_profile && word_address[2:0] == i[2:0];
            action_load <= word_accept && is_action;
            for (i = 0; i < 3; i = i + 1)
                entry_load[i] <= word_accept && is_entry && word_address[1:0] == i[1:0];
        end

    // record staging
    always @(posedge clk or posedge reset)
        if (reset) begin
            node_write     <= 1'b0;
            node_index     <= 6'd0;
            node_record    <= 323'd0;
            profile_write  <= 1'b0;
            profile_index  <= 2'd0;
            profile_record <= 160'd0;
            action_write   <= 1'b0;
            action_index   <= 4'd0;
            action_record  <= 4'd0;
            entry_write    <= 1'b0;
            entry_index    <= 11'd0;
            entry_record   <= 72'd0;
        end else begin : staging
            integer i;

            node_write    <= 1'b0;
            profile_write <= 1'b0;
            action_write  <= 1'b0;
            entry_write   <= 1'b0;

            if (node_load[0]) begin
                node_record[15:0]  <= word_data[15:0];
                node_record[22:16] <= word_data[22:16];
                node_record[23]    <= word_data[31];
                node_record[29:24] <= word_data[29:24];
            end
            if (node_load[1]) begin
                node_record[37:30] <= word_data[7:0];
                node_record[45:38] <= word_data[15:8];
                node_record[48:46] <= word_data[18:16];
                node_record[50:49] <= word_data[21:20];
                node_record[58:51] <= word_data[31:24];
            end
            if (node_load[2]) begin
                node_record[66:59] <= word_data[7:0];
                node_record[74:67] <= word_data[15:8];
            end

            for (i = 0; i < 4; i = i + 1)
                if (node_load[i + 4])
                    node_record[259 + 16*i +: 16] <= {word_data[31], word_data[25:24],
                                                      word_data[20:16], word_data[7:0]};

            for (i = 0; i < 8; i = i + 1)
                if (node_load[i + 8])
                    node_record[75 + 23*i +: 23] <= {word_data[31], word_data[21:16], word_data[15:0]};

            if (node_load[15]) begin
                node_write <= 1'b1;
                node_index <= word_address[9:4];
            end

            for (i = 0; i < 5; i = i + 1)
                if (profile_load[i])
                    profile_record[32*i +: 32] <= word_data;
            if (profile_load[4]) begin
                profile_write <= 1'b1;
                profile_index <= word_address[4:3];
            end

            if (action_load) begin
                action_write  <= 1'b1;
                action_index  <= {word_address[3], word_address[3] ? word_address[2:0] : {1'b0, word_address[1:0]}};
                action_record <= word_data[3:0];
            end

            if (entry_load[0])
                entry_record[31:0] <= word_data;
            if (entry_load[1])
                entry_record[63:32] <= word_data;
            if (entry_load[2]) begin
                entry_record[71:64] <= word_data[7:0];
                entry_write <= 1'b1;
                entry_index <= {word_address[13], word_address[11:2]};
            end
        end

endmodule

`default_nettype wire
