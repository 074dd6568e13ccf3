`default_nettype none

// no table is written before the frames arrive
module tb_four_state;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          fv_valid = 1'b0;
    reg  [22:0]  fv_token = 23'd0;
    reg  [2:0]   fv_exception = 3'd0;
    reg  [767:0] fv_fields = 768'd0;

    wire         fv_ready;
    wire         fv_release;
    wire         verdict_valid;
    wire [22:0]  verdict_token;
    wire [1:0]   verdict_kind;
    wire [3:0]   verdict_action;
    wire [10:0]  verdict_rule;
    wire [2:0]   verdict_exc;
    wire         ecc_corrected;
    wire         ecc_double;
    wire [1:0]   bank_busy;

    classifier dut (
        .clk            (clk),
        .reset          (reset),
        .fv_valid       (fv_valid),
        .fv_ready       (fv_ready),
        .fv_release     (fv_release),
        .fv_token       (fv_token),
        .fv_exception   (fv_exception),
        .fv_fields      (fv_fields),
        .verdict_valid  (verdict_valid),
        .verdict_token  (verdict_token),
        .verdict_kind   (verdict_kind),
        .verdict_action (verdict_action),
        .verdict_rule   (verdict_rule),
        .verdict_exc    (verdict_exc),
        .ecc_corrected  (ecc_corrected),
        .ecc_double     (ecc_double),
        .bank_busy      (bank_busy),
        .profile_write  (1'b0),
        .profile_index  (2'd0),
        .profile_record (160'd0),
        .action_write   (1'b0),
        .action_index   (4'd0),
        .action_record  (4'd0),
        .entry_write    (1'b0),
        .entry_index    (11'd0),
        .entry_record   (72'd0),
        .write_bank     (1'b0)
    );

    always #5 clk = ~clk;

    integer cycle;
    integer unknown = 0;
    integer verdicts = 0;
    integer sent = 0;

    // one frame of each bank and one exception, each held until taken, then idle
    initial begin
        #22 reset = 1'b0;
        for (cycle = 0; cycle < 60; cycle = cycle + 1) begin
            @(negedge clk);
            fv_valid = cycle >= 2 && sent < 3;
            fv_token = {3'd1, 8'd0, sent == 1, 11'd64};
            fv_exception = sent == 2 ? 3'd2 : 3'd0;
            #1;
            if (^{fv_ready, fv_release, verdict_valid, ecc_corrected, ecc_double, bank_busy} === 1'bx)
                unknown = unknown + 1;
            if (verdict_valid === 1'b1)
                verdicts = verdicts + 1;
            if (fv_valid && fv_ready === 1'b1)
                sent = sent + 1;
        end
        $display("%0d cycles after reset, control outputs unknown in %0d, %0d verdicts", cycle, unknown, verdicts);
        if (unknown != 0 || verdicts != 3) begin
            $display("four-state check failed");
            $fatal(1);
        end
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule

`default_nettype wire
