`timescale 1ps/1ps
`default_nettype none

`include "tb_probes.vh"

module tb_top (
    input  wire        ref_clk,
    input  wire        reset_n,
    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_host_data,
    input  wire        qspi_host_drive,
    output wire [3:0]  qspi_io_seen,
    output wire        host_irq_n,
    input  wire        core_reset_force,
    output wire        core_reset_reachable,
    input  wire        tx_reset_force,
    output wire        tx_reset_reachable,
    input  wire        sdram_reset_force,
    output wire        sdram_reset_reachable,
    output wire [31:0] sdram_violations,
    output wire        mdc_seen,
    output wire        mdio_seen,
    input  wire        mdio_phy_drive,
    input  wire        mdio_phy_data,
    output wire [79:0] tx_fifo_free,
    output wire [255:0] forward_granted,
    output wire [255:0] forward_denied,
    output wire [255:0] forward_denied_twice,
    output wire [63:0] forward_early_denied,
    output wire [95:0] window_reuse,
    output wire [1791:0] stage_counts,
    output wire [255:0] rx_levels,
    output wire        core_clock
);

    wire [3:0] qspi_io = qspi_host_drive ? qspi_host_data : 4'bzzzz;
    assign qspi_io_seen = qspi_io;

    // phy management bus, with the phy model of the harness as a second driver
    wire        phy_mdc;
    tri1        phy_mdio;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  phy_reset_n;
    /* verilator lint_on UNUSEDSIGNAL */

    assign phy_mdio = mdio_phy_drive ? mdio_phy_data : 1'bz;
    assign mdc_seen = phy_mdc;
    assign mdio_seen = phy_mdio;

    // sdram on the board
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        board_clk;

    // clock-to-pad and flight time of the forwarded clock, the middle of the 7.5 to 9.5 ns
    // that the SDRAM budget gives from the launching edge, less the half period of the inversion
    assign #(3500) board_clk = sdram_clk;

    sdram_model u_sdram (
        .clk(board_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
        .dq(sdram_dq)
    );

    assign sdram_violations = u_sdram.error_count;

    `TB_DUT dut (
        .ref_clk(ref_clk),
        .reset_n(reset_n),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .phy_int_n(2'b11),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq),
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io(qspi_io),
        .host_irq_n(host_irq_n)
    );

`ifdef TB_LANES
    import "DPI-C" function void tb_gather(input int lane, input int token);
    import "DPI-C" function void tb_extract(input int lane, input int token, input int exception,
                                            input bit [767:0] fields);
    import "DPI-C" function void tb_verdict(input int lane, input int token, input int kind,
                                            input int action, input int rule, input int exception);

    // lane taps, sampled on the clock edge that completes each transfer
    always @(posedge `TB_CORE_CLK) begin
        if (`TB_GATHER0.frame_start)
            tb_gather(0, {9'd0, `TB_GATHER0.frame_token});
        if (`TB_GATHER1.frame_start)
            tb_gather(1, {9'd0, `TB_GATHER1.frame_token});
        if (`TB_EXTRACT0.fv_valid && `TB_EXTRACT0.fv_ready)
            tb_extract(0, {9'd0, `TB_EXTRACT0.fv_token}, {29'd0, `TB_EXTRACT0.fv_exception},
                       `TB_EXTRACT0.fv_fields);
        if (`TB_EXTRACT1.fv_valid && `TB_EXTRACT1.fv_ready)
            tb_extract(1, {9'd0, `TB_EXTRACT1.fv_token}, {29'd0, `TB_EXTRACT1.fv_exception},
                       `TB_EXTRACT1.fv_fields);
        if (`TB_CLASSIFY0.verdict_valid)
            tb_verdict(0, {9'd0, `TB_CLASSIFY0.verdict_token}, {30'd0, `TB_CLASSIFY0.verdict_kind},
                       {28'd0, `TB_CLASSIFY0.verdict_action}, {21'd0, `TB_CLASSIFY0.verdict_rule},
                       {29'd0, `TB_CLASSIFY0.verdict_exc});
        if (`TB_CLASSIFY1.verdict_valid)
            tb_verdict(1, {9'd0, `TB_CLASSIFY1.verdict_token}, {30'd0, `TB_CLASSIFY1.verdict_kind},
                       {28'd0, `TB_CLASSIFY1.verdict_action}, {21'd0, `TB_CLASSIFY1.verdict_rule},
                       {29'd0, `TB_CLASSIFY1.verdict_exc});
    end
`endif

`ifdef TB_CORE_RESET
    // holds the core domain's own reset input, leaving every other domain running
    always @(core_reset_force)
        if (core_reset_force)
            force `TB_CORE_RESET = 1'b1;
        else
            release `TB_CORE_RESET;
    assign core_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_core_force = core_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign core_reset_reachable = 1'b0;
`endif

`ifdef TB_TX_FIFO_FREE
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : tx_levels
            assign tx_fifo_free[10*port +: 10] = `TB_TX_FIFO_FREE(port);
        end
    endgenerate
`else
    assign tx_fifo_free = {80{1'b1}};
`endif

`ifdef TB_FORWARD_READ
    // read port share of each forwarder: cycles granted and refused, refusals in consecutive
    // cycles, and the most refusals before the eighth grant of one copy
    genvar share;
    generate
        for (share = 0; share < 8; share = share + 1) begin : forward_share
            wire reading  = `TB_FORWARD_READ[share];
            wire granted  = reading && `TB_FORWARD_GRANT[share];
            wire refused  = reading && !`TB_FORWARD_GRANT[share];
            reg         read_before, refused_before;
            reg  [31:0] granted_count, refused_count, twice_count;
            reg  [7:0]  copy_grants, early_count, early_worst;
            wire        starting = reading && !read_before;
            wire [7:0]  grants_now = starting ? 8'd0 : copy_grants;
            wire [7:0]  early_now = starting ? 8'd0 : early_count;
            wire        early = refused && grants_now < 8'd8;

            initial begin
                read_before = 1'b0;
                refused_before = 1'b0;
                granted_count = 32'd0;
                refused_count = 32'd0;
                twice_count = 32'd0;
                copy_grants = 8'd0;
                early_count = 8'd0;
                early_worst = 8'd0;
            end

            always @(posedge `TB_CORE_CLK) begin
                read_before <= reading;
                refused_before <= refused;
                granted_count <= granted_count + {31'd0, granted};
                refused_count <= refused_count + {31'd0, refused};
                twice_count <= twice_count + {31'd0, refused && refused_before};
                copy_grants <= grants_now + {7'd0, granted && grants_now != 8'hFF};
                early_count <= early_now + {7'd0, early};
                if (early && early_now + 8'd1 > early_worst)
                    early_worst <= early_now + 8'd1;
            end

            assign forward_granted[32*share +: 32] = granted_count;
            assign forward_denied[32*share +: 32] = refused_count;
            assign forward_denied_twice[32*share +: 32] = twice_count;
            assign forward_early_denied[8*share +: 8] = early_worst;
        end
    endgenerate
`else
    assign forward_granted = 256'd0;
    assign forward_denied = 256'd0;
    assign forward_denied_twice = 256'd0;
    assign forward_early_denied = 64'd0;
`endif

`ifdef TB_LANE
    // Busy and stall cycles of every stage of each lane, summed over its four ports where a
    // stage is per port, then the verdicts that follow the one before within 13 cycles and the
    // shortest such spacing. Counter k of lane n is word 28 n + k of stage_counts.
    genvar stage_lane, stage_port, stage_index;
    generate
        for (stage_lane = 0; stage_lane < 2; stage_lane = stage_lane + 1) begin : stage_probes
            wire [3:0] open_queue_wait, open_ring_wait, order_wait, copying, room_wait, read_refused;
            wire [19:0] queue_entries;

            for (stage_port = 0; stage_port < 4; stage_port = stage_port + 1) begin : port_probes
                wire       window_idle = `TB_LANE(stage_lane).u_gatherer.state[stage_port] == 2'd0
                                         && `TB_LANE(stage_lane).u_gatherer.words_copy[6*stage_port +: 6] != 6'd0;
                wire [4:0] head = `TB_PORT_CORE(4*stage_lane + stage_port).u_verdict_queue.head;
                wire [4:0] tail = `TB_PORT_CORE(4*stage_lane + stage_port).u_verdict_queue.tail;
                wire [15:0] filled = `TB_PORT_CORE(4*stage_lane + stage_port).u_verdict_queue.filled;
                wire [1:0] copy_state = `TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.state;

                assign open_queue_wait[stage_port] = window_idle
                    && `TB_LANE(stage_lane).u_gatherer.vq_full_copy[stage_port];
                assign open_ring_wait[stage_port] = window_idle
                    && !`TB_LANE(stage_lane).u_gatherer.vq_full_copy[stage_port]
                    && !`TB_LANE(stage_lane).u_gatherer.ring_available;
                assign queue_entries[5*stage_port +: 5] = tail - head;
                assign order_wait[stage_port] = head != tail && !filled[head[3:0]] && filled != 16'd0;
                assign copying[stage_port] = copy_state != 2'd0;
                assign room_wait[stage_port] = copy_state == 2'd0
                    && `TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.begin_frame
                    && `TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.forward
                    && !`TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.fits;
                assign read_refused[stage_port] = `TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.forward_read
                    && !`TB_PORT_CORE(4*stage_lane + stage_port).u_forwarder.forward_grant;
            end

            wire [31:0] sample [0:23];
            assign sample[0]  = 32'd1;
            assign sample[1]  = {31'd0, `TB_LANE(stage_lane).u_gatherer.read_request};
            assign sample[2]  = {31'd0, `TB_LANE(stage_lane).u_gatherer.do_open};
            assign sample[3]  = {31'd0, `TB_LANE(stage_lane).u_gatherer.do_commit};
            assign sample[4]  = {31'd0, |open_queue_wait};
            assign sample[5]  = {31'd0, |open_ring_wait};
            assign sample[6]  = {27'd0, `TB_LANE(stage_lane).u_gatherer.queue_count};
            assign sample[7]  = {31'd0, `TB_LANE(stage_lane).u_gatherer.queued
                                        && `TB_LANE(stage_lane).u_gatherer.tables_valid
                                        && !(|`TB_LANE(stage_lane).u_gatherer.parser_free)};
            assign sample[8]  = $countones(~`TB_LANE(stage_lane).slot_free);
            assign sample[9]  = {31'd0, `TB_LANE(stage_lane).result_valid && !`TB_LANE(stage_lane).result_ready};
            assign sample[10] = {31'd0, `TB_LANE(stage_lane).result_valid && `TB_LANE(stage_lane).result_ready};
            assign sample[11] = {31'd0, `TB_LANE(stage_lane).u_extractor.loading
                                        || `TB_LANE(stage_lane).u_extractor.active};
            assign sample[12] = {31'd0, `TB_LANE(stage_lane).u_extractor.active
                                        && !`TB_LANE(stage_lane).u_extractor.more
                                        && !`TB_LANE(stage_lane).u_extractor.last_allowed};
            assign sample[13] = {31'd0, `TB_LANE(stage_lane).fv_valid && !`TB_LANE(stage_lane).fv_ready};
            assign sample[14] = {31'd0, `TB_LANE(stage_lane).fv_valid && `TB_LANE(stage_lane).fv_ready};
            assign sample[15] = {31'd0, `TB_LANE(stage_lane).u_classifier.hold_valid};
            assign sample[16] = {31'd0, `TB_LANE(stage_lane).u_classifier.hold_valid
                                        && `TB_LANE(stage_lane).u_classifier.hold_half};
            assign sample[17] = {31'd0, `TB_LANE(stage_lane).verdict_valid};
            assign sample[18] = {27'd0, queue_entries[4:0]} + {27'd0, queue_entries[9:5]}
                                + {27'd0, queue_entries[14:10]} + {27'd0, queue_entries[19:15]};
            assign sample[19] = $countones(order_wait);
            assign sample[20] = $countones(copying);
            assign sample[21] = $countones(room_wait);
            assign sample[22] = $countones(read_refused);
            assign sample[23] = $countones(~`TB_LANE(stage_lane).u_ring.slot_free);

            reg [31:0] counts [0:23];
            reg [31:0] since_verdict, close_verdicts, shortest;
            integer index;

            initial begin
                for (index = 0; index < 24; index = index + 1)
                    counts[index] = 32'd0;
                since_verdict = 32'hFFFF;
                close_verdicts = 32'd0;
                shortest = 32'hFFFF;
            end

            always @(posedge `TB_CORE_CLK) begin
                for (index = 0; index < 24; index = index + 1)
                    counts[index] <= counts[index] + sample[index];

                if (`TB_LANE(stage_lane).verdict_valid) begin
                    since_verdict <= 32'd1;
                    close_verdicts <= close_verdicts + {31'd0, since_verdict <= 32'd13};
                    if (since_verdict < shortest)
                        shortest <= since_verdict;
                end else if (since_verdict != 32'hFFFF) begin
                    since_verdict <= since_verdict + 32'd1;
                end
            end

            for (stage_index = 0; stage_index < 24; stage_index = stage_index + 1) begin : outputs
                assign stage_counts[32*(28*stage_lane + stage_index) +: 32] = counts[stage_index];
            end
            assign stage_counts[32*(28*stage_lane + 24) +: 32] = close_verdicts;
            assign stage_counts[32*(28*stage_lane + 25) +: 32] = shortest;
            assign stage_counts[32*(28*stage_lane + 26) +: 64] = 64'd0;
        end
    endgenerate

    // receive buffer of each port: words held, descriptors held, frames not yet taken by the
    // gatherer and frames not yet released by the forwarder
    genvar level_port;
    generate
        for (level_port = 0; level_port < 8; level_port = level_port + 1) begin : rx_probes
            wire [9:0] used = `TB_RX_BUFFER(level_port).write_pointer - `TB_RX_BUFFER(level_port).held_from;
            wire [5:0] described = `TB_RX_BUFFER(level_port).descriptor_tail - `TB_RX_BUFFER(level_port).release_index;
            wire [5:0] ungathered = `TB_RX_BUFFER(level_port).committed - `TB_RX_BUFFER(level_port).gather_pointer;
            wire [5:0] unreleased = `TB_RX_BUFFER(level_port).committed - `TB_RX_BUFFER(level_port).forward_pointer;
            assign rx_levels[32*level_port +: 32] = {4'd0, unreleased, ungathered, described, used};
        end
    endgenerate
`else
    assign stage_counts = 1792'd0;
    assign rx_levels = 256'd0;
`endif

`ifdef TB_HAVE_WINDOW_OPEN
    // Beats of a window land in order from index 0, at least three cycles after its
    // window_open, so a beat out of that order, or within two cycles after the open, belongs
    // to the slot's previous window. Opens within four cycles of the slot's last beat show that
    // a slot was reused at once. A result may reach the extractor only once the beats written
    // into its slot before that cycle cover ceil(wlen / 8).
    reg [31:0] reuse_late;
    reg [31:0] reuse_near;
    reg [31:0] handoff_early;
    reg [63:0] cycle;
    reg [63:0] opened_at [0:31];
    reg [63:0] beat_at [0:31];
    reg [5:0]  next_beat [0:31];
    integer slot;

    initial begin
        cycle = 64'd100;
        reuse_late = 32'd0;
        reuse_near = 32'd0;
        handoff_early = 32'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
            opened_at[slot] = 64'd0;
            beat_at[slot] = 64'd0;
            next_beat[slot] = 6'h3F;
        end
    end

    wire        open_0 = `TB_GATHER0.window_open;
    wire        open_1 = `TB_GATHER1.window_open;
    wire [4:0]  open_slot_0 = {1'b0, `TB_GATHER0.window_slot};
    wire [4:0]  open_slot_1 = {1'b1, `TB_GATHER1.window_slot};
    wire        beat_0 = `TB_GATHER0.beat_write;
    wire        beat_1 = `TB_GATHER1.beat_write;
    wire [4:0]  beat_slot_0 = {1'b0, `TB_GATHER0.beat_slot};
    wire [4:0]  beat_slot_1 = {1'b1, `TB_GATHER1.beat_slot};
    wire [4:0]  beat_index_0 = `TB_GATHER0.beat_index;
    wire [4:0]  beat_index_1 = `TB_GATHER1.beat_index;

    wire        handoff_0 = `TB_EXTRACT0.result_valid && `TB_EXTRACT0.result_ready;
    wire        handoff_1 = `TB_EXTRACT1.result_valid && `TB_EXTRACT1.result_ready;
    wire [4:0]  handoff_slot_0 = {1'b0, `TB_EXTRACT0.result_token[15:12]};
    wire [4:0]  handoff_slot_1 = {1'b1, `TB_EXTRACT1.result_token[15:12]};
    wire [10:0] handoff_length_0 = `TB_EXTRACT0.result_token[10:0];
    wire [10:0] handoff_length_1 = `TB_EXTRACT1.result_token[10:0];

    // beats of a window of L bytes, ceil(min(L - 4, 256) / 8)
    function automatic [5:0] window_beats(input [10:0] length);
        window_beats = length >= 11'd260 ? 6'd32 : length[8:3] + {5'd0, length[2:0] >= 3'd5};
    endfunction

    function automatic stale(input [4:0] beat_slot, input [4:0] beat_number, input opening, input [4:0] opening_slot,
                             input [63:0] now, input [63:0] opened, input [5:0] expected);
        stale = (opening && opening_slot == beat_slot) || now - opened <= 64'd2
                || (expected != 6'h3F && {1'b0, beat_number} != expected);
    endfunction

    always @(posedge `TB_CORE_CLK) begin
        cycle <= cycle + 64'd1;
        reuse_late <= reuse_late
                      + {31'd0, beat_0 && stale(beat_slot_0, beat_index_0, open_0, open_slot_0, cycle,
                                                opened_at[beat_slot_0], next_beat[beat_slot_0])}
                      + {31'd0, beat_1 && stale(beat_slot_1, beat_index_1, open_1, open_slot_1, cycle,
                                                opened_at[beat_slot_1], next_beat[beat_slot_1])};
        handoff_early <= handoff_early
                         + {31'd0, handoff_0 && next_beat[handoff_slot_0] < window_beats(handoff_length_0)}
                         + {31'd0, handoff_1 && next_beat[handoff_slot_1] < window_beats(handoff_length_1)};
        reuse_near <= reuse_near + {31'd0, open_0 && cycle - beat_at[open_slot_0] <= 64'd4}
                                 + {31'd0, open_1 && cycle - beat_at[open_slot_1] <= 64'd4};
        if (beat_0) begin
            beat_at[beat_slot_0] <= cycle;
            next_beat[beat_slot_0] <= {1'b0, beat_index_0} + 6'd1;
        end
        if (beat_1) begin
            beat_at[beat_slot_1] <= cycle;
            next_beat[beat_slot_1] <= {1'b0, beat_index_1} + 6'd1;
        end
        if (open_0) begin
            opened_at[open_slot_0] <= cycle;
            next_beat[open_slot_0] <= 6'd0;
        end
        if (open_1) begin
            opened_at[open_slot_1] <= cycle;
            next_beat[open_slot_1] <= 6'd0;
        end
    end

    assign window_reuse = {handoff_early, reuse_near, reuse_late};
`else
    assign window_reuse = {64'd0, 32'hFFFFFFFF};
`endif

`ifdef TB_CORE_CLK
    assign core_clock = `TB_CORE_CLK;
`else
    assign core_clock = 1'b0;
`endif

`ifdef TB_SDRAM_RESET
    always @(sdram_reset_force)
        if (sdram_reset_force)
            force `TB_SDRAM_RESET = 1'b1;
        else
            release `TB_SDRAM_RESET;
    assign sdram_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_sdram_force = sdram_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sdram_reset_reachable = 1'b0;
`endif

`ifdef TB_TX_RESET
    always @(tx_reset_force)
        if (tx_reset_force)
            force `TB_TX_RESET = 1'b1;
        else
            release `TB_TX_RESET;
    assign tx_reset_reachable = 1'b1;
`else
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_tx_force = tx_reset_force;
    /* verilator lint_on UNUSEDSIGNAL */
    assign tx_reset_reachable = 1'b0;
`endif

endmodule

`default_nettype wire
