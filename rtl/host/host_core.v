`default_nettype none

module host_core #(
    parameter BUSY_LAG = 1
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         power_on_reset,

    input  wire         request_toggle,
    input  wire [1:0]   request_kind,
    input  wire [23:0]  request_address,
    input  wire [31:0]  request_data,
    input  wire         request_clear,
    input  wire [3:0]   request_tag,
    output reg          acknowledge_toggle,
    output reg  [31:0]  response_data,
    output reg          response_failed,
    output reg          response_empty,
    output wire         core_running,

    output wire [3:0]   counter_read_index,
    input  wire [255:0] counter_read_value,
    output wire [7:0]   counter_subtract,
    output wire [3:0]   counter_subtract_index,
    output wire [31:0]  counter_subtract_amount,

    output reg          statistics_read_request,
    output wire [10:0]  statistics_read_rule,
    output wire         statistics_read_word,
    input  wire         statistics_read_valid,
    input  wire [31:0]  statistics_read_value,
    output reg          statistics_subtract,
    output reg  [10:0]  statistics_subtract_rule,
    output reg          statistics_subtract_word,
    output reg  [31:0]  statistics_subtract_amount,
    output reg  [3:0]   statistics_subtract_tag,

    output reg          mdio_start,
    output reg          mdio_read,
    output reg  [4:0]   mdio_phy_address,
    output reg  [4:0]   mdio_register_address,
    output reg  [15:0]  mdio_write_data,
    input  wire         mdio_busy,
    input  wire [15:0]  mdio_read_data,
    input  wire [1:0]   phy_int_n,

    input  wire [1:0]   ecc_corrected,
    input  wire [1:0]   ecc_double,
    input  wire         capture_drop,
    input  wire         ring_flushed,
    input  wire [31:0]  capture_drops,
    input  wire [31:0]  ring_write,
    output reg  [31:0]  ring_read,
    output reg          ring_read_written,
    input  wire         capture_available,
    input  wire [31:0]  capture_word,
    output reg          capture_take,
    output reg  [8:0]   snap_length,
    output reg  [31:0]  time_count,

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

    output reg          host_irq_n
);

    localparam KIND_READ    = 2'd0;
    localparam KIND_WRITE   = 2'd1;
    localparam KIND_TABLE   = 2'd2;
    localparam KIND_CAPTURE = 2'd3;

    localparam [31:0] ID_VALUE      = 32'h44495046;
    localparam [31:0] VERSION_VALUE = 32'h00010000;

    // request crossing
    wire request_synced;

    // the handshake outlasts every reset, so that a request in flight is answered after it
    sync_bit #(.STAGES(2)) u_request_sync (
        .clk(clk), .reset(1'b0), .in(request_toggle), .out(request_synced)
    );

    // release sequence, running follows wake by one cycle
    reg wake;
    reg running;
    reg request_seen;

    wire released = wake && !running;

    // the sck side sets its reset flag from this without a clock, so it must be
    // the reset itself: a flop would still flag requests that the core serves
    assign core_running = ~reset;

    always @(posedge clk or posedge reset)
        if (reset) begin
            wake    <= 1'b0;
            running <= 1'b0;
        end else begin
            wake    <= 1'b1;
            running <= wake;
        end

    // command pipeline: accept, execute, respond, with a wait for rule statistics
    reg        execute;
    reg        respond;
    reg        waiting;
    reg [2:0]  wait_count;
    reg [1:0]  command_kind;
    reg [23:0] command_address;
    reg [31:0] command_data;
    reg        command_clear;
    reg [3:0]  command_tag;
    reg        command_statistics;
    reg        command_rule;

    // rule r at 0x200000 + 8r, its read-and-clear alias at 0x300000 + 8r
    wire statistics_requested = request_kind == KIND_READ && request_address[23:21] == 3'b001 &&
                                request_address[19:14] == 6'd0 && request_address[1:0] == 2'b00;

    // a rule clear is answered when the read ahead of it in the statistics queue
    // answers, at the edge that writes the subtraction back, so a clear lost in a
    // core reset is always reported failed. a clear that comes with a read of no
    // rule reads its own rule for this and answers zero
    wire request_past_rule_zero = request_address[13:3] != 11'd0;
    wire statistics_clear_requested = request_kind == KIND_READ && request_clear && request_address[1:0] == 2'b00 &&
                                      (request_address[23:14] == 10'h0C0 ? request_past_rule_zero :
                                       request_address[23:14] == 10'h0C1 && !request_past_rule_zero);
    wire        statistics_read = statistics_requested || statistics_clear_requested;

    wire statistics_done = waiting && (statistics_read_valid || wait_count == 3'd7);

    wire accept = running && request_synced != request_seen && !execute && !respond && !waiting;

    // The data, tag and word address of a command are kept apart from the reset. A reset
    // without a clock that cleared them at the edge that takes a rule clear into the statistics
    // unit could change the amount or the rule of a subtraction that still goes ahead.
    reg [11:0] command_word;

    initial begin
        command_data = 32'd0;
        command_tag  = 4'd0;
        command_word = 12'd0;
    end

    always @(posedge clk)
        if (accept) begin
            command_data <= request_data;
            command_tag  <= request_tag;
            command_word <= request_address[13:2];
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            request_seen            <= 1'b0;
            execute                 <= 1'b0;
            respond                 <= 1'b0;
            waiting                 <= 1'b0;
            wait_count              <= 3'd0;
            command_kind            <= KIND_READ;
            command_address         <= 24'd0;
            command_clear           <= 1'b0;
            command_statistics      <= 1'b0;
            command_rule            <= 1'b0;
            statistics_read_request <= 1'b0;
        end else begin
            execute                 <= accept;
            respond                 <= execute && !command_statistics;
            statistics_read_request <= accept && statistics_read;
            if (released)
                request_seen <= request_synced;
            if (accept) begin
                request_seen       <= request_synced;
                command_kind       <= request_kind;
                command_address    <= request_address;
                command_clear      <= request_clear;
                command_statistics <= statistics_read;
                command_rule       <= statistics_requested;
            end
            if (execute && command_statistics) begin
                waiting    <= 1'b1;
                wait_count <= 3'd0;
            end else if (statistics_done)
                waiting <= 1'b0;
            else if (waiting)
                wait_count <= wait_count + 3'd1;
        end

    wire [23:0] clear_address = command_address - 24'd8;
    wire [11:0] clear_word    = command_word - 12'd2;

    assign statistics_read_rule = command_rule ? command_address[13:3] : clear_address[13:3];
    assign statistics_read_word = command_rule ? command_address[2] : clear_address[2];

    // the word a clear refers to was read by the read before the last one, and
    // the counters restart at a core reset, so a clear is dropped when a reset
    // fell after that read
    reg [1:0] reset_since_read;

    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset)
            reset_since_read <= 2'b11;
        else if (released)
            reset_since_read <= 2'b11;
        else if (execute && command_kind == KIND_READ)
            reset_since_read <= {reset_since_read[0], 1'b0};

    // address decode
    wire in_registers = command_address[23:12] == 12'd0 && command_address[1:0] == 2'b00;
    wire [9:0] register_word = command_address[11:2];

    wire register_write = execute && command_kind == KIND_WRITE && in_registers;
    wire write_clear    = register_write && register_word == 10'h003;
    wire write_commit   = register_write && register_word == 10'h004;
    wire write_irq      = register_write && register_word == 10'h005;
    wire write_snap     = register_write && register_word == 10'h006;
    wire write_ring     = register_write && register_word == 10'h00E;
    wire write_mdio     = register_write && register_word == 10'h010;

    wire counter_window = in_registers &&
                          (command_address[11:8] == 4'h1 || command_address[11:8] == 4'h2 ||
                           command_address[11:9] == 3'b100);
    wire counter_listed = command_address[5:2] <= 4'd12;
    wire [2:0] counter_port = command_address[8:6] ^ {~command_address[11], 2'b00};

    assign counter_read_index = command_address[5:2];

    // read-and-clear of the word two ahead of this request
    wire        clear_request = execute && command_kind == KIND_READ && command_clear;
    wire        clear_valid   = clear_request &&
                                clear_address[23:9] == 15'h0004 && clear_address[1:0] == 2'b00 &&
                                clear_address[5:2] <= 4'd11 && !reset_since_read[1];

    // rule statistics keep their counts through a core reset, so their clear is never dropped
    wire        statistics_clear = clear_request && clear_address[23:20] == 4'h3 && clear_address[19:14] == 6'd0 &&
                                   clear_address[1:0] == 2'b00;

    // the subtraction leaves from flip-flops, since the port counters sit across the die
    reg [7:0]  subtract_ports;
    reg [3:0]  subtract_index;
    reg [31:0] subtract_amount;

    always @(posedge clk or posedge reset)
        if (reset) begin
            subtract_ports      <= 8'd0;
            statistics_subtract <= 1'b0;
        end else begin
            subtract_ports      <= clear_valid ? (8'd1 << clear_address[8:6]) : 8'd0;
            statistics_subtract <= statistics_clear;
        end

    always @(posedge clk) begin
        subtract_index             <= clear_address[5:2];
        subtract_amount            <= command_data;
        statistics_subtract_rule   <= clear_word[11:1];
        statistics_subtract_word   <= clear_word[0];
        statistics_subtract_amount <= command_data;
        statistics_subtract_tag    <= command_tag;
    end

    assign counter_subtract        = subtract_ports;
    assign counter_subtract_index  = subtract_index;
    assign counter_subtract_amount = subtract_amount;

    // mdio command, the master ignores a start while busy
    always @(posedge clk or posedge reset)
        if (reset) begin
            mdio_start            <= 1'b0;
            mdio_read             <= 1'b0;
            mdio_phy_address      <= 5'd0;
            mdio_register_address <= 5'd0;
            mdio_write_data       <= 16'd0;
        end else begin
            mdio_start <= write_mdio;
            if (write_mdio) begin
                mdio_read             <= command_data[26];
                mdio_phy_address      <= command_data[25:21];
                mdio_register_address <= command_data[20:16];
                mdio_write_data       <= command_data[15:0];
            end
        end

    reg [1:0] phy_int_meta;
    reg [1:0] phy_int_sampled;

    always @(posedge clk or posedge reset)
        if (reset) begin
            phy_int_meta    <= 2'b11;
            phy_int_sampled <= 2'b11;
        end else begin
            phy_int_meta    <= phy_int_n;
            phy_int_sampled <= phy_int_meta;
        end

    // table loader
    wire refuse_write;
    wire refuse_commit;
    wire load_aborted;
    wire swap_busy;
    reg  [9:0] sticky;

    table_loader #(.BUSY_LAG(BUSY_LAG)) u_loader (
        .clk(clk), .reset(reset), .power_on_reset(power_on_reset),
        .word_write(execute && command_kind == KIND_TABLE),
        .word_address(command_address), .word_data(command_data),
        .commit(write_commit), .write_refused(sticky[3]),
        .core_running(running), .core_released(released),
        .refuse_write(refuse_write), .refuse_commit(refuse_commit), .load_aborted(load_aborted),
        .lane0_bank_busy(lane0_bank_busy), .lane1_bank_busy(lane1_bank_busy), .swap_busy(swap_busy),
        .node_write(node_write), .node_index(node_index), .node_record(node_record),
        .profile_write(profile_write), .profile_index(profile_index), .profile_record(profile_record),
        .action_write(action_write), .action_index(action_index), .action_record(action_record),
        .entry_write(entry_write), .entry_index(entry_index), .entry_record(entry_record),
        .write_bank(write_bank), .active_bank(active_bank), .tables_valid(tables_valid)
    );

    // status and host settings, kept through a core reset
    reg  [9:0] irq_enable;
    wire       in_flight = released && request_synced != acknowledge_toggle;
    wire [9:0] status    = {sticky[9:3], swap_busy, tables_valid, active_bank};
    wire [9:0] sticky_set = {capture_drop, ring_flushed, |ecc_corrected, |ecc_double, in_flight,
                             refuse_commit, refuse_write || load_aborted, 3'b000};

    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset) begin
            sticky            <= 10'd0;
            irq_enable        <= 10'd0;
            snap_length       <= 9'd0;
            ring_read         <= 32'd0;
            ring_read_written <= 1'b0;
            host_irq_n        <= 1'b1;
        end else begin
            sticky <= (sticky & ~(write_clear ? {command_data[9:3], 3'b000} : 10'd0)) | sticky_set;
            if (write_irq)
                irq_enable <= command_data[9:0];
            if (write_snap)
                snap_length <= command_data[8:0];
            if (ring_flushed)
                ring_read <= 32'd0;
            else if (write_ring)
                ring_read <= command_data;
            ring_read_written <= write_ring;
            host_irq_n <= ~|(status & irq_enable);
        end

    // capture words are taken from the read buffer ahead of the host and held
    // until the slave confirms that each one went out whole. the first fetch of
    // a transaction starts again from the oldest held word, so a word cut short
    // by chip select is sent again and never lost
    reg [31:0] held_word [0:1];
    reg [1:0]  held_count;
    reg [1:0]  held_sent;
    reg [31:0] capture_value;
    reg        capture_empty;

    wire capture_request = execute && command_kind == KIND_CAPTURE;
    wire capture_confirm = capture_request && command_clear && held_count != 2'd0;
    wire capture_fetch   = capture_request && command_data[1];

    wire [1:0] count_kept = held_count - {1'b0, capture_confirm};
    wire [1:0] sent_kept  = command_data[0] ? 2'd0 :
                            held_sent - {1'b0, capture_confirm && held_sent != 2'd0};
    wire [31:0] kept_word = capture_confirm ? held_word[1] : held_word[sent_kept[0]];
    wire replay = sent_kept < count_kept;
    wire take   = capture_fetch && !replay && count_kept != 2'd2 && capture_available;

    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset) begin
            held_word[0] <= 32'd0;
            held_word[1] <= 32'd0;
            held_count   <= 2'd0;
            held_sent    <= 2'd0;
        end else if (ring_flushed || write_ring) begin
            held_count <= 2'd0;
            held_sent  <= 2'd0;
        end else if (capture_request) begin
            if (capture_confirm)
                held_word[0] <= held_word[1];
            if (take)
                held_word[count_kept[0]] <= capture_word;
            held_count <= count_kept + {1'b0, take};
            held_sent  <= sent_kept + {1'b0, capture_fetch && (replay || take)};
        end

    // The take pulse is under the power-on reset like the held words, because the read
    // buffer is not reset by the core reset: a core reset in the cycle after a take would
    // otherwise leave the word both held here and at the buffer's head.
    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset)
            capture_take <= 1'b0;
        else
            capture_take <= take && !ring_flushed;

    always @(posedge clk or posedge reset)
        if (reset) begin
            capture_value <= 32'd0;
            capture_empty <= 1'b1;
        end else begin
            if (capture_request) begin
                capture_value <= replay ? kept_word : capture_word;
                capture_empty <= !(capture_fetch && (replay || take));
            end
        end

    // counters
    reg [31:0] ecc_corrected_count;
    reg [31:0] ecc_double_count;

    always @(posedge clk or posedge reset)
        if (reset) begin
            time_count          <= 32'd0;
            ecc_corrected_count <= 32'd0;
            ecc_double_count    <= 32'd0;
        end else begin
            time_count          <= time_count + 32'd1;
            ecc_corrected_count <= ecc_corrected_count + {31'd0, ecc_corrected[0]} + {31'd0, ecc_corrected[1]};
            ecc_double_count    <= ecc_double_count + {31'd0, ecc_double[0]} + {31'd0, ecc_double[1]};
        end

    // read data
    // The source of a read is decoded in the execute cycle and registered for the respond
    // cycle, since the command is held from accept to the next accept. Every source is
    // still sampled in the respond cycle.
    localparam REGISTER_SOURCES = 12;

    reg [7:0]                  select_counter;
    reg                        select_capture;
    reg [REGISTER_SOURCES-1:0] select_register;

    wire read_counter  = command_kind == KIND_READ && counter_window && counter_listed;
    wire read_register = command_kind == KIND_READ && !counter_window && in_registers;

    always @(posedge clk) begin
        select_counter <= read_counter ? 8'd1 << counter_port : 8'd0;
        select_capture <= command_kind == KIND_CAPTURE;
        select_register <= {REGISTER_SOURCES{1'b0}};
        if (read_register)
            case (register_word)
            10'h000: select_register[0]  <= 1'b1;
            10'h001: select_register[1]  <= 1'b1;
            10'h002: select_register[2]  <= 1'b1;
            10'h005: select_register[3]  <= 1'b1;
            10'h006: select_register[4]  <= 1'b1;
            10'h008: select_register[5]  <= 1'b1;
            10'h009: select_register[6]  <= 1'b1;
            10'h00A: select_register[7]  <= 1'b1;
            10'h00C: select_register[8]  <= 1'b1;
            10'h00D: select_register[9]  <= 1'b1;
            10'h00E: select_register[10] <= 1'b1;
            10'h011: select_register[11] <= 1'b1;
            default: ;
            endcase
    end

    wire [32*REGISTER_SOURCES-1:0] register_sources = {
        {mdio_busy, 11'd0, phy_int_sampled, 2'd0, mdio_read_data},
        ring_read, ring_write, capture_drops, ecc_double_count, ecc_corrected_count, time_count,
        {23'd0, snap_length}, {22'd0, irq_enable}, {22'd0, status}, VERSION_VALUE, ID_VALUE};

    reg [31:0] read_value;
    integer source;

    always @(*) begin
        read_value = select_capture && !capture_empty ? capture_value : 32'd0;
        for (source = 0; source < 8; source = source + 1)
            read_value = read_value | (counter_read_value[32*source +: 32] & {32{select_counter[source]}});
        for (source = 0; source < REGISTER_SOURCES; source = source + 1)
            read_value = read_value | (register_sources[32*source +: 32] & {32{select_register[source]}});
    end

    wire read_capture = command_kind == KIND_CAPTURE;

    // Response. The acknowledge outlasts every reset, the power-on reset too, so that a
    // request cut by a reset is answered failed once the core runs, and one answered before
    // it is not sent again. A statistics read that is not answered in time is reported not
    // ready rather than hold the channel.
    initial begin
        acknowledge_toggle = 1'b0;
        response_data      = 32'd0;
        response_failed    = 1'b0;
        response_empty     = 1'b0;
    end

    always @(posedge clk)
        if (in_flight) begin
            acknowledge_toggle <= request_synced;
            response_failed    <= 1'b1;
            response_empty     <= 1'b0;
        end else if (statistics_done) begin
            acknowledge_toggle <= ~acknowledge_toggle;
            response_failed    <= 1'b0;
            response_empty     <= !statistics_read_valid;
            response_data      <= statistics_read_valid && command_rule ? statistics_read_value : 32'd0;
        end else if (respond) begin
            acknowledge_toggle <= ~acknowledge_toggle;
            response_failed    <= 1'b0;
            response_empty     <= read_capture && capture_empty;
            response_data      <= read_value;
        end

endmodule

`default_nettype wire
