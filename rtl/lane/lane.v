`default_nettype none

// unit tests substitute behavioural models of the parser and classifier here
`ifndef LANE_PARSER
`define LANE_PARSER parser_lane
`endif
`ifndef LANE_CLASSIFIER
`define LANE_CLASSIFIER classifier
`endif

module lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,

    // receive buffers, ports in the order of their low two bits
    input  wire [35:0]  open_start,
    input  wire [23:0]  open_words,
    input  wire [3:0]   gather_valid,
    input  wire [43:0]  gather_length,
    input  wire [3:0]   gather_cancelled,
    output wire [3:0]   gather_take,
    input  wire [3:0]   gather_frozen,
    output wire [3:0]   gather_read,
    output wire [35:0]  gather_address,
    input  wire [255:0] read_data,

    // verdict queues
    output wire [3:0]   vq_reserve,
    input  wire [15:0]  vq_tail,
    input  wire [3:0]   vq_full,
    output wire [3:0]   vq_write,
    output wire [15:0]  vq_index,
    output wire [79:0]  vq_verdict,
    output wire [7:0]   vq_mark,
    output wire [3:0]   port_idle,

    // verdicts for the rule counters and capture
    output wire         verdict_valid  /*verilator public*/,
    output wire [22:0]  verdict_token  /*verilator public*/,
    output wire [1:0]   verdict_kind   /*verilator public*/,
    output wire [3:0]   verdict_action /*verilator public*/,
    output wire [10:0]  verdict_rule   /*verilator public*/,
    output wire [2:0]   verdict_exc    /*verilator public*/,

    // capture reader of the window ring, and its slot release
    input  wire         capture_read,
    input  wire [3:0]   capture_slot,
    input  wire [4:0]   capture_index,
    output wire [63:0]  capture_data,
    input  wire [15:0]  capture_free,

    // table write port
    input  wire         node_write,
    input  wire [5:0]   node_index,
    input  wire [322:0] node_record,
    input  wire         profile_write,
    input  wire [1:0]   profile_index,
    input  wire [159:0] profile_record,
    input  wire         action_write,
    input  wire [3:0]   action_index,
    input  wire [3:0]   action_record,
    input  wire         entry_write,
    input  wire [10:0]  entry_index,
    input  wire [71:0]  entry_record,
    input  wire         write_bank,
    input  wire         active_bank,
    input  wire         tables_valid,

    output wire [1:0]   bank_busy,
    output wire         ecc_corrected,
    output wire         ecc_double
);

    localparam PARSE_SLOTS = 9;

    // gatherer
    wire                   drop_write;
    wire [1:0]             drop_port;
    wire [3:0]             drop_index;
    wire [1:0]             drop_mark;
    wire                   drop_ready;
    wire                   ring_available;
    wire [3:0]             ring_next;
    wire                   ring_allocate;
    wire [3:0]             ring_allocate_slot;
    wire                   ring_release;
    wire [3:0]             ring_release_slot;
    wire [15:0]            ring_reading;
    wire [PARSE_SLOTS-1:0] slot_free;
    wire                   window_open;
    wire [3:0]             window_slot;
    wire                   frame_start;
    wire [3:0]             frame_slot;
    wire [22:0]            frame_token;
    wire                   beat_write;
    wire [3:0]             beat_slot;
    wire [4:0]             beat_index;
    wire [63:0]            beat_data;
    wire [1:0]             gatherer_busy;

    gatherer #(
        .LANE(LANE),
        .PARSE_SLOTS(PARSE_SLOTS)
    ) u_gatherer (
        .clk(clk),
        .reset(reset),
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

    // window ring
    wire        ring_read;
    wire [3:0]  ring_read_slot;
    wire [4:0]  ring_read_index;
    wire [63:0] window_data;

    // A slot is released with its verdict, by the capture writer when the verdict asks for a
    // record, or by the gatherer for a cancel, a cut or a kind 3 drop. It is never released
    // at extraction, because the capture copy reads the window after it.
    wire        ring_free      = verdict_valid & ~verdict_action[1];
    wire [3:0]  ring_free_slot = verdict_token[15:12];

    window_ring u_ring (
        .clk(clk),
        .reset(reset),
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
        .read_data(window_data),
        .capture_read(capture_read),
        .capture_slot(capture_slot),
        .capture_index(capture_index),
        .capture_data(capture_data)
    );

    // parser
    wire         result_valid;
    wire         result_ready;
    wire [22:0]  result_token;
    wire [2:0]   result_exception;
    wire [263:0] result_directory;
    wire [1:0]   parser_busy;

    `LANE_PARSER u_parser (
        .core_clk(clk),
        .core_reset(reset),
        .slot_free(slot_free),
        .frame_start(frame_start),
        .frame_slot(frame_slot),
        .frame_token(frame_token),
        .window_open(window_open),
        .window_slot(window_slot),
        .beat_write(beat_write),
        .beat_slot(beat_slot),
        .beat_index(beat_index),
        .beat_data(beat_data),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_token(result_token),
        .result_exception(result_exception),
        .result_directory(result_directory),
        .bank_busy(parser_busy),
        .node_write(node_write),
        .node_index(node_index),
        .node_record(node_record),
        .write_bank(write_bank)
    );

    // extractor
    wire         fv_valid     /*verilator public*/;
    wire         fv_ready     /*verilator public*/;
    wire         fv_release;
    wire [22:0]  fv_token     /*verilator public*/;
    wire [2:0]   fv_exception /*verilator public*/;
    wire [767:0] fv_fields    /*verilator public*/;
    wire [1:0]   extractor_busy;

    // The extractor and the classifier take their own reset copies, placed beside them.
    // They leave reset a cycle after the rest of the lane, before anything can reach them.
    reg extractor_reset;
    reg classifier_reset;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            extractor_reset <= 1'b1;
        else
            extractor_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            classifier_reset <= 1'b1;
        else
            classifier_reset <= 1'b0;

    extractor u_extractor (
        .clk(clk),
        .reset(extractor_reset),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_token(result_token),
        .result_exception(result_exception),
        .result_directory(result_directory),
        .ring_read(ring_read),
        .ring_read_slot(ring_read_slot),
        .ring_read_index(ring_read_index),
        .ring_data(window_data),
        .fv_valid(fv_valid),
        .fv_ready(fv_ready),
        .fv_release(fv_release),
        .fv_token(fv_token),
        .fv_exception(fv_exception),
        .fv_fields(fv_fields),
        .bank_busy(extractor_busy)
    );

    // classifier
    wire [1:0] classifier_busy;

    `LANE_CLASSIFIER u_classifier (
        .clk(clk),
        .reset(classifier_reset),
        .fv_valid(fv_valid),
        .fv_ready(fv_ready),
        .fv_release(fv_release),
        .fv_token(fv_token),
        .fv_exception(fv_exception),
        .fv_fields(fv_fields),
        .verdict_valid(verdict_valid),
        .verdict_token(verdict_token),
        .verdict_kind(verdict_kind),
        .verdict_action(verdict_action),
        .verdict_rule(verdict_rule),
        .verdict_exc(verdict_exc),
        .ecc_corrected(ecc_corrected),
        .ecc_double(ecc_double),
        .bank_busy(classifier_busy),
        .profile_write(profile_write),
        .profile_index(profile_index),
        .profile_record(profile_record),
        .action_write(action_write),
        .action_index(action_index),
        .action_record(action_record),
        .entry_write(entry_write),
        .entry_index(entry_index),
        .entry_record(entry_record),
        .write_bank(write_bank)
    );

    assign bank_busy = gatherer_busy | parser_busy | extractor_busy | classifier_busy;

    // The classifier's verdict goes first. A mark or a kind 3 drop waits for a cycle without one.
    assign drop_ready = ~verdict_valid;

    wire [1:0]  write_port   = verdict_valid ? verdict_token[21:20] : drop_port;
    wire        write_any    = verdict_valid | drop_write;
    wire [3:0]  write_index  = verdict_valid ? verdict_token[19:16] : drop_index;
    wire [1:0]  write_mark   = verdict_valid ? 2'd0 : drop_mark;
    wire [19:0] write_record = verdict_valid ? {verdict_kind, verdict_action, verdict_rule, verdict_exc}
                                             : {2'd3, 18'd0};

    assign vq_write   = write_any ? (4'd1 << write_port) : 4'd0;
    assign vq_index   = {4{write_index}};
    assign vq_verdict = {4{write_record}};
    assign vq_mark    = {4{write_mark}};

endmodule

`default_nettype wire
