`default_nettype none

module ipf_core #(
    parameter CORE_CLK_KHZ = 90000
) (
    input  wire          clk,
    // the core reset also enters a synchronizer of its own, as data
    /* verilator lint_off SYNCASYNCNET */
    input  wire          reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire          power_on_reset,

    // receive buffers, port q at slice q
    input  wire [71:0]   open_start,
    input  wire [47:0]   open_words,
    input  wire [7:0]    gather_valid,
    input  wire [87:0]   gather_length,
    input  wire [7:0]    gather_cancelled,
    output wire [7:0]    gather_take,
    input  wire [7:0]    gather_frozen,
    output wire [7:0]    gather_read,
    output wire [71:0]   gather_address,
    input  wire [7:0]    forward_valid,
    input  wire [71:0]   forward_start,
    input  wire [87:0]   forward_length,
    output wire [7:0]    forward_read,
    output wire [71:0]   forward_address,
    input  wire [7:0]    forward_grant,
    output wire [7:0]    forward_release,
    input  wire [511:0]  read_data,
    output wire [7:0]    lane_idle,

    // transmit buffers
    input  wire [79:0]   tx_free_words,
    input  wire [7:0]    tx_ready,
    output wire [7:0]    tx_write,
    output wire [511:0]  tx_data,
    output wire [7:0]    tx_end,
    output wire [87:0]   tx_length,

    // port counters
    output wire [7:0]    count_forwarded,
    output wire [7:0]    count_dropped,
    output wire [7:0]    count_exception,
    output wire [3:0]    counter_read_index,
    input  wire [255:0]  counter_read_value,
    output wire [7:0]    counter_subtract,
    output wire [3:0]    counter_subtract_index,
    output wire [31:0]   counter_subtract_amount,

    // host crossing
    input  wire          request_toggle,
    input  wire [1:0]    request_kind,
    input  wire [23:0]   request_address,
    input  wire [31:0]   request_data,
    input  wire          request_clear,
    input  wire [3:0]    request_tag,
    output wire          acknowledge_toggle,
    output wire [31:0]   response_data,
    output wire          response_failed,
    output wire          response_empty,
    output wire          core_running,
    output wire          host_irq_n,

    // capture path, lane n at slice n
    output wire [1:0]    verdict_valid,
    output wire [45:0]   verdict_token,
    output wire [3:0]    verdict_kind,
    output wire [7:0]    verdict_action,
    output wire [21:0]   verdict_rule,
    output wire [5:0]    verdict_exc,
    input  wire [1:0]    window_read,
    input  wire [7:0]    window_slot,
    input  wire [9:0]    window_index,
    output wire [127:0]  window_data,
    input  wire [31:0]   capture_free,
    output wire [8:0]    snap_length,
    output wire [31:0]   time_count,
    output wire [31:0]   ring_read,
    output wire          ring_read_written,
    input  wire          capture_drop,
    input  wire          ring_flushed,
    input  wire [31:0]   capture_drops,
    input  wire [31:0]   ring_write,
    input  wire          capture_available,
    input  wire [31:0]   capture_word,
    output wire          capture_take,

    // phy management
    output wire          mdc,
    output wire          mdio_out,
    output wire          mdio_oe,
    input  wire          mdio_in,
    input  wire [1:0]    phy_int_n
);

    // table write port
    wire         node_write;
    wire [5:0]   node_index;
    wire [322:0] node_record;
    wire         profile_write;
    wire [1:0]   profile_index;
    wire [159:0] profile_record;
    wire         action_write;
    wire [3:0]   action_index;
    wire [3:0]   action_record;
    wire         entry_write;
    wire [10:0]  entry_index;
    wire [71:0]  entry_record;
    wire         write_bank;
    wire         active_bank;
    wire         tables_valid;

    wire [3:0]   lane_bank_busy;
    wire [1:0]   lane_ecc_corrected;
    wire [1:0]   lane_ecc_double;

    // verdict queues, port q at slice q
    wire [7:0]   vq_reserve;
    wire [31:0]  vq_tail;
    wire [7:0]   vq_full;
    wire [7:0]   vq_write;
    wire [31:0]  vq_index;
    wire [159:0] vq_verdict;
    wire [15:0]  vq_mark;
    wire [7:0]   vq_empty;
    wire [7:0]   port_idle;

    // local resets
    // each lane, with the verdict queues and forwarders of its ports, and the host take their own
    // synchronizer, so that no released reset has to cross the die within a cycle
    wire [1:0] lane_reset;
    wire       host_reset;
    wire       host_write_reset;

    reset_sync u_host_reset (.clk(clk), .reset_in(reset), .reset_out(host_reset));

    // Rule counts outlast every reset, so the rule statistics take the reset on clock edges,
    // where it cannot cut a write of the counts or of the last clear's tag.
    reset_sync_clocked u_host_write_reset (.clk(clk), .reset_in(reset), .reset_out(host_write_reset));

    // lanes
    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < 2; lane_number = lane_number + 1) begin : lanes
            reset_sync u_reset (.clk(clk), .reset_in(reset), .reset_out(lane_reset[lane_number]));

            // table writes cross half the die, so each lane takes them one cycle late from its own
            // register; a commit follows the last table word by at least eight qspi clocks
            reg         node_write_q;
            reg [5:0]   node_index_q;
            reg [322:0] node_record_q;
            reg         profile_write_q;
            reg [1:0]   profile_index_q;
            reg [159:0] profile_record_q;
            reg         action_write_q;
            reg [3:0]   action_index_q;
            reg [3:0]   action_record_q;
            reg         entry_write_q;
            reg [10:0]  entry_index_q;
            reg [71:0]  entry_record_q;
            reg         write_bank_q;

            // the strobes power up low, so no write reaches a table before the first clock
            initial begin
                node_write_q = 1'b0;
                profile_write_q = 1'b0;
                action_write_q = 1'b0;
                entry_write_q = 1'b0;
            end

            // kept, so that synthesis does not merge the two lanes' registers into one
            (* keep *)
            always @(posedge clk) begin
                node_write_q <= node_write;
                node_index_q <= node_index;
                node_record_q <= node_record;
                profile_write_q <= profile_write;
                profile_index_q <= profile_index;
                profile_record_q <= profile_record;
                action_write_q <= action_write;
                action_index_q <= action_index;
                action_record_q <= action_record;
                entry_write_q <= entry_write;
                entry_index_q <= entry_index;
                entry_record_q <= entry_record;
                write_bank_q <= write_bank;
            end

            lane #(.LANE(lane_number)) u_lane (
                .clk(clk),
                .reset(lane_reset[lane_number]),
                .open_start(open_start[36*lane_number +: 36]),
                .open_words(open_words[24*lane_number +: 24]),
                .gather_valid(gather_valid[4*lane_number +: 4]),
                .gather_length(gather_length[44*lane_number +: 44]),
                .gather_cancelled(gather_cancelled[4*lane_number +: 4]),
                .gather_take(gather_take[4*lane_number +: 4]),
                .gather_frozen(gather_frozen[4*lane_number +: 4]),
                .gather_read(gather_read[4*lane_number +: 4]),
                .gather_address(gather_address[36*lane_number +: 36]),
                .read_data(read_data[256*lane_number +: 256]),
                .vq_reserve(vq_reserve[4*lane_number +: 4]),
                .vq_tail(vq_tail[16*lane_number +: 16]),
                .vq_full(vq_full[4*lane_number +: 4]),
                .vq_write(vq_write[4*lane_number +: 4]),
                .vq_index(vq_index[16*lane_number +: 16]),
                .vq_verdict(vq_verdict[80*lane_number +: 80]),
                .vq_mark(vq_mark[8*lane_number +: 8]),
                .port_idle(port_idle[4*lane_number +: 4]),
                .verdict_valid(verdict_valid[lane_number]),
                .verdict_token(verdict_token[23*lane_number +: 23]),
                .verdict_kind(verdict_kind[2*lane_number +: 2]),
                .verdict_action(verdict_action[4*lane_number +: 4]),
                .verdict_rule(verdict_rule[11*lane_number +: 11]),
                .verdict_exc(verdict_exc[3*lane_number +: 3]),
                .capture_read(window_read[lane_number]),
                .capture_slot(window_slot[4*lane_number +: 4]),
                .capture_index(window_index[5*lane_number +: 5]),
                .capture_data(window_data[64*lane_number +: 64]),
                .capture_free(capture_free[16*lane_number +: 16]),
                .node_write(node_write_q),
                .node_index(node_index_q),
                .node_record(node_record_q),
                .profile_write(profile_write_q),
                .profile_index(profile_index_q),
                .profile_record(profile_record_q),
                .action_write(action_write_q),
                .action_index(action_index_q),
                .action_record(action_record_q),
                .entry_write(entry_write_q),
                .entry_index(entry_index_q),
                .entry_record(entry_record_q),
                .write_bank(write_bank_q),
                .active_bank(active_bank),
                .tables_valid(tables_valid),
                .bank_busy(lane_bank_busy[2*lane_number +: 2]),
                .ecc_corrected(lane_ecc_corrected[lane_number]),
                .ecc_double(lane_ecc_double[lane_number])
            );
        end
    endgenerate

    // verdict queue and forwarder per ingress port, writing the partner's transmit buffer
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : ports
            localparam PARTNER = port ^ 4;

            wire        head_valid;
            wire [19:0] head_verdict;
            wire [1:0]  head_mark;
            wire        head_pop;

            verdict_queue u_verdict_queue (
                .clk(clk),
                .reset(lane_reset[port / 4]),
                .vq_reserve(vq_reserve[port]),
                .vq_tail(vq_tail[4*port +: 4]),
                .vq_full(vq_full[port]),
                .vq_empty(vq_empty[port]),
                .vq_write(vq_write[port]),
                .vq_index(vq_index[4*port +: 4]),
                .vq_verdict(vq_verdict[20*port +: 20]),
                .vq_mark(vq_mark[2*port +: 2]),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop)
            );

            // to the drain of a receive clock loss
            reg idle;

            always @(posedge clk or posedge lane_reset[port / 4])
                if (lane_reset[port / 4])
                    idle <= 1'b0;
                else
                    idle <= port_idle[port] & vq_empty[port];

            assign lane_idle[port] = idle;

            forwarder u_forwarder (
                .clk(clk),
                .reset(lane_reset[port / 4]),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop),
                .forward_valid(forward_valid[port]),
                .forward_start(forward_start[9*port +: 9]),
                .forward_length(forward_length[11*port +: 11]),
                .forward_read(forward_read[port]),
                .forward_address(forward_address[9*port +: 9]),
                .forward_grant(forward_grant[port]),
                .forward_release(forward_release[port]),
                .read_data(read_data[64*port +: 64]),
                .tx_free_words(tx_free_words[10*PARTNER +: 10]),
                .tx_ready(tx_ready[PARTNER]),
                .tx_write(tx_write[PARTNER]),
                .tx_data(tx_data[64*PARTNER +: 64]),
                .tx_end(tx_end[PARTNER]),
                .tx_length(tx_length[11*PARTNER +: 11]),
                .count_forwarded(count_forwarded[port]),
                .count_dropped(count_dropped[port]),
                .count_exception(count_exception[port])
            );
        end
    endgenerate

    // rule statistics, both lanes' hits
    wire        statistics_read_request;
    wire [10:0] statistics_read_rule;
    wire        statistics_read_word;
    wire        statistics_read_valid;
    wire [31:0] statistics_read_value;
    wire        statistics_subtract;
    wire [10:0] statistics_subtract_rule;
    wire        statistics_subtract_word;
    wire [31:0] statistics_subtract_amount;
    wire [3:0]  statistics_subtract_tag;

    rule_stats u_rule_stats (
        .clk(clk),
        .reset(host_write_reset),
        .update_valid({verdict_valid[1] && verdict_kind[3:2] == 2'd0, verdict_valid[0] && verdict_kind[1:0] == 2'd0}),
        .update_rule(verdict_rule),
        .update_length({verdict_token[33:23], verdict_token[10:0]}),
        .read_request(statistics_read_request),
        .read_rule(statistics_read_rule),
        .read_word(statistics_read_word),
        .read_valid(statistics_read_valid),
        .read_value(statistics_read_value),
        .subtract(statistics_subtract),
        .subtract_rule(statistics_subtract_rule),
        .subtract_word(statistics_subtract_word),
        .subtract_amount(statistics_subtract_amount),
        .subtract_tag(statistics_subtract_tag)
    );

    // phy management
    wire        mdio_start;
    wire        mdio_read;
    wire [4:0]  mdio_phy_address;
    wire [4:0]  mdio_register_address;
    wire [15:0] mdio_write_data;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;

    mdio_master #(.CORE_CLK_KHZ(CORE_CLK_KHZ)) u_mdio (
        .clk(clk),
        .reset(host_reset),
        .start(mdio_start),
        .read(mdio_read),
        .phy_address(mdio_phy_address),
        .register_address(mdio_register_address),
        .write_data(mdio_write_data),
        .busy(mdio_busy),
        .read_data(mdio_read_data),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in)
    );

    // host registers and table loader
    host_core u_host_core (
        .clk(clk),
        .reset(host_reset),
        .power_on_reset(power_on_reset),
        .request_toggle(request_toggle),
        .request_kind(request_kind),
        .request_address(request_address),
        .request_data(request_data),
        .request_clear(request_clear),
        .request_tag(request_tag),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data),
        .response_failed(response_failed),
        .response_empty(response_empty),
        .core_running(core_running),
        .counter_read_index(counter_read_index),
        .counter_read_value(counter_read_value),
        .counter_subtract(counter_subtract),
        .counter_subtract_index(counter_subtract_index),
        .counter_subtract_amount(counter_subtract_amount),
        .statistics_read_request(statistics_read_request),
        .statistics_read_rule(statistics_read_rule),
        .statistics_read_word(statistics_read_word),
        .statistics_read_valid(statistics_read_valid),
        .statistics_read_value(statistics_read_value),
        .statistics_subtract(statistics_subtract),
        .statistics_subtract_rule(statistics_subtract_rule),
        .statistics_subtract_word(statistics_subtract_word),
        .statistics_subtract_amount(statistics_subtract_amount),
        .statistics_subtract_tag(statistics_subtract_tag),
        .mdio_start(mdio_start),
        .mdio_read(mdio_read),
        .mdio_phy_address(mdio_phy_address),
        .mdio_register_address(mdio_register_address),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data),
        .phy_int_n(phy_int_n),
        .ecc_corrected(lane_ecc_corrected),
        .ecc_double(lane_ecc_double),
        .capture_drop(capture_drop),
        .ring_flushed(ring_flushed),
        .capture_drops(capture_drops),
        .ring_write(ring_write),
        .ring_read(ring_read),
        .ring_read_written(ring_read_written),
        .capture_available(capture_available),
        .capture_word(capture_word),
        .capture_take(capture_take),
        .snap_length(snap_length),
        .time_count(time_count),
        .lane0_bank_busy(lane_bank_busy[1:0]),
        .lane1_bank_busy(lane_bank_busy[3:2]),
        .node_write(node_write),
        .node_index(node_index),
        .node_record(node_record),
        .profile_write(profile_write),
        .profile_index(profile_index),
        .profile_record(profile_record),
        .action_write(action_write),
        .action_index(action_index),
        .action_record(action_record),
        .entry_write(entry_write),
        .entry_index(entry_index),
        .entry_record(entry_record),
        .write_bank(write_bank),
        .active_bank(active_bank),
        .tables_valid(tables_valid),
        .host_irq_n(host_irq_n)
    );

endmodule

`default_nettype wire
