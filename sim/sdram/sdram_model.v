`timescale 1ps / 1ps
`default_nettype none

// behavioural model: blocking assignments keep the checks in command order
/* verilator lint_off BLKSEQ */
module sdram_model #(
    // device figures in ps, tMRD in clocks
    parameter longint POWER_UP_PS = 100_000_000,
    parameter longint REFRESH_PS = 7_812_500,
    parameter longint T_RCD_PS = 18_000,
    parameter longint T_RP_PS = 18_000,
    parameter longint T_RAS_PS = 42_000,
    parameter longint T_RAS_MAX_PS = 100_000_000,
    parameter longint T_RC_PS = 60_000,
    parameter longint T_RFC_PS = 66_000,
    parameter longint T_RRD_PS = 12_000,
    parameter longint T_WR_PS = 12_000,
    parameter longint T_MRD = 2,
    parameter integer T_AC_PS = 5_400,
    parameter integer T_OH_PS = 2_700
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam integer CAS_LATENCY = 3;
    localparam integer BURST = 8;
    localparam [12:0] MODE_WORD = 13'h0033;

    // sticky count, read by the testbench
    integer error_count;

    task automatic violation(input string message);
        error_count = error_count + 1;
        $error("sdram_model at %0t ps: %s", $time, message);
    endtask

    // storage, {bank, row, column}
    logic [31:0] store [bit [23:0]];

    // power-up: 0 CKE low, 1 NOPs, 2 precharged, 3 refreshed, 4 mode loaded
    integer init_step;
    integer refreshes;
    time    power_up_start;
    bit     cke_before;

    // bank and bus state
    bit          open_bank [0:3];
    logic [12:0] open_row [0:3];
    time         activated [0:3];
    time         precharged [0:3];
    time         write_end [0:3];
    longint      read_cycle_of [0:3];
    time         last_activate;
    time         last_refresh;
    longint      cycle;
    longint      mode_cycle;
    longint      last_read;
    longint      last_write;
    bit          refresh_late;

    // write burst in progress
    integer      write_beat;
    logic [1:0]  write_bank;
    logic [12:0] write_row;
    logic [8:0]  write_column;

    // read words by the cycle at whose edge they are valid
    bit          read_due [0:15];
    logic [23:0] read_address [0:15];

    // output driver
    logic [31:0] dq_out;
    logic        dq_drive;

    assign dq = dq_drive ? dq_out : 32'bz;

    initial begin
        error_count = 0;
        init_step = 0;
        refreshes = 0;
        power_up_start = 0;
        cke_before = 1'b0;
        last_activate = 0;
        last_refresh = 0;
        cycle = 0;
        mode_cycle = -100;
        last_read = -100;
        last_write = -100;
        refresh_late = 1'b0;
        write_beat = BURST;
        dq_out = 32'd0;
        dq_drive = 1'b0;
        for (int k = 0; k < 4; k++) begin
            open_bank[k] = 1'b0;
            open_row[k] = 13'd0;
            activated[k] = 0;
            precharged[k] = 0;
            write_end[k] = 0;
            read_cycle_of[k] = -100;
        end
        for (int k = 0; k < 16; k++)
            read_due[k] = 1'b0;
    end

    function automatic logic [8:0] burst_column(input logic [8:0] start, input logic [2:0] beat);
        burst_column = {start[8:3], start[2:0] + beat};
    endfunction

    task automatic restart();
        init_step = 0;
        refreshes = 0;
        write_beat = BURST;
        refresh_late = 1'b0;
        store.delete();
        for (int k = 0; k < 4; k++)
            open_bank[k] = 1'b0;
        for (int k = 0; k < 16; k++)
            read_due[k] = 1'b0;
    endtask

    task automatic check_since(input time since, input longint figure, input string name);
        if ($time - since < figure)
            violation($sformatf("%s: %0d ps, at least %0d ps", name, $time - since, figure));
    endtask

    task automatic close_bank(input integer k);
        if (!open_bank[k])
            return;
        check_since(activated[k], T_RAS_PS, $sformatf("tRAS of bank %0d", k));
        if (write_beat < BURST && write_bank == 2'(k))
            violation($sformatf("precharge of bank %0d cuts its write burst", k));
        else
            check_since(write_end[k], T_WR_PS, $sformatf("tWR of bank %0d", k));
        if (cycle < read_cycle_of[k] + longint'(BURST))
            violation($sformatf("precharge of bank %0d cuts its read burst", k));
        open_bank[k] = 1'b0;
        precharged[k] = $time;
    endtask

    task automatic check_all_idle(input string name);
        for (int k = 0; k < 4; k++) begin
            if (open_bank[k])
                violation($sformatf("%s with bank %0d open", name, k));
            check_since(precharged[k], T_RP_PS, $sformatf("tRP before %s", name));
        end
        check_since(last_refresh, T_RFC_PS, $sformatf("tRFC before %s", name));
        if (cycle - mode_cycle < T_MRD)
            violation($sformatf("tMRD before %s", name));
    endtask

    always @(posedge clk) begin
        logic [3:0] command;
        logic [31:0] word;
        logic [23:0] location;
        logic [3:0] next;

        command = {cs_n, ras_n, cas_n, we_n};
        cycle = cycle + 1;

        // CKE low outside power-down is taken as a new power-up, and the contents are lost
        if (!cke) begin
            if (cke_before)
                restart();
            if (!cs_n && command != 4'b0111)
                violation($sformatf("command %b with CKE low", command));
        end else if (!cke_before) begin
            if (!cs_n && command != 4'b0111)
                violation($sformatf("command %b in the cycle CKE rises", command));
            if (init_step == 0) begin
                init_step = 1;
                power_up_start = $time;
            end
        end else begin
            // write data of a burst in progress
            if (write_beat < BURST) begin
                location = {write_bank, write_row, burst_column(write_column, 3'(write_beat))};
                word = store.exists(location) ? store[location] : 32'hDEAD_BEEF;
                for (int lane = 0; lane < 4; lane++)
                    if (!dqm[lane])
                        word[8*lane +: 8] = dq[8*lane +: 8];
                store[location] = word;
                write_end[write_bank] = $time;
                write_beat = write_beat + 1;
            end

            // refresh interval and row open time
            if (init_step == 4 && !refresh_late && $time - last_refresh > REFRESH_PS) begin
                refresh_late = 1'b1;
                violation($sformatf("no refresh for more than %0d ps", REFRESH_PS));
            end
            for (int k = 0; k < 4; k++)
                if (open_bank[k] && $time - activated[k] > T_RAS_MAX_PS)
                    violation($sformatf("row of bank %0d open beyond tRAS max", k));

            if (!cs_n) begin
                case (command)
                    4'b0111: ;

                    // ACTIVE
                    4'b0011: begin
                        if (init_step != 4)
                            violation("ACTIVE before the power-up sequence ended");
                        if (open_bank[ba])
                            violation($sformatf("ACTIVE to bank %0d with a row open", ba));
                        check_since(precharged[ba], T_RP_PS, "tRP");
                        check_since(activated[ba], T_RC_PS, "tRC");
                        check_since(last_activate, T_RRD_PS, "tRRD");
                        check_since(last_refresh, T_RFC_PS, "tRFC before ACTIVE");
                        if (cycle - mode_cycle < T_MRD)
                            violation("tMRD before ACTIVE");
                        open_bank[ba] = 1'b1;
                        open_row[ba] = a;
                        activated[ba] = $time;
                        last_activate = $time;
                    end

                    // READ
                    4'b0101: begin
                        if (!open_bank[ba])
                            violation($sformatf("READ to bank %0d without an open row", ba));
                        check_since(activated[ba], T_RCD_PS, "tRCD before READ");
                        if (a[10])
                            violation("READ with auto precharge is not used");
                        if (cycle < last_read + longint'(BURST) || cycle < last_write + longint'(BURST))
                            violation("READ cuts a burst");
                        write_beat = BURST;
                        last_read = cycle;
                        read_cycle_of[ba] = cycle;
                        for (int beat = 0; beat < BURST; beat++) begin
                            next = 4'(cycle + longint'(CAS_LATENCY) + longint'(beat));
                            read_due[next] = 1'b1;
                            read_address[next] = {ba, open_row[ba], burst_column(a[8:0], 3'(beat))};
                        end
                    end

                    // WRITE
                    4'b0100: begin
                        if (!open_bank[ba])
                            violation($sformatf("WRITE to bank %0d without an open row", ba));
                        check_since(activated[ba], T_RCD_PS, "tRCD before WRITE");
                        if (a[10])
                            violation("WRITE with auto precharge is not used");
                        if (cycle < last_write + longint'(BURST))
                            violation("WRITE cuts a write burst");
                        if (cycle <= last_read + longint'(CAS_LATENCY) + longint'(BURST) - 1)
                            violation("WRITE data meets read data on the bus");
                        last_write = cycle;
                        write_bank = ba;
                        write_row = open_row[ba];
                        write_column = a[8:0];
                        location = {ba, open_row[ba], a[8:0]};
                        word = store.exists(location) ? store[location] : 32'hDEAD_BEEF;
                        for (int lane = 0; lane < 4; lane++)
                            if (!dqm[lane])
                                word[8*lane +: 8] = dq[8*lane +: 8];
                        store[location] = word;
                        write_end[ba] = $time;
                        write_beat = 1;
                    end

                    // BURST TERMINATE
                    4'b0110:
                        violation("BURST TERMINATE is not used");

                    // PRECHARGE
                    4'b0010: begin
                        if (init_step == 1) begin
                            if (!a[10])
                                violation("first precharge is not PRECHARGE ALL");
                            if ($time - power_up_start < POWER_UP_PS)
                                violation($sformatf("PRECHARGE ALL %0d ps after CKE rose, at least %0d ps",
                                                    $time - power_up_start, POWER_UP_PS));
                            init_step = 2;
                            for (int k = 0; k < 4; k++)
                                precharged[k] = $time;
                        end else begin
                            if (init_step == 0)
                                violation("PRECHARGE before power-up");
                            for (int k = 0; k < 4; k++)
                                if (a[10] || ba == 2'(k))
                                    close_bank(k);
                        end
                        if (cycle - mode_cycle < T_MRD)
                            violation("tMRD before PRECHARGE");
                    end

                    // AUTO REFRESH
                    4'b0001: begin
                        if (init_step < 2)
                            violation("AUTO REFRESH before PRECHARGE ALL of the power-up");
                        check_all_idle("AUTO REFRESH");
                        last_refresh = $time;
                        refresh_late = 1'b0;
                        if (init_step == 2 || init_step == 3) begin
                            refreshes = refreshes + 1;
                            if (refreshes == 2)
                                init_step = 3;
                        end
                    end

                    // LOAD MODE REGISTER
                    4'b0000: begin
                        if (init_step < 3)
                            violation("LOAD MODE REGISTER before two AUTO REFRESH of the power-up");
                        check_all_idle("LOAD MODE REGISTER");
                        if (a != MODE_WORD || ba != 2'd0)
                            violation($sformatf("mode %h, bank %0d: only CAS latency 3, sequential, burst of 8",
                                                a, ba));
                        mode_cycle = cycle;
                        if (init_step == 3)
                            init_step = 4;
                    end

                    default: ;
                endcase
            end
        end
        cke_before = cke;

        // word valid at the next edge: driven from tAC after this edge, the old one held until tOH
        next = 4'(cycle + 1);
        if (cke && read_due[next]) begin
            read_due[next] = 1'b0;
            word = store.exists(read_address[next]) ? store[read_address[next]] : 32'hDEAD_BEEF;
            dq_drive <= #(T_OH_PS) 1'b1;
            dq_out <= #(T_OH_PS) ~word;
            dq_out <= #(T_AC_PS) word;
        end else begin
            dq_drive <= #(T_OH_PS) 1'b0;
        end
    end

endmodule

`default_nettype wire
