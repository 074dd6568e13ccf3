`default_nettype none

// qspi_slave and host_core joined as at the top level, with stand-in port counters
module host_unit (
    input  wire         core_clk,
    input  wire         power_on_reset,
    input  wire         core_reset,

    input  wire         sck,
    input  wire         cs_n,
    input  wire [3:0]   io_in,
    output wire [3:0]   io_out,
    output wire         io_oe,

    input  wire         bump,
    input  wire [2:0]   bump_port,
    input  wire [3:0]   bump_index,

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

    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [23:0] request_address;
    wire [31:0] request_data;
    wire        request_clear;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_failed;
    wire        core_running;

    wire [3:0]   counter_read_index;
    reg  [255:0] counter_read_value;
    wire [7:0]   counter_subtract;
    wire [3:0]   counter_subtract_index;
    wire [31:0]  counter_subtract_amount;

    qspi_slave u_slave (
        .power_on_reset(power_on_reset), .core_running(core_running),
        .sck(sck), .cs_n(cs_n), .io_in(io_in), .io_out(io_out), .io_oe(io_oe),
        .request_toggle(request_toggle), .request_kind(request_kind),
        .request_address(request_address), .request_data(request_data),
        .request_clear(request_clear), .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data), .response_failed(response_failed)
    );

    host_core u_core (
        .clk(core_clk), .reset(core_reset), .power_on_reset(power_on_reset),
        .request_toggle(request_toggle), .request_kind(request_kind),
        .request_address(request_address), .request_data(request_data),
        .request_clear(request_clear), .acknowledge_toggle(acknowledge_toggle),
        .response_data(response_data), .response_failed(response_failed),
        .core_running(core_running),
        .counter_read_index(counter_read_index), .counter_read_value(counter_read_value),
        .counter_subtract(counter_subtract), .counter_subtract_index(counter_subtract_index),
        .counter_subtract_amount(counter_subtract_amount),
        .ecc_corrected(ecc_corrected), .ecc_double(ecc_double),
        .capture_drop(capture_drop), .ring_flushed(ring_flushed),
        .capture_drops(capture_drops), .ring_write(ring_write), .ring_read(ring_read),
        .snap_length(snap_length), .time_count(time_count),
        .lane0_bank_busy(lane0_bank_busy), .lane1_bank_busy(lane1_bank_busy),
        .node_write(node_write), .node_index(node_index), .node_record(node_record),
        .profile_write(profile_write), .profile_index(profile_index), .profile_record(profile_record),
        .action_write(action_write), .action_index(action_index), .action_record(action_record),
        .entry_write(entry_write), .entry_index(entry_index), .entry_record(entry_record),
        .write_bank(write_bank), .active_bank(active_bank), .tables_valid(tables_valid),
        .host_irq_n(host_irq_n)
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

endmodule

`default_nettype wire
