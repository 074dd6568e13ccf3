`default_nettype none

// qspi_slave and host_core joined as at the top level, with stand-ins for the
// port counters, rule statistics, mdio master and capture read buffer
module host_unit (
    input  wire         core_clk,
    input  wire         power_on_reset,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         core_reset,
    /* verilator lint_on SYNCASYNCNET */

    input  wire         sck,
    input  wire         cs_n,
    input  wire [3:0]   io_in,
    output wire [3:0]   io_out,
    output wire [3:0]   io_release,
    output wire         request_toggle,
    output wire         acknowledge_toggle,

    input  wire         bump,
    input  wire [2:0]   bump_port,
    input  wire [3:0]   bump_index,

    input  wire         rule_bump,
    input  wire [10:0]  rule_bump_rule,
    input  wire [10:0]  rule_bump_length,
    input  wire [3:0]   statistics_delay,
    output reg  [31:0]  statistics_reads,
    output reg  [31:0]  statistics_subtracts,
    output reg  [31:0]  statistics_lost,
    output reg          statistics_overrun,
    output wire         statistics_in_reset,

    input  wire         use_rule_stats,
    input  wire [1:0]   lane_hit,
    input  wire [21:0]  lane_hit_rule,
    input  wire [21:0]  lane_hit_length,
    output wire         statistics_read_request,
    output wire         statistics_subtract,
    output wire [10:0]  statistics_subtract_rule,
    output wire         statistics_subtract_word,
    output wire [31:0]  statistics_subtract_amount,
    output wire [3:0]   statistics_subtract_tag,

    input  wire [1:0]   phy_int_n,
    output reg  [31:0]  mdio_starts,
    output reg  [26:0]  mdio_last_command,

    input  wire [22:0]  capture_limit,
    output reg  [22:0]  capture_position,
    output reg  [31:0]  capture_takes,
    output reg          capture_take_error,
    output wire         ring_read_written,
    output wire         capture_taking,
    output wire         capture_confirming,

    input  wire [1:0]   ecc_corrected,
    input  wire [1:0]   ecc_double,
    input  wire         capture_drop,
    input  wire         ring_flushed,
    input  wire [31:0]  capture_drops,
    input  wire [31:0]  ring_write,
    output wire [31:0]  ring_read,
    output wire [8:0]   snap_length,
    output wire [31:0]  time_count,

    input  wire [1:0]   lane0_bank_busy,
    input  wire [1:0]   lane1_bank_busy,

    output wire         node_write,
    output wire [5:0]   node_index,
    output wire [322:0] node_record,
    output wire         profile_write,
    output wire [1:0]   profile_index,
    output wire [159:0] profile_record,
    output wire         action_write,
    output wire [3:0]   action_index,
    output wire [3:0]   action_record,
    output wire         entry_write,
    output wire [10:0]  entry_index,
    output wire [71:0]  entry_record,
    output wire         write_bank,
    output wire         active_bank,
    output wire         tables_valid,

    output wire         host_irq_n
);

    wire [1:0]  request_kind;
    wire [23:0] request_address;
    wire [31:0] request_data;
    wire        request_clear;
    wire [3:0]  request_tag;
    wire [31:0] response_data;
    wire        response_failed;
    wire        response_empty;
    wire        core_running;

    wire [3:0]   counter_read_index;
    reg  [255:0] counter_read_value;
    wire [7:0]   counter_subtract;
    wire [3:0]   counter_subtract_index;
    wire [31:0]  counter_subtract_amount;

    qspi_slave u_slave (
        .power_on_reset(power_on_reset), .core_running(core_running),
        .sck(sck), .cs_n(cs_n), .io_in(io_in), .io_out(io_out), .io_release(io_release),
        .request_toggle(request_toggle), .request_kind(request_kind),
        .request_address(request_address), .request_data(request_data),
        .request_clear(request_clear), .request_tag(request_tag), .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data), .response_failed(response_failed),
        .response_empty(response_empty)
    );

    wire [10:0] statistics_read_rule;
    wire        statistics_read_word;
    reg         statistics_read_valid;
    reg  [31:0] statistics_read_value;
    wire        unit_read_valid;
    wire [31:0] unit_read_value;

    wire        mdio_start;
    wire        mdio_read;
    wire [4:0]  mdio_phy_address;
    wire [4:0]  mdio_register_address;
    wire [15:0] mdio_write_data;
    reg         mdio_busy;
    reg  [15:0] mdio_read_data;

    wire        capture_available;
    wire [31:0] capture_word;
    wire        capture_take;

    host_core u_core (
        .clk(core_clk), .reset(core_reset), .power_on_reset(power_on_reset),
        .request_toggle(request_toggle), .request_kind(request_kind),
        .request_address(request_address), .request_data(request_data),
        .request_clear(request_clear), .request_tag(request_tag), .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data), .response_failed(response_failed),
        .response_empty(response_empty), .core_running(core_running),
        .counter_read_index(counter_read_index), .counter_read_value(counter_read_value),
        .counter_subtract(counter_subtract), .counter_subtract_index(counter_subtract_index),
        .counter_subtract_amount(counter_subtract_amount),
        .statistics_read_request(statistics_read_request), .statistics_read_rule(statistics_read_rule),
        .statistics_read_word(statistics_read_word),
        .statistics_read_valid(use_rule_stats ? unit_read_valid : statistics_read_valid),
        .statistics_read_value(use_rule_stats ? unit_read_value : statistics_read_value),
        .statistics_subtract(statistics_subtract),
        .statistics_subtract_rule(statistics_subtract_rule), .statistics_subtract_word(statistics_subtract_word),
        .statistics_subtract_amount(statistics_subtract_amount),
        .statistics_subtract_tag(statistics_subtract_tag),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy_address(mdio_phy_address),
        .mdio_register_address(mdio_register_address), .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data), .phy_int_n(phy_int_n),
        .ecc_corrected(ecc_corrected), .ecc_double(ecc_double),
        .capture_drop(capture_drop), .ring_flushed(ring_flushed),
        .capture_drops(capture_drops), .ring_write(ring_write), .ring_read(ring_read),
        .ring_read_written(ring_read_written), .capture_available(capture_available),
        .capture_word(capture_word), .capture_take(capture_take),
        .snap_length(snap_length), .time_count(time_count),
        .lane0_bank_busy(lane0_bank_busy), .lane1_bank_busy(lane1_bank_busy),
        .node_write(node_write), .node_index(node_index), .node_record(node_record),
        .profile_write(profile_write), .profile_index(profile_index), .profile_record(profile_record),
        .action_write(action_write), .action_index(action_index), .action_record(action_record),
        .entry_write(entry_write), .entry_index(entry_index), .entry_record(entry_record),
        .write_bank(write_bank), .active_bank(active_bank), .tables_valid(tables_valid),
        .host_irq_n(host_irq_n)
    );

    // execute cycle of a capture request that takes the head word, or confirms a held one
    assign capture_taking     = u_core.take;
    assign capture_confirming = u_core.capture_confirm;

    // rule_stats as ipf_core wires it, answering instead of the stand-in while
    // use_rule_stats is high, with lane hits from the bench. its counts outlive
    // power_on_reset, so the host reaches it only while it answers
    // the rule statistics take the core reset on clock edges, as in ipf_core
    assign statistics_in_reset = statistics_reset;

    wire statistics_reset;

    reset_sync_clocked u_statistics_reset (.clk(core_clk), .reset_in(core_reset), .reset_out(statistics_reset));

    rule_stats u_rule_stats (
        .clk(core_clk), .reset(statistics_reset),
        .update_valid(lane_hit), .update_rule(lane_hit_rule), .update_length(lane_hit_length),
        .read_request(statistics_read_request && use_rule_stats), .read_rule(statistics_read_rule),
        .read_word(statistics_read_word), .read_valid(unit_read_valid), .read_value(unit_read_value),
        .subtract(statistics_subtract && use_rule_stats), .subtract_rule(statistics_subtract_rule),
        .subtract_word(statistics_subtract_word), .subtract_amount(statistics_subtract_amount),
        .subtract_tag(statistics_subtract_tag)
    );

    // stand-in counters, seeded from their position so every one differs, and
    // restarted from zero by the core reset like the port counters
    reg [31:0] counters [0:127];
    integer p;
    integer c;

    always @(posedge core_clk or posedge power_on_reset or posedge core_reset)
        if (power_on_reset) begin
            for (p = 0; p < 8; p = p + 1)
                for (c = 0; c < 16; c = c + 1)
                    counters[16*p + c] <= 32'h10000000 * p + 32'h00100000 * c + 32'h00000501;
            counter_read_value <= 256'd0;
        end else if (core_reset) begin
            for (p = 0; p < 128; p = p + 1)
                counters[p] <= 32'd0;
            counter_read_value <= 256'd0;
        end else
            for (p = 0; p < 8; p = p + 1) begin
                counter_read_value[32*p +: 32] <= counters[16*p + {28'd0, counter_read_index}];
                for (c = 0; c < 16; c = c + 1)
                    counters[16*p + c] <= counters[16*p + c]
                        + ((bump && bump_port == p[2:0] && bump_index == c[3:0]) ? 32'd1 : 32'd0)
                        - ((counter_subtract[p] && counter_subtract_index == c[3:0]) ? counter_subtract_amount : 32'd0);
            end

    // stand-in rule statistics: seeded from the rule number, kept through a core
    // reset, answered statistics_delay cycles after the request. a subtraction
    // is written back at the third edge after it is presented, or at the edge
    // that ends the answer of a read still waiting ahead of it, as rule_stats
    // does whatever lane hits come with it, and a core reset before that edge
    // loses it
    reg [31:0] rule_packets [0:2047];
    reg [31:0] rule_bytes [0:2047];
    reg [3:0]  statistics_wait;
    reg [10:0] statistics_rule;
    reg        statistics_word;
    reg        subtract_pending;
    reg [1:0]  subtract_age;
    reg [10:0] subtract_rule;
    reg        subtract_word;
    reg [31:0] subtract_amount;
    integer r;

    wire subtract_write = subtract_pending && subtract_age == 2'd2 && statistics_wait == 4'd0;

    always @(posedge core_clk or posedge power_on_reset or posedge core_reset)
        if (power_on_reset) begin
            statistics_wait       <= 4'd0;
            statistics_rule       <= 11'd0;
            statistics_word       <= 1'b0;
            statistics_read_valid <= 1'b0;
            statistics_read_value <= 32'd0;
            statistics_reads      <= 32'd0;
            statistics_subtracts  <= 32'd0;
            statistics_lost       <= 32'd0;
            statistics_overrun    <= 1'b0;
            subtract_pending      <= 1'b0;
            subtract_age          <= 2'd0;
            subtract_rule         <= 11'd0;
            subtract_word         <= 1'b0;
            subtract_amount       <= 32'd0;
        end else if (core_reset) begin
            statistics_wait       <= 4'd0;
            statistics_read_valid <= 1'b0;
            subtract_pending      <= 1'b0;
            if (subtract_pending)
                statistics_lost <= statistics_lost + 32'd1;
        end else begin
            statistics_read_valid <= 1'b0;
            if (statistics_read_request) begin
                statistics_wait  <= statistics_delay - 4'd1;
                statistics_rule  <= statistics_read_rule;
                statistics_word  <= statistics_read_word;
                statistics_reads <= statistics_reads + 32'd1;
                if (statistics_delay == 4'd1) begin
                    statistics_read_valid <= 1'b1;
                    statistics_read_value <= statistics_read_word ? rule_bytes[statistics_read_rule]
                                                                  : rule_packets[statistics_read_rule];
                end
            end else if (statistics_wait == 4'd1) begin
                statistics_wait       <= 4'd0;
                statistics_read_valid <= 1'b1;
                statistics_read_value <= statistics_word ? rule_bytes[statistics_rule] : rule_packets[statistics_rule];
            end else if (statistics_wait != 4'd0)
                statistics_wait <= statistics_wait - 4'd1;

            if (subtract_write)
                subtract_pending <= 1'b0;
            else if (subtract_pending && subtract_age != 2'd2)
                subtract_age <= subtract_age + 2'd1;

            if (statistics_subtract) begin
                statistics_subtracts <= statistics_subtracts + 32'd1;
                if (subtract_pending && !subtract_write)
                    statistics_overrun <= 1'b1;
                subtract_pending <= 1'b1;
                subtract_age     <= 2'd0;
                subtract_rule    <= statistics_subtract_rule;
                subtract_word    <= statistics_subtract_word;
                subtract_amount  <= statistics_subtract_amount;
            end
        end

    // counts, with a hit and a subtraction on one rule at one edge both taken
    always @(posedge core_clk or posedge power_on_reset)
        if (power_on_reset) begin
            for (r = 0; r < 2048; r = r + 1) begin
                rule_packets[r] <= 32'h00010000 * r + 32'h00000101;
                rule_bytes[r]   <= 32'h00100000 * r + 32'h00004003;
            end
        end else begin
            if (subtract_write) begin
                if (subtract_word)
                    rule_bytes[subtract_rule] <= rule_bytes[subtract_rule] - subtract_amount
                        + ((rule_bump && rule_bump_rule == subtract_rule) ? {21'd0, rule_bump_length} : 32'd0);
                else
                    rule_packets[subtract_rule] <= rule_packets[subtract_rule] - subtract_amount
                        + ((rule_bump && rule_bump_rule == subtract_rule) ? 32'd1 : 32'd0);
            end
            if (rule_bump && !(subtract_write && !subtract_word && subtract_rule == rule_bump_rule))
                rule_packets[rule_bump_rule] <= rule_packets[rule_bump_rule] + 32'd1;
            if (rule_bump && !(subtract_write && subtract_word && subtract_rule == rule_bump_rule))
                rule_bytes[rule_bump_rule] <= rule_bytes[rule_bump_rule] + {21'd0, rule_bump_length};
        end

    // stand-in mdio master, busy for 200 cycles after each accepted start
    reg [7:0] mdio_count;

    always @(posedge core_clk or posedge power_on_reset)
        if (power_on_reset) begin
            mdio_busy         <= 1'b0;
            mdio_count        <= 8'd0;
            mdio_read_data    <= 16'd0;
            mdio_starts       <= 32'd0;
            mdio_last_command <= 27'd0;
        end else if (mdio_start && !mdio_busy) begin
            mdio_busy         <= 1'b1;
            mdio_count        <= 8'd199;
            mdio_starts       <= mdio_starts + 32'd1;
            mdio_last_command <= {mdio_read, mdio_phy_address, mdio_register_address, mdio_write_data};
        end else if (mdio_busy) begin
            mdio_count <= mdio_count - 8'd1;
            if (mdio_count == 8'd0) begin
                mdio_busy <= 1'b0;
                if (mdio_last_command[26])
                    mdio_read_data <= {mdio_last_command[25:16], 6'h2B};
            end
        end

    // stand-in capture read buffer: ring word i is a hash of i, the buffer
    // restarts at RING_READ on each write and refills for 6 cycles
    reg [2:0] refill;

    assign capture_available = refill == 3'd0 && capture_position < capture_limit;
    assign capture_word = {capture_position[15:0], 16'h0000} ^ ({9'd0, capture_position} * 32'h9E3779B1) ^ 32'h00C5A000;

    always @(posedge core_clk or posedge power_on_reset)
        if (power_on_reset) begin
            refill             <= 3'd0;
            capture_position   <= 23'd0;
            capture_takes      <= 32'd0;
            capture_take_error <= 1'b0;
        end else if (ring_read_written || ring_flushed) begin
            refill           <= 3'd6;
            capture_position <= ring_flushed ? 23'd0 : ring_read[24:2];
        end else begin
            if (refill != 3'd0)
                refill <= refill - 3'd1;
            if (capture_take) begin
                capture_takes    <= capture_takes + 32'd1;
                capture_position <= capture_position + 23'd1;
                if (!capture_available)
                    capture_take_error <= 1'b1;
            end
        end

endmodule

`default_nettype wire
