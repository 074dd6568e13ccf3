`default_nettype none

module capture_path (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         power_on_reset,
    input  wire         sdram_clk,
    input  wire         sdram_reset,

    // lanes
    input  wire [1:0]   verdict_valid,
    input  wire [45:0]  verdict_token,
    input  wire [3:0]   verdict_kind,
    input  wire [7:0]   verdict_action,
    input  wire [21:0]  verdict_rule,
    input  wire [5:0]   verdict_exc,
    output wire [1:0]   window_read,
    output wire [7:0]   window_slot,
    output wire [9:0]   window_index,
    input  wire [127:0] window_data,
    output wire [31:0]  capture_free,

    // host_core
    input  wire [8:0]   snap_length,
    input  wire [31:0]  time_count,
    input  wire [31:0]  ring_read,
    input  wire         ring_read_written,
    output wire         capture_drop,
    output wire         ring_flushed,
    output wire [31:0]  capture_drops,
    output wire [31:0]  ring_write,
    output wire         capture_available,
    output wire [31:0]  capture_word,
    input  wire         capture_take,

    // SDRAM controller
    output wire         request_valid,
    input  wire         request_ready,
    output wire         request_write,
    output wire [23:0]  request_address,
    input  wire         write_next,
    output wire [31:0]  write_data,
    output wire [3:0]   write_mask,
    input  wire         read_valid,
    input  wire [31:0]  read_data,
    input  wire         initialized
);

    wire [1:0]   fifo_write;
    wire [17:0]  fifo_write_address;
    wire [127:0] fifo_write_data;
    wire [1:0]   fifo_read;
    wire [17:0]  fifo_read_address;
    wire [127:0] fifo_read_data;

    wire [19:0]  write_gray;
    wire [19:0]  read_gray;
    wire         ring_write_toggle;
    wire [23:0]  ring_write_value;
    wire         ring_write_acknowledge;
    wire         word_toggle;
    wire [31:0]  word_value;
    wire         word_epoch;
    wire         word_acknowledge;
    wire         restart_toggle;
    wire [23:0]  restart_value;

    capture_core u_core (
        .clk(core_clk),
        .reset(core_reset),
        .power_on_reset(power_on_reset),
        .sdram_reset(sdram_reset),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .window_read(window_read),
        .window_slot(window_slot),
        .window_index(window_index),
        .window_data(window_data),
        .capture_free(capture_free),
        .snap_length(snap_length),
        .time_count(time_count),
        .ring_read(ring_read),
        .ring_read_written(ring_read_written),
        .capture_drop(capture_drop),
        .ring_flushed(ring_flushed),
        .capture_drops(capture_drops),
        .ring_write(ring_write),
        .capture_available(capture_available),
        .capture_word(capture_word),
        .capture_take(capture_take),
        .fifo_write(fifo_write),
        .fifo_address(fifo_write_address),
        .fifo_data(fifo_write_data),
        .write_gray(write_gray),
        .read_gray(read_gray),
        .initialized(initialized),
        .ring_write_toggle(ring_write_toggle),
        .ring_write_value(ring_write_value),
        .ring_write_acknowledge(ring_write_acknowledge),
        .word_toggle(word_toggle),
        .word_value(word_value),
        .word_epoch(word_epoch),
        .word_acknowledge(word_acknowledge),
        .restart_toggle(restart_toggle),
        .restart_value(restart_value)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : fifos
            ram_sdp_dual_clock #(
                .WIDTH(64),
                .DEPTH(512),
                .ADDR_BITS(9)
            ) u_fifo (
                .write_clk(core_clk),
                .write_enable(fifo_write[lane]),
                .write_address(fifo_write_address[9*lane +: 9]),
                .write_data(fifo_write_data[64*lane +: 64]),
                .read_clk(sdram_clk),
                .read_enable(fifo_read[lane]),
                .read_address(fifo_read_address[9*lane +: 9]),
                .read_data(fifo_read_data[64*lane +: 64])
            );
        end
    endgenerate

    capture_sdram u_sdram (
        .clk(sdram_clk),
        .reset(sdram_reset),
        .fifo_read(fifo_read),
        .fifo_address(fifo_read_address),
        .fifo_data(fifo_read_data),
        .write_gray(write_gray),
        .read_gray(read_gray),
        .ring_write_toggle(ring_write_toggle),
        .ring_write_value(ring_write_value),
        .ring_write_acknowledge(ring_write_acknowledge),
        .word_toggle(word_toggle),
        .word_value(word_value),
        .word_epoch(word_epoch),
        .word_acknowledge(word_acknowledge),
        .restart_toggle(restart_toggle),
        .restart_value(restart_value),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_write(request_write),
        .request_address(request_address),
        .write_next(write_next),
        .write_data(write_data),
        .write_mask(write_mask),
        .read_valid(read_valid),
        .read_data(read_data)
    );

endmodule

`default_nettype wire
