`default_nettype none

module port_mac #(
    parameter IO_CELLS = 1,
    parameter RX_DELAY_TAPS = 0,
    parameter CORE_CLK_KHZ = 90000,
    parameter START_THRESHOLD = 8,
    parameter SHORT_GAP_LEVEL = 192,
    parameter SHORT_GAP = 8
) (
    input  wire        rxc,
    input  wire [3:0]  rxd,
    input  wire        rx_ctl,
    output wire        txc,
    output wire [3:0]  txd,
    output wire        tx_ctl,

    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire        core_clk,
    input  wire        core_reset,

    output wire [8:0]  open_start,
    output wire [5:0]  open_words,
    output wire        gather_valid,
    output wire [10:0] gather_length,
    output wire        gather_cancelled,
    input  wire        gather_take,
    output wire        gather_frozen,
    input  wire        gather_read,
    input  wire [8:0]  gather_address,
    output wire        forward_valid,
    output wire [8:0]  forward_start,
    output wire [10:0] forward_length,
    input  wire        forward_read,
    input  wire [8:0]  forward_address,
    output wire        forward_grant,
    input  wire        forward_release,
    output wire [63:0] read_data,
    output wire        port_ready,
    input  wire        lane_idle,

    output wire [9:0]  tx_free_words,
    input  wire        tx_write,
    input  wire [63:0] tx_data,
    input  wire        tx_end,
    input  wire [10:0] tx_length,
    output wire        tx_ready,

    input  wire        forwarded,
    input  wire        dropped,
    input  wire        exception,
    input  wire [3:0]  read_index,
    output wire [31:0] read_value,
    input  wire        subtract,
    input  wire [3:0]  subtract_index,
    input  wire [31:0] subtract_amount
);

    wire rx_clk = rxc;

    // a local synchronizer, so that the core reset reaches the port's flip-flops on a net
    // of its own near the port rather than on one net across the die
    wire port_reset;

    reset_sync u_port_reset (.clk(core_clk), .reset_in(core_reset), .reset_out(port_reset));

    // The receive MAC and its pointers also follow the recovery hold, the
    // discard toggles and the activity divider only the core reset. Both take the
    // core reset and the hold from copies of their own, which the flow places next
    // to them, because the assertion into rx_clk is a bounded crossing.
    wire receive_hold;
    wire receive_hold_rx;
    wire port_reset_rx;
    wire rx_reset;
    wire rx_write_reset;
    wire rx_base_reset;

    reset_sync u_port_reset_rx (.clk(core_clk), .reset_in(core_reset), .reset_out(port_reset_rx));

    reset_sync u_rx_reset (
        .clk(rx_clk), .reset_in(port_reset_rx | receive_hold_rx), .reset_out(rx_reset)
    );

    // The MAC and the write side of the receive FIFO are reset on rx_clk edges, because a
    // reset without a clock could cut a RAM write at a partly cleared address while the
    // drain still reads the frames before it. The hold is also set by every port reset. A
    // stopped clock leaves them as they were until it runs again, and the hold lasts that long.
    reset_sync_clocked u_rx_write_reset (.clk(rx_clk), .reset_in(receive_hold_rx), .reset_out(rx_write_reset));

    reset_sync u_rx_base_reset (
        .clk(rx_clk), .reset_in(port_reset_rx), .reset_out(rx_base_reset)
    );

    // receive path
    wire [7:0]  rx_data;
    wire        rx_valid;
    wire        rx_error;
    wire        word_room;
    wire        descriptor_room;
    wire        word_write;
    wire [63:0] word_data;
    wire        word_partial;
    wire        frame_commit;
    wire        frame_abort;
    wire [10:0] commit_length;
    wire        fcs_error_rx, runt_rx, oversize_rx, overflow_rx;

    rgmii_rx #(.IO_CELLS(IO_CELLS), .DELAY_TAPS(RX_DELAY_TAPS)) u_rgmii_rx (
        .rx_clk(rx_clk), .rxd(rxd), .rx_ctl(rx_ctl),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error)
    );

    mac_rx u_mac_rx (
        .rx_clk(rx_clk), .reset(rx_write_reset),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
        .word_room(word_room), .descriptor_room(descriptor_room),
        .word_write(word_write), .word_data(word_data), .word_partial(word_partial),
        .frame_commit(frame_commit), .frame_abort(frame_abort), .commit_length(commit_length),
        .fcs_error(fcs_error_rx), .runt(runt_rx), .oversize(oversize_rx), .overflow(overflow_rx)
    );

    wire freeze, clear, discard_hold, buffer_drained;
    wire commit_event;
    wire [10:0] commit_event_length;

    rx_buffer u_rx_buffer (
        .rx_clk(rx_clk), .rx_reset(rx_write_reset),
        .word_write(word_write), .word_data(word_data), .word_partial(word_partial),
        .frame_commit(frame_commit), .frame_abort(frame_abort), .commit_length(commit_length),
        .word_room(word_room), .descriptor_room(descriptor_room),
        .core_clk(core_clk), .core_reset(port_reset),
        .freeze(freeze), .clear(clear), .drained(buffer_drained),
        .commit_event(commit_event), .commit_event_length(commit_event_length),
        .open_start(open_start), .open_words(open_words),
        .gather_valid(gather_valid), .gather_length(gather_length), .gather_cancelled(gather_cancelled),
        .gather_take(gather_take), .gather_frozen(gather_frozen),
        .gather_read(gather_read), .gather_address(gather_address),
        .forward_valid(forward_valid), .forward_start(forward_start), .forward_length(forward_length),
        .forward_read(forward_read), .forward_address(forward_address), .forward_grant(forward_grant),
        .forward_release(forward_release), .read_data(read_data)
    );

    // The drain also waits for the lane, which holds no window, beat or verdict entry of the
    // port once it reports idle.
    wire drained = buffer_drained & lane_idle;

    // receive clock watch
    reg  [2:0] activity_divider;
    wire       activity;
    wire       clock_good;
    wire       clock_loss;

    always @(posedge rx_clk or posedge rx_base_reset)
        if (rx_base_reset)
            activity_divider <= 3'd0;
        else
            activity_divider <= activity_divider + 3'd1;

    toggle_sync u_activity (
        .source_clk(rx_clk), .source_reset(rx_base_reset), .pulse_in(activity_divider == 3'd7),
        .destination_clk(core_clk), .destination_reset(port_reset), .pulse_out(activity)
    );

    clock_monitor #(.CORE_CLK_KHZ(CORE_CLK_KHZ)) u_clock_monitor (
        .core_clk(core_clk), .core_reset(port_reset),
        .activity(activity), .drained(drained),
        .receive_hold(receive_hold), .receive_hold_rx(receive_hold_rx), .freeze(freeze), .clear(clear),
        .discard_hold(discard_hold),
        .clock_good(clock_good), .clock_loss(clock_loss)
    );

    // for the testbench only, since the lane is kept off a stopped port by the freeze
    assign port_ready = ~receive_hold;

    // Discards, one toggle per reason. The receive reset clears the toggles, so the core side
    // holds its synchronizers from the loss until the read side is cleared, when both sides
    // restart from zero.
    wire fcs_error, runt, oversize, overflow;
    wire discard_reset = port_reset | discard_hold;

    toggle_sync u_fcs_error (
        .source_clk(rx_clk), .source_reset(rx_reset), .pulse_in(fcs_error_rx),
        .destination_clk(core_clk), .destination_reset(discard_reset), .pulse_out(fcs_error)
    );

    toggle_sync u_runt (
        .source_clk(rx_clk), .source_reset(rx_reset), .pulse_in(runt_rx),
        .destination_clk(core_clk), .destination_reset(discard_reset), .pulse_out(runt)
    );

    toggle_sync u_oversize (
        .source_clk(rx_clk), .source_reset(rx_reset), .pulse_in(oversize_rx),
        .destination_clk(core_clk), .destination_reset(discard_reset), .pulse_out(oversize)
    );

    toggle_sync u_overflow (
        .source_clk(rx_clk), .source_reset(rx_reset), .pulse_in(overflow_rx),
        .destination_clk(core_clk), .destination_reset(discard_reset), .pulse_out(overflow)
    );

    // transmit path
    // the transmit side reset is also taken into core_clk as a level
    /* verilator lint_off SYNCASYNCNET */
    wire        tx_side_reset;
    /* verilator lint_on SYNCASYNCNET */
    wire [9:0]  words_present;
    wire        frame_complete;
    wire        frame_start;
    wire        word_read;
    wire [67:0] tx_word;
    wire        frame_sent;
    wire [10:0] frame_sent_length;

    tx_buffer u_tx_buffer (
        .core_clk(core_clk), .core_reset(port_reset),
        .tx_free_words(tx_free_words), .tx_write(tx_write), .tx_data(tx_data),
        .tx_end(tx_end), .tx_length(tx_length), .tx_ready(tx_ready),
        .tx_clk(tx_clk), .tx_reset(tx_reset), .tx_side_reset(tx_side_reset),
        .words_present(words_present), .frame_complete(frame_complete),
        .frame_start(frame_start), .word_read(word_read), .word_data(tx_word)
    );

    mac_tx #(
        .IO_CELLS(IO_CELLS), .START_THRESHOLD(START_THRESHOLD),
        .SHORT_GAP_LEVEL(SHORT_GAP_LEVEL), .SHORT_GAP(SHORT_GAP)
    ) u_mac_tx (
        .tx_clk(tx_clk), .reset(tx_side_reset),
        .words_present(words_present), .frame_complete(frame_complete),
        .frame_start(frame_start), .word_read(word_read), .word_data(tx_word),
        .frame_sent(frame_sent), .frame_sent_length(frame_sent_length),
        .txc(txc), .txd(txd), .tx_ctl(tx_ctl)
    );

    // Sent frames cross by request and acknowledge with the length held
    // beside the request. Frames end 80 tx_clk cycles apart or more, so at
    // most one frame waits. The handshake is reset by the port reset alone,
    // because a transmit reset that cleared it could catch a request that the
    // core had not yet seen and lose the count of a frame already sent. Its
    // core side leaves reset last, as the FIFO's does.
    wire        count_tx_reset;
    wire        count_core_reset;

    reset_sync u_count_tx_reset (.clk(tx_clk), .reset_in(port_reset), .reset_out(count_tx_reset));
    reset_sync u_count_core_reset (
        .clk(core_clk), .reset_in(port_reset | count_tx_reset), .reset_out(count_core_reset)
    );

    reg         count_request;
    reg  [10:0] count_length;
    reg         count_waiting;
    reg  [10:0] waiting_length;
    reg         request_last;
    wire        acknowledge_tx;
    wire        request_core;
    wire        count_busy = count_request != acknowledge_tx;
    wire        tx_frame = request_core != request_last;

    always @(posedge tx_clk or posedge count_tx_reset) begin
        if (count_tx_reset) begin
            count_request  <= 1'b0;
            count_length   <= 11'd0;
            count_waiting  <= 1'b0;
            waiting_length <= 11'd0;
        end else if (!count_busy && (count_waiting || frame_sent)) begin
            count_request  <= ~count_request;
            count_length   <= count_waiting ? waiting_length : frame_sent_length;
            count_waiting  <= count_waiting && frame_sent;
            waiting_length <= frame_sent_length;
        end else if (frame_sent) begin
            count_waiting  <= 1'b1;
            waiting_length <= frame_sent_length;
        end
    end

    sync_bit #(.STAGES(2)) u_count_request (
        .clk(core_clk), .reset(count_core_reset), .in(count_request), .out(request_core)
    );

    always @(posedge core_clk or posedge count_core_reset)
        if (count_core_reset)
            request_last <= 1'b0;
        else
            request_last <= request_core;

    sync_bit #(.STAGES(2)) u_count_acknowledge (
        .clk(tx_clk), .reset(count_tx_reset), .in(request_last), .out(acknowledge_tx)
    );

    // counters
    port_counters u_counters (
        .core_clk(core_clk), .core_reset(port_reset),
        .rx_commit(commit_event), .rx_commit_length(commit_event_length),
        .rx_fcs_error(fcs_error), .rx_runt(runt), .rx_oversize(oversize), .rx_overflow(overflow),
        .rx_clock_loss(clock_loss),
        .forwarded(forwarded), .dropped(dropped), .exception(exception),
        .tx_frame(tx_frame), .tx_frame_length(count_length),
        .receive_clock_good(clock_good), .receive_in_reset(receive_hold),
        .read_index(read_index), .read_value(read_value),
        .subtract_request(subtract), .subtract_request_index(subtract_index),
        .subtract_request_amount(subtract_amount)
    );

endmodule

`default_nettype wire
