`timescale 1ps/1fs
`default_nettype none

// stand-in with the pins of ipf_top: stores every good frame and sends it on the partner port
// a fixed time after its last byte, and answers a few registers over qspi
// the stand-in has no reset and starts from declared values
/* verilator lint_off PROCASSINIT */
module ipf_stub (
    input  wire        ref_clk,
    input  wire        reset_n,
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire [1:0]  phy_reset_n,
    input  wire [1:0]  phy_int_n,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_irq_n
);

    localparam [63:0] FORWARD_DELAY = 64'd1000000;
    localparam [63:0] LATE_EXTRA = 64'd6000000;

    // unused board pins
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = 2'b11;
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'b00;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 4'hf;
    assign sdram_dq = 32'bz;
    assign host_irq_n = 1'b1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_inputs = &{ref_clk, reset_n, phy_int_n, phy_mdio, sdram_dq};
    /* verilator lint_on UNUSEDSIGNAL */

    // fault injection for the scoreboard self-test
    reg [63:0] fault_name;
    reg        fault_drop;
    reg        fault_corrupt;
    reg        fault_late;
    reg        fault_gap;
    reg        fault_preamble;
    initial begin
        fault_name = 64'd0;
        if (!$value$plusargs("fault=%s", fault_name))
            fault_name = 64'd0;
        fault_drop = fault_name == "drop";
        fault_corrupt = fault_name == "corrupt";
        fault_late = fault_name == "late";
        fault_gap = fault_name == "gap";
        fault_preamble = fault_name == "preamble";
    end

    reg tx_clk = 1'b0;
    always #4000 tx_clk = ~tx_clk;
    assign rgmii_txc = {8{tx_clk}};

    // only here so that the harness can exercise its reset force
    /* verilator lint_off UNUSEDSIGNAL */
    wire core_reset_in = 1'b0;
    wire tx_reset_in = 1'b0;
    /* verilator lint_on UNUSEDSIGNAL */

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer k;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    reg [31:0] rx_frames [0:7];
    reg [31:0] tx_frames [0:7];

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : port
            localparam integer EGRESS = q ^ 4;

            reg [7:0]  store [0:16383];
            reg [13:0] desc_start [0:63];
            reg [10:0] desc_length [0:63];
            reg [63:0] desc_ready [0:63];
            reg [5:0]  desc_write = 6'd0;

            // receive
            reg [3:0]  low_nibble = 4'd0;
            reg        low_valid = 1'b0;
            reg        seen_sfd = 1'b0;
            reg [13:0] write_pointer = 14'd0;
            reg [11:0] count = 12'd0;
            reg [31:0] crc = 32'hFFFFFFFF;
            reg [31:0] committed = 32'd0;
            wire [7:0] rx_byte = {rgmii_rxd[4*q +: 4], low_nibble};

            always @(posedge rgmii_rxc[q]) begin
                low_nibble <= rgmii_rxd[4*q +: 4];
                low_valid <= rgmii_rx_ctl[q];
            end

            always @(negedge rgmii_rxc[q]) begin
                if (low_valid) begin
                    if (!seen_sfd) begin
                        seen_sfd <= rx_byte == 8'hD5;
                        count <= 12'd0;
                        crc <= 32'hFFFFFFFF;
                    end else begin
                        store[write_pointer + {2'd0, count}] <= rx_byte;
                        count <= count + 12'd1;
                        crc <= crc_byte(crc, rx_byte);
                    end
                end else if (seen_sfd) begin
                    seen_sfd <= 1'b0;
                    if (count >= 12'd64 && count <= 12'd1526 && crc == 32'hDEBB20E3) begin
                        desc_start[desc_write] <= write_pointer;
                        desc_length[desc_write] <= count[10:0];
                        desc_ready[desc_write] <= $time + FORWARD_DELAY;
                        desc_write <= desc_write + 6'd1;
                        write_pointer <= write_pointer + 14'd2048;
                        committed <= committed + 32'd1;
                    end
                end
            end

            always @(*) rx_frames[q] = committed;

            // transmit on the partner port, edge-aligned with txc
            reg [5:0]  desc_read = 6'd0;
            reg        sending = 1'b0;
            reg [11:0] position = 12'd0;
            reg [4:0]  gap = 5'd12;
            reg [7:0]  symbol;
            reg        enable;
            reg [7:0]  held = 8'd0;
            reg        held_enable = 1'b0;
            reg [31:0] sent = 32'd0;
            reg [63:0] extra;
            wire       fault_frame = sent == 32'd3;

            // the symbol is worked out and registered in one process, since the launch test reads $time
            /* verilator lint_off BLKSEQ */
            always @(posedge tx_clk) begin
                extra = (fault_late && q == 2 && fault_frame) ? LATE_EXTRA : 64'd0;
                enable = 1'b0;
                symbol = 8'd0;
                if (!sending && (gap >= 5'd12 || (fault_gap && q == 3 && fault_frame && gap >= 5'd6))
                        && desc_read != desc_write
                        && $time >= desc_ready[desc_read] + extra) begin
                    if (fault_drop && q == 0 && fault_frame) begin
                        desc_read <= desc_read + 6'd1;
                        sent <= sent + 32'd1;
                    end else begin
                        sending <= 1'b1;
                        position <= (fault_preamble && q == 4 && fault_frame) ? 12'd2 : 12'd1;
                        enable = 1'b1;
                        symbol = 8'h55;
                    end
                end else if (sending) begin
                    enable = 1'b1;
                    if (position < 12'd7)
                        symbol = 8'h55;
                    else if (position == 12'd7)
                        symbol = 8'hD5;
                    else
                        symbol = store[desc_start[desc_read] + {2'd0, position} - 14'd8]
                                 ^ {7'd0, fault_corrupt && q == 1 && fault_frame && position == 12'd28};
                    position <= position + 12'd1;
                    if (position == {1'b0, desc_length[desc_read]} + 12'd7) begin
                        sending <= 1'b0;
                        desc_read <= desc_read + 6'd1;
                        sent <= sent + 32'd1;
                        gap <= 5'd0;
                    end
                end else if (gap < 5'd12) begin
                    gap <= gap + 5'd1;
                end
                held <= symbol;
                held_enable <= enable;
            end
            /* verilator lint_on BLKSEQ */

            assign rgmii_txd[4*EGRESS +: 4] = tx_clk ? held[3:0] : held[7:4];
            assign rgmii_tx_ctl[EGRESS] = held_enable;
            always @(*) tx_frames[EGRESS] = sent;
        end
    endgenerate

    // qspi: command, address, then write words or 16 dummy clocks and read data
    reg [7:0]  clock_count;
    reg [7:0]  command;
    reg [23:0] address;
    reg [3:0]  io_out;
    reg        io_drive;
    reg        tables_valid = 1'b0;
    reg        active_bank = 1'b0;
    reg [63:0] swap_end = 64'd0;

    assign qspi_io = io_drive ? io_out : 4'bzzzz;

    wire [7:0]  data_clock = clock_count - 8'd8;
    wire [23:0] write_address = address + {17'd0, data_clock[7:3], 2'b00};

    always @(posedge qspi_sck or posedge qspi_cs_n)
        if (qspi_cs_n) begin
            clock_count <= 8'd0;
            command <= 8'd0;
            address <= 24'd0;
        end else begin
            if (clock_count != 8'hFF)
                clock_count <= clock_count + 8'd1;
            if (clock_count < 8'd2)
                command <= {command[3:0], qspi_io};
            else if (clock_count < 8'd8)
                address <= {address[19:0], qspi_io};
            else if (command == 8'h02 && data_clock[2:0] == 3'd7 && write_address == 24'h000010) begin
                tables_valid <= 1'b1;
                active_bank <= ~active_bank;
                swap_end <= $time + 64'd2000000;
            end
        end

    function [31:0] register_value(input [23:0] at);
        /* verilator lint_off UNUSEDSIGNAL */
        reg [23:0] offset;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            offset = at - 24'h000100;
            register_value = 32'd0;
            if (at == 24'h000000)
                register_value = 32'h44495046;
            else if (at == 24'h000004)
                register_value = 32'h00010000;
            else if (at == 24'h000008)
                register_value = {29'd0, $time < swap_end, tables_valid, active_bank};
            else if (at >= 24'h000100 && at < 24'h000300 && offset[5:0] == 6'h00)
                register_value = rx_frames[offset[8:6]];
            else if (at >= 24'h000100 && at < 24'h000300 && offset[5:0] == 6'h28)
                register_value = tx_frames[offset[8:6]];
            else if (at >= 24'h000100 && at < 24'h000300 && offset[5:0] == 6'h30)
                register_value = 32'd1;
        end
    endfunction

    wire [7:0]  read_clock = clock_count - 8'd24;
    wire [7:0]  word_index = read_clock / 8'd10;
    wire [7:0]  word_clock = read_clock - 8'd10 * word_index;
    wire [31:0] read_word = register_value(address + {14'd0, word_index, 2'b00});

    always @(negedge qspi_sck or posedge qspi_cs_n)
        if (qspi_cs_n) begin
            io_drive <= 1'b0;
            io_out <= 4'd0;
        end else if (command == 8'h0B && clock_count >= 8'd24) begin
            io_drive <= 1'b1;
            if (word_clock == 8'd0)
                io_out <= 4'h0;
            else if (word_clock == 8'd1)
                io_out <= 4'h1;
            else
                io_out <= read_word[4*(9 - word_clock[3:0]) +: 4];
        end

endmodule
/* verilator lint_on PROCASSINIT */

`default_nettype wire
