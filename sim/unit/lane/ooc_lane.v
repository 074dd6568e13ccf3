`default_nettype none

module ooc_lane (
    input  wire          core_clk,
    input  wire          core_reset,

    input  wire [35:0]   open_start_in,
    input  wire [23:0]   open_words_in,
    input  wire [3:0]    gather_valid_in,
    input  wire [43:0]   gather_length_in,
    input  wire [3:0]    gather_cancelled_in,
    input  wire [3:0]    gather_frozen_in,
    input  wire [255:0]  read_data_in,
    output wire [3:0]    gather_take,
    output wire [3:0]    gather_read,
    output wire [35:0]   gather_address,

    input  wire [8:0]    slot_free_in,
    output wire          window_open,
    output wire [3:0]    window_slot,
    output wire          frame_start,
    output wire [3:0]    frame_slot,
    output wire [22:0]   frame_token,
    output wire          beat_write,
    output wire [3:0]    beat_slot,
    output wire [4:0]    beat_index,
    output wire [63:0]   beat_data,

    input  wire          result_valid_in,
    input  wire [22:0]   result_token_in,
    input  wire [2:0]    result_exception_in,
    input  wire [263:0]  result_directory_in,
    output wire          result_ready,

    output wire          fv_valid,
    input  wire          fv_ready_in,
    input  wire          fv_release_in,
    output wire [22:0]   fv_token,
    output wire [2:0]    fv_exception,
    output wire [767:0]  fv_fields,

    input  wire          verdict_valid_in,
    input  wire [22:0]   verdict_token_in,
    input  wire [19:0]   verdict_in,

    input  wire          capture_read_in,
    input  wire [8:0]    capture_address_in,
    input  wire [15:0]   capture_free_in,
    output wire [63:0]   capture_data,

    input  wire          active_bank_in,
    input  wire          tables_valid_in,
    output wire [1:0]    bank_busy,

    input  wire [3:0]    forward_valid_in,
    input  wire [35:0]   forward_start_in,
    input  wire [43:0]   forward_length_in,
    input  wire [3:0]    forward_grant_in,
    output wire [3:0]    forward_read,
    output wire [35:0]   forward_address,
    output wire [3:0]    forward_release,

    input  wire [39:0]   tx_free_words_in,
    input  wire [3:0]    tx_ready_in,
    output wire [3:0]    tx_write,
    output wire [255:0]  tx_data,
    output wire [3:0]    tx_end,
    output wire [43:0]   tx_length,

    output wire [11:0]   counts,
    output wire [3:0]    lane_idle
);

    // Every input is registered so that a path entering a unit starts at a
    // flip-flop, as it does next to the receive buffers, parser and classifier.
    reg [35:0]  open_start;
    reg [23:0]  open_words;
    reg [3:0]   gather_valid;
    reg [43:0]  gather_length;
    reg [3:0]   gather_cancelled;
    reg [3:0]   gather_frozen;
    reg [255:0] read_data;
    reg [8:0]   slot_free;
    reg         result_valid;
    reg [22:0]  result_token;
    reg [2:0]   result_exception;
    reg [263:0] result_directory;
    reg         fv_ready;
    reg         fv_release;
    reg         verdict_valid;
    reg [22:0]  verdict_token;
    reg [19:0]  verdict;
    reg         active_bank;
    reg         tables_valid;
    reg [3:0]   forward_valid;
    reg [35:0]  forward_start;
    reg [43:0]  forward_length;
    reg [3:0]   forward_grant;
    reg [39:0]  tx_free_words;
    reg [3:0]   tx_ready;

    always @(posedge core_clk) begin
        open_start       <= open_start_in;
        open_words       <= open_words_in;
        gather_valid     <= gather_valid_in;
        gather_length    <= gather_length_in;
        gather_cancelled <= gather_cancelled_in;
        gather_frozen    <= gather_frozen_in;
        read_data        <= read_data_in;
        slot_free        <= slot_free_in;
        result_valid     <= result_valid_in;
        result_token     <= result_token_in;
        result_exception <= result_exception_in;
        result_directory <= result_directory_in;
        fv_ready         <= fv_ready_in;
        fv_release       <= fv_release_in;
        verdict_valid    <= verdict_valid_in;
        verdict_token    <= verdict_token_in;
        verdict          <= verdict_in;
        active_bank      <= active_bank_in;
        tables_valid     <= tables_valid_in;
        forward_valid    <= forward_valid_in;
        forward_start    <= forward_start_in;
        forward_length   <= forward_length_in;
        forward_grant    <= forward_grant_in;
        tx_free_words    <= tx_free_words_in;
        tx_ready         <= tx_ready_in;
    end

    // gatherer and window ring
    wire [3:0]  vq_reserve, vq_full, vq_empty, port_idle;
    wire [15:0] vq_tail;
    wire        drop_write, drop_ready;
    wire [1:0]  drop_port, drop_mark;
    wire [3:0]  drop_index;
    wire        ring_available, ring_allocate, ring_release;
    wire [3:0]  ring_next, ring_allocate_slot, ring_release_slot;
    wire [15:0] ring_reading;
    wire [1:0]  gatherer_busy, extractor_busy;

    gatherer #(
        .LANE(0),
        .PARSE_SLOTS(9)
    ) u_gatherer (
        .clk(core_clk),
        .reset(core_reset),
        .open_start(open_start),
        .open_words(open_words),
        .gather_valid(gather_valid),
        .gather_length(gather_length),
        .gather_cancelled(gather_cancelled),
        .gather_take(gather_take),
        .gather_frozen(gather_frozen),
        .gather_read(gather_read),
        .gather_address(gather_address),
        .read_data(read_data),
        .vq_reserve(vq_reserve),
        .vq_tail(vq_tail),
        .vq_full(vq_full),
        .drop_write(drop_write),
        .drop_port(drop_port),
        .drop_index(drop_index),
        .drop_mark(drop_mark),
        .drop_ready(drop_ready),
        .active_bank(active_bank),
        .tables_valid(tables_valid),
        .ring_available(ring_available),
        .ring_next(ring_next),
        .ring_allocate(ring_allocate),
        .ring_allocate_slot(ring_allocate_slot),
        .ring_release(ring_release),
        .ring_release_slot(ring_release_slot),
        .ring_reading(ring_reading),
        .slot_free(slot_free),
        .window_open(window_open),
        .window_slot(window_slot),
        .frame_start(frame_start),
        .frame_slot(frame_slot),
        .frame_token(frame_token),
        .beat_write(beat_write),
        .beat_slot(beat_slot),
        .beat_index(beat_index),
        .beat_data(beat_data),
        .port_idle(port_idle),
        .bank_busy(gatherer_busy)
    );

    wire        ring_read;
    wire [3:0]  ring_read_slot;
    reg         capture_read;
    reg [8:0]   capture_address;
    reg [15:0]  capture_free;

    always @(posedge core_clk) begin
        capture_read    <= capture_read_in;
        capture_address <= capture_address_in;
        capture_free    <= capture_free_in;
    end

    // released with the verdict as in the lane
    wire        ring_free      = verdict_valid & ~verdict[15];
    wire [3:0]  ring_free_slot = verdict_token[15:12];
    wire [4:0]  ring_read_index;
    wire [63:0] ring_data;

    window_ring u_ring (
        .clk(core_clk),
        .reset(core_reset),
        .slot_available(ring_available),
        .slot_next(ring_next),
        .allocate(ring_allocate),
        .allocate_slot(ring_allocate_slot),
        .free(ring_free),
        .free_slot(ring_free_slot),
        .capture_free(capture_free),
        .release_request(ring_release),
        .release_slot(ring_release_slot),
        .reading(ring_reading),
        .write_enable(beat_write),
        .write_slot(beat_slot),
        .write_index(beat_index),
        .write_data(beat_data),
        .read_enable(ring_read),
        .read_slot(ring_read_slot),
        .read_index(ring_read_index),
        .read_data(ring_data),
        .capture_read(capture_read),
        .capture_slot(capture_address[8:5]),
        .capture_index(capture_address[4:0]),
        .capture_data(capture_data)
    );

    extractor u_extractor (
        .clk(core_clk),
        .reset(core_reset),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_token(result_token),
        .result_exception(result_exception),
        .result_directory(result_directory),
        .ring_read(ring_read),
        .ring_read_slot(ring_read_slot),
        .ring_read_index(ring_read_index),
        .ring_data(ring_data),
        .fv_valid(fv_valid),
        .fv_ready(fv_ready),
        .fv_release(fv_release),
        .fv_token(fv_token),
        .fv_exception(fv_exception),
        .fv_fields(fv_fields),
        .bank_busy(extractor_busy)
    );

    assign bank_busy = gatherer_busy | extractor_busy;

    // verdict writes as in the lane
    assign drop_ready = ~verdict_valid;

    wire [1:0]  write_port   = verdict_valid ? verdict_token[21:20] : drop_port;
    wire [3:0]  write_index  = verdict_valid ? verdict_token[19:16] : drop_index;
    wire [19:0] write_record = verdict_valid ? verdict : {2'd3, 18'd0};
    wire [1:0]  write_mark   = verdict_valid ? 2'd0 : drop_mark;
    wire [3:0]  vq_write     = (verdict_valid | drop_write) ? (4'd1 << write_port) : 4'd0;

    // verdict queues and forwarders
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            wire        head_valid, head_pop;
            wire [19:0] head_verdict;
            wire [1:0]  head_mark;

            verdict_queue u_vq (
                .clk(core_clk),
                .reset(core_reset),
                .vq_reserve(vq_reserve[p]),
                .vq_tail(vq_tail[4*p +: 4]),
                .vq_full(vq_full[p]),
                .vq_empty(vq_empty[p]),
                .vq_write(vq_write[p]),
                .vq_index(write_index),
                .vq_verdict(write_record),
                .vq_mark(write_mark),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop)
            );

            forwarder u_forwarder (
                .clk(core_clk),
                .reset(core_reset),
                .head_valid(head_valid),
                .head_verdict(head_verdict),
                .head_mark(head_mark),
                .head_pop(head_pop),
                .forward_valid(forward_valid[p]),
                .forward_start(forward_start[9*p +: 9]),
                .forward_length(forward_length[11*p +: 11]),
                .forward_read(forward_read[p]),
                .forward_address(forward_address[9*p +: 9]),
                .forward_grant(forward_grant[p]),
                .forward_release(forward_release[p]),
                .read_data(read_data[64*p +: 64]),
                .tx_free_words(tx_free_words[10*p +: 10]),
                .tx_ready(tx_ready[p]),
                .tx_write(tx_write[p]),
                .tx_data(tx_data[64*p +: 64]),
                .tx_end(tx_end[p]),
                .tx_length(tx_length[11*p +: 11]),
                .count_forwarded(counts[3*p]),
                .count_dropped(counts[3*p + 1]),
                .count_exception(counts[3*p + 2])
            );
        end
    endgenerate

    assign lane_idle = port_idle & vq_empty;

    wire unused = &{1'b0, verdict_token[22], verdict_token[11:0]};

endmodule

`default_nettype wire
