`default_nettype none

module stub_classifier #(
    parameter SEED = 1
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         fv_valid,
    output wire         fv_ready,
    output wire         fv_release,
    input  wire [22:0]  fv_token,
    input  wire [2:0]   fv_exception,
    input  wire [767:0] fv_fields,
    output reg          verdict_valid,
    output reg  [22:0]  verdict_token,
    output reg  [1:0]   verdict_kind,
    output reg  [3:0]   verdict_action,
    output reg  [10:0]  verdict_rule,
    output reg  [2:0]   verdict_exc,
    output wire         ecc_corrected,
    output wire         ecc_double,
    output reg  [1:0]   bank_busy,
    input  wire         profile_write,
    input  wire [1:0]   profile_index,
    input  wire [159:0] profile_record,
    input  wire         action_write,
    input  wire [3:0]   action_index,
    input  wire [3:0]   action_record,
    input  wire         entry_write,
    input  wire [10:0]  entry_index,
    input  wire [71:0]  entry_record,
    input  wire         write_bank
);

    integer    seed;
    integer    latency;
    reg        busy;
    reg [22:0] token;
    reg [2:0]  exception;
    reg [7:0]  action_byte;
    reg [10:0] rule;

    initial seed = SEED;

    assign fv_ready      = ~busy;
    assign fv_release    = ~busy | latency <= 3;
    assign ecc_corrected = 1'b0;
    assign ecc_double    = 1'b0;

    always @* begin
        bank_busy = 2'b00;
        if (busy)
            bank_busy[token[11]] = 1'b1;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            busy          <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= 1'b0;
            if (fv_valid && fv_ready) begin
                busy        <= 1'b1;
                token       <= fv_token;
                exception   <= fv_exception;
                action_byte <= fv_fields[7:0];
                rule        <= fv_fields[42:32];
                latency = 1 + (($random(seed) & 32'h7fffffff) % 8);
            end else if (busy) begin
                latency = latency - 1;
                if (latency == 0) begin
                    busy           <= 1'b0;
                    verdict_valid  <= 1'b1;
                    verdict_token  <= token;
                    verdict_exc    <= exception;
                    if (exception != 3'd0) begin
                        verdict_kind   <= 2'd2;
                        verdict_action <= {3'd0, exception == 3'd1};
                        verdict_rule   <= 11'd0;
                    end else if (action_byte[7]) begin
                        verdict_kind   <= 2'd1;
                        verdict_action <= {2'd0, action_byte[1:0]};
                        verdict_rule   <= 11'd0;
                    end else begin
                        verdict_kind   <= 2'd0;
                        verdict_action <= {2'd0, action_byte[1:0]};
                        verdict_rule   <= rule;
                    end
                end
            end
        end

    wire unused = &{1'b0, profile_write, profile_index, profile_record, action_write, action_index,
                    action_record, entry_write, entry_index, entry_record, write_bank};

endmodule

`default_nettype wire
