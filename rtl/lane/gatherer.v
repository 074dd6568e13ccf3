`default_nettype none

module gatherer #(
    parameter LANE = 0,
    parameter PARSE_SLOTS = 9
) (
    input  wire                   clk,
    input  wire                   reset,

    input  wire [35:0]            open_start,
    input  wire [23:0]            open_words,
    input  wire [3:0]             gather_valid,
    input  wire [43:0]            gather_length,
    input  wire [3:0]             gather_cancelled,
    output wire [3:0]             gather_take,
    input  wire [3:0]             gather_frozen,
    output wire [3:0]             gather_read,
    output wire [35:0]            gather_address,
    input  wire [255:0]           read_data,

    output reg  [3:0]             vq_reserve,
    input  wire [15:0]            vq_tail,
    input  wire [3:0]             vq_full,

    output reg                    drop_write,
    output reg  [1:0]             drop_port,
    output reg  [3:0]             drop_index,
    output reg  [1:0]             drop_mark,
    input  wire                   drop_ready,

    input  wire                   active_bank,
    input  wire                   tables_valid,

    input  wire                   ring_available,
    input  wire [3:0]             ring_next,
    output wire                   ring_allocate,
    output wire [3:0]             ring_allocate_slot,
    output reg                    ring_release,
    output reg  [3:0]             ring_release_slot,
    output wire [15:0]            ring_reading,

    input  wire [PARSE_SLOTS-1:0] slot_free,
    output reg                    window_open,
    output reg  [3:0]             window_slot,
    output reg                    frame_start,
    output reg  [3:0]             frame_slot,
    output reg  [22:0]            frame_token,
    output reg                    beat_write,
    output reg  [3:0]             beat_slot,
    output reg  [4:0]             beat_index,
    output reg  [63:0]            beat_data,

    output reg  [3:0]             port_idle,
    output wire [1:0]             bank_busy
);

    localparam [0:0] LANE_BIT = LANE;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] OPEN    = 2'd1;
    localparam [1:0] READING = 2'd2;

    localparam [1:0] MARK_VERDICT = 2'd0;
    localparam [1:0] MARK_VOID    = 2'd1;
    localparam [1:0] MARK_LOST    = 2'd2;

    // The receive buffers sit at the edges of the die, so their outputs are taken into
    // registers first.
    reg [3:0]  valid_copy;
    reg [3:0]  cancelled_copy;
    reg [3:0]  frozen_copy;
    reg [43:0] length_copy;
    reg [23:0] words_copy;
    reg [3:0]  published;
    reg [35:0] start_copy;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_copy  <= 4'd0;
            frozen_copy <= 4'd0;
            words_copy  <= 24'd0;
            published   <= 4'd0;
        end else begin : receive_copy
            integer p;

            valid_copy  <= gather_valid;
            frozen_copy <= gather_frozen;
            words_copy  <= open_words;
            for (p = 0; p < 4; p = p + 1)
                published[p] <= open_words[6*p +: 6] != 6'd0;
        end

    always @(posedge clk) begin
        cancelled_copy <= gather_cancelled;
        length_copy    <= gather_length;
        start_copy     <= open_start;
    end

    // window size in beats, ceil(min(L - 4, 256) / 8), from the copy of the length
    reg [23:0] window_beats;
    reg [8:0]  rounded;
    always @* begin : window_size
        integer p;

        for (p = 0; p < 4; p = p + 1) begin
            rounded = {1'b0, length_copy[11*p + 3 +: 8]} + {8'd0, length_copy[11*p +: 3] > 3'd4};
            window_beats[6*p +: 6] = (rounded > 9'd32) ? 6'd32 : rounded[5:0];
        end
    end

    // window of each port
    reg [1:0] state [0:3];
    reg [3:0] window_ring [0:3];
    reg [3:0] window_entry [0:3];
    reg [5:0] issued [0:3];
    reg [5:0] limit [0:3];
    reg [8:0] address [0:3];
    reg [3:0] cut;

    // mark register, written into the verdict queue in a cycle without a classifier verdict
    reg mark_held;

    // Control path: open, commit close, cancel close and cut. One event is chosen per cycle,
    // round robin, and carried out in the next from registers alone, where an open that
    // finds no ring slot or a mark that finds the mark register held is dropped and chosen
    // again later. A port is not chosen again until the copies above show the result of its
    // last event.
    reg [3:0] want_open;
    reg [3:0] want_commit;
    reg [3:0] want_cancel;
    reg [3:0] want_cut;
    reg [3:0] eligible;
    reg [3:0] recent;
    reg [3:0] chosen_mask;
    reg [1:0] chosen_port;
    reg       chosen_open;
    reg       chosen_commit;
    reg       chosen_cancel;
    reg       chosen_cut;

    // The choice sees an open's reservation in the third cycle after it, through the
    // reservation register, the queue's registered flag and the copy here. That is safe
    // because only the port's own open reserves an entry, and its next open is chosen in the
    // fifth cycle at the earliest. The ring's flag is registered and counts the allocation
    // of its cycle.
    reg [3:0] vq_full_copy;

    always @(posedge clk or posedge reset)
        if (reset)
            vq_full_copy <= 4'hf;
        else
            vq_full_copy <= vq_full;

    always @* begin : control_wants
        integer p;

        for (p = 0; p < 4; p = p + 1) begin
            want_open[p]   = state[p] == IDLE && published[p] && !vq_full_copy[p] && ring_available
                             && !cut[p];
            want_commit[p] = state[p] == OPEN && valid_copy[p] && !cancelled_copy[p];
            want_cancel[p] = state[p] == OPEN && valid_copy[p] && cancelled_copy[p] && !mark_held;
            want_cut[p]    = state[p] == OPEN && frozen_copy[p] && !valid_copy[p] && !mark_held;
        end
        eligible = (want_open | want_commit | want_cancel | want_cut) & ~recent & ~chosen_mask;
    end

    reg  [1:0] control_last;
    wire [1:0] control_first = control_last + 2'd1;
    reg  [3:0] control_rotated;
    reg  [1:0] control_offset;

    always @* begin : control_rotate
        integer r;

        for (r = 0; r < 4; r = r + 1)
            control_rotated[r] = eligible[control_first + r[1:0]];
        casez (control_rotated)
            4'b???1: control_offset = 2'd0;
            4'b??10: control_offset = 2'd1;
            4'b?100: control_offset = 2'd2;
            default: control_offset = 2'd3;
        endcase
    end

    wire [1:0] control_port = control_first + control_offset;
    wire [3:0] control_mask = |eligible ? 4'd1 << control_port : 4'd0;

    // the four events of a port exclude each other
    always @(posedge clk or posedge reset)
        if (reset) begin
            chosen_mask   <= 4'd0;
            chosen_open   <= 1'b0;
            chosen_commit <= 1'b0;
            chosen_cancel <= 1'b0;
            chosen_cut    <= 1'b0;
            control_last  <= 2'd3;
        end else begin
            chosen_mask   <= control_mask;
            chosen_open   <= |(control_mask & want_open);
            chosen_commit <= |(control_mask & want_commit);
            chosen_cancel <= |(control_mask & want_cancel);
            chosen_cut    <= |(control_mask & want_cut);
            if (|eligible)
                control_last <= control_port;
        end

    always @(posedge clk)
        chosen_port <= control_port;

    wire       do_open      = chosen_open && ring_available;
    wire       do_commit    = chosen_commit;
    wire       do_cancel    = chosen_cancel && !mark_held;
    wire       do_cut       = chosen_cut && !mark_held;
    wire       control_mark = do_cancel || do_cut;
    wire       control_done = do_open || do_commit || control_mark;

    assign gather_take        = (do_commit || do_cancel) ? chosen_mask : 4'd0;
    assign ring_allocate      = do_open;
    assign ring_allocate_slot = ring_next;

    // The reservation leaves from a register, because the queues sit by their forwarders.
    // Nothing reads the port's tail before its next open, and port_idle is held low through
    // the cycle in between.
    always @(posedge clk or posedge reset)
        if (reset)
            vq_reserve <= 4'd0;
        else
            vq_reserve <= do_open ? chosen_mask : 4'd0;

    always @(posedge clk or posedge reset)
        if (reset)
            recent <= 4'd0;
        else
            recent <= control_done ? chosen_mask : 4'd0;

    // Read path: one read chosen per cycle, round robin, never one port twice in a row, and
    // sent to the receive buffer from a register in the next cycle. Whether a window has a
    // word left to read is registered a cycle ahead. The flag of a port read in the cycle
    // before is stale, but that port is skipped anyway, and words only grow while a window
    // is open, so the flag is otherwise at most late. A window that has just ended is
    // masked by its state.
    reg  [3:0] read_left;
    reg  [3:0] can_read;
    reg        read_request;
    reg  [1:0] read_request_port;
    reg  [8:0] read_request_address;

    always @(posedge clk or posedge reset) begin : reads_left
        integer p;

        if (reset)
            read_left <= 4'd0;
        else
            for (p = 0; p < 4; p = p + 1)
                read_left[p] <= (state[p] == OPEN && issued[p] < words_copy[6*p +: 6])
                                || (state[p] == READING && issued[p] < limit[p]);
    end

    always @* begin : readable
        integer p;

        for (p = 0; p < 4; p = p + 1)
            can_read[p] = read_left[p] && state[p] != IDLE
                          && !(read_request && read_request_port == p[1:0]);
    end

    wire [1:0] read_first = read_request_port + 2'd1;
    reg  [3:0] read_rotated;
    reg  [1:0] read_offset;

    always @* begin : read_rotate
        integer r;

        for (r = 0; r < 4; r = r + 1)
            read_rotated[r] = can_read[read_first + r[1:0]];
        casez (read_rotated)
            4'b???1: read_offset = 2'd0;
            4'b??10: read_offset = 2'd1;
            4'b?100: read_offset = 2'd2;
            default: read_offset = 2'd3;
        endcase
    end

    wire       read_fire = |can_read;
    wire [1:0] read_port = read_first + read_offset;

    assign gather_read    = read_request ? 4'd1 << read_request_port : 4'd0;
    assign gather_address = {4{read_request_address}};

    // window state per port
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : port
            localparam [1:0] PORT = g;

            wire       event_here = chosen_mask[g];
            wire       read_here  = read_fire && read_port == PORT;

            always @(posedge clk or posedge reset)
                if (reset) begin
                    state[g] <= IDLE;
                    cut[g]   <= 1'b0;
                end else begin
                    // a closed window ends in the cycle after it has no read left to choose
                    if (event_here && do_open)
                        state[g] <= OPEN;
                    else if (event_here && do_commit)
                        state[g] <= READING;
                    else if (event_here && control_mark)
                        state[g] <= IDLE;
                    else if (state[g] == READING && issued[g] >= limit[g])
                        state[g] <= IDLE;

                    // no window opens on a port cut by a clock loss until its pointers thaw
                    if (event_here && do_cut)
                        cut[g] <= 1'b1;
                    else if (!frozen_copy[g])
                        cut[g] <= 1'b0;
                end

            always @(posedge clk) begin
                if (event_here && do_open) begin
                    window_ring[g]  <= ring_next;
                    window_entry[g] <= vq_tail[4*g +: 4];
                    issued[g]       <= 6'd0;
                    address[g]      <= start_copy[9*g +: 9];
                end else if (read_here) begin
                    issued[g]  <= issued[g] + 6'd1;
                    address[g] <= address[g] + 9'd1;
                end

                if (event_here && do_commit)
                    limit[g] <= window_beats[6*g +: 6];
            end
        end
    endgenerate

    // read data returns two cycles after the request and is written in the third
    reg       read_valid_1, read_valid_2;
    reg [1:0] read_port_1, read_port_2, beat_port;
    reg [4:0] read_request_index, read_index_1, read_index_2;
    reg [3:0] read_request_ring, read_ring_1, read_ring_2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            read_request      <= 1'b0;
            read_request_port <= 2'd3;
            read_valid_1      <= 1'b0;
            read_valid_2      <= 1'b0;
            beat_write        <= 1'b0;
        end else begin
            read_request <= read_fire;
            if (read_fire)
                read_request_port <= read_port;
            read_valid_1 <= read_request;
            read_valid_2 <= read_valid_1;
            beat_write   <= read_valid_2;
        end

    always @(posedge clk) begin
        read_request_address <= address[read_port];
        read_request_index   <= issued[read_port][4:0];
        read_request_ring    <= window_ring[read_port];
        read_port_1  <= read_request_port;
        read_index_1 <= read_request_index;
        read_ring_1  <= read_request_ring;
        read_port_2  <= read_port_1;
        read_index_2 <= read_index_1;
        read_ring_2  <= read_ring_1;

        beat_port  <= read_port_2;
        beat_slot  <= read_ring_2;
        beat_index <= read_index_2;
        beat_data  <= read_data[64*read_port_2 +: 64];
    end

    // ring slots with a read left to issue or a beat still to land
    reg [15:0] reading;
    always @* begin : reading_slots
        integer p;

        reading = 16'd0;
        for (p = 0; p < 4; p = p + 1)
            if (state[p] != IDLE)
                reading[window_ring[p]] = 1'b1;
        if (read_request)
            reading[read_request_ring] = 1'b1;
        if (read_valid_1)
            reading[read_ring_1] = 1'b1;
        if (read_valid_2)
            reading[read_ring_2] = 1'b1;
        if (beat_write)
            reading[beat_slot] = 1'b1;
    end

    assign ring_reading = reading;

    always @(posedge clk or posedge reset) begin : idle_ports
        integer p;

        if (reset)
            port_idle <= 4'd0;
        else
            for (p = 0; p < 4; p = p + 1)
                port_idle[p] <= state[p] == IDLE && !(do_open && chosen_mask[p])
                                && !(read_request && read_request_port == p[1:0])
                                && !(read_valid_1 && read_port_1 == p[1:0])
                                && !(read_valid_2 && read_port_2 == p[1:0])
                                && !(beat_write && beat_port == p[1:0])
                                && !(read_fire && read_port == p[1:0]);
    end

    // start queue, committed frames in the order of their closes, at most one per ring slot
    reg [20:0] queue [0:15];
    reg [3:0]  queue_head;
    reg [3:0]  queue_tail;
    reg [4:0]  queue_count;

    wire [20:0] head = queue[queue_head];

    always @(posedge clk)
        if (do_commit)
            queue[queue_tail] <= {chosen_port, window_entry[chosen_port], window_ring[chosen_port],
                                  length_copy[11*chosen_port +: 11]};

    // A started parser slot reads as free for a few cycles more, so it is claimed for eight.
    reg [2:0] claim [0:PARSE_SLOTS-1];
    reg [PARSE_SLOTS-1:0] claimed;
    always @* begin : claim_flags
        integer s;

        for (s = 0; s < PARSE_SLOTS; s = s + 1)
            claimed[s] = claim[s] != 3'd0;
    end

    wire [PARSE_SLOTS-1:0] parser_free = slot_free & ~claimed;
    reg  [3:0] free_parser_slot;
    always @* begin : free_slot
        integer s;

        free_parser_slot = 4'd0;
        for (s = PARSE_SLOTS - 1; s >= 0; s = s - 1)
            if (parser_free[s])
                free_parser_slot = s[3:0];
    end

    // The head enters a parser slot with the bank active now, or takes a kind 3 drop through
    // the mark register when no tables are loaded. The drop gives way to a cancel or a cut.
    wire queued     = queue_count != 5'd0;
    wire start_now  = queued && tables_valid && |parser_free;
    wire drop_now   = queued && !tables_valid && !mark_held && !chosen_cancel && !chosen_cut;
    wire queue_pop  = start_now || drop_now;

    always @(posedge clk or posedge reset) begin : start_queue
        integer s;

        if (reset) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
            frame_start <= 1'b0;
            window_open <= 1'b0;
            ring_release <= 1'b0;
            for (s = 0; s < PARSE_SLOTS; s = s + 1)
                claim[s] <= 3'd0;
        end else begin
            if (do_commit)
                queue_tail <= queue_tail + 4'd1;
            if (queue_pop)
                queue_head <= queue_head + 4'd1;
            queue_count <= queue_count + {4'd0, do_commit} - {4'd0, queue_pop};

            frame_start <= start_now;
            window_open <= do_open;

            for (s = 0; s < PARSE_SLOTS; s = s + 1)
                if (start_now && free_parser_slot == s[3:0])
                    claim[s] <= 3'd7;
                else if (claim[s] != 3'd0)
                    claim[s] <= claim[s] - 3'd1;

            ring_release <= control_mark || drop_now;
        end
    end

    // drop_write and a copy for the control path, one process each and kept, so that the copy
    // can be placed next to the control path while drop_write is drawn towards the queues
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            drop_write <= 1'b0;
        else if (control_mark || drop_now)
            drop_write <= 1'b1;
        else if (drop_ready)
            drop_write <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            mark_held <= 1'b0;
        else if (control_mark || drop_now)
            mark_held <= 1'b1;
        else if (drop_ready)
            mark_held <= 1'b0;

    always @(posedge clk) begin
        if (start_now) begin
            frame_slot  <= free_parser_slot;
            frame_token <= {LANE_BIT, head[20:19], head[18:15], head[14:11], active_bank, head[10:0]};
        end
        if (do_open)
            window_slot <= ring_next;

        if (control_mark) begin
            drop_port         <= chosen_port;
            drop_index        <= window_entry[chosen_port];
            drop_mark         <= do_cancel ? MARK_VOID : MARK_LOST;
            ring_release_slot <= window_ring[chosen_port];
        end else if (drop_now) begin
            drop_port         <= head[20:19];
            drop_index        <= head[18:15];
            drop_mark         <= MARK_VERDICT;
            ring_release_slot <= head[14:11];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (do_commit && queue_count == 5'd16) begin
            $display("gatherer: start queue overflow");
            $stop;
        end
        if (do_open && vq_full[chosen_port]) begin
            $display("gatherer: open on port %0d with its verdict queue full", chosen_port);
            $stop;
        end
    end
`endif

    // the registered token holds its bank until the parser has it
    assign bank_busy = frame_start ? (frame_token[11] ? 2'b10 : 2'b01) : 2'b00;

endmodule

`default_nettype wire
