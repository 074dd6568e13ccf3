`default_nettype none

module capture_core (
    input  wire         clk,
    input  wire         reset,
    input  wire         power_on_reset,
    input  wire         sdram_reset,

    // verdicts of both lanes, lane n in the n-th field
    input  wire [1:0]   verdict_valid,
    input  wire [45:0]  verdict_token,
    input  wire [3:0]   verdict_kind,
    input  wire [7:0]   verdict_action,
    input  wire [21:0]  verdict_rule,
    input  wire [5:0]   verdict_exc,

    // window ring capture copies and slot release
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
    output reg          capture_drop,
    output reg          ring_flushed,
    output reg  [31:0]  capture_drops,
    output wire [31:0]  ring_write,
    output wire         capture_available,
    output reg  [31:0]  capture_word,
    input  wire         capture_take,

    // capture FIFO write ports
    output wire [1:0]   fifo_write,
    output wire [17:0]  fifo_address,
    output wire [127:0] fifo_data,

    // crossings with sdram_clk
    output reg  [19:0]  write_gray,
    input  wire [19:0]  read_gray,
    input  wire         initialized,
    input  wire         ring_write_toggle,
    input  wire [23:0]  ring_write_value,
    output reg          ring_write_acknowledge,
    input  wire         word_toggle,
    input  wire [31:0]  word_value,
    input  wire         word_epoch,
    output reg          word_acknowledge,
    output reg          restart_toggle,
    output reg  [23:0]  restart_value
);

    // The SDRAM reset holds the write side of the FIFOs and the ring pointers. Pointer state
    // survives a core reset, so that a core reset drops only records not yet committed.
    wire hold;
    reset_sync u_hold (
        .clk(clk),
        .reset_in(sdram_reset),
        .reset_out(hold)
    );

    wire pointer_reset = power_on_reset | hold;

    // The hold asserts without a clock, so it drives reset pins only. Logic that decides on it
    // reads this clocked copy instead, so that one edge sees one value in every flop.
    wire hold_level;
    sync_bit #(.RESET_VALUE(1'b1)) u_hold_level (
        .clk(clk),
        .reset(power_on_reset),
        .in(hold),
        .out(hold_level)
    );

    wire initialized_seen;
    sync_bit u_initialized (
        .clk(clk),
        .reset(pointer_reset),
        .in(initialized),
        .out(initialized_seen)
    );

    // The flush is reported to host_core from the core reset domain, so never while it is in
    // reset. It stays pending for two cycles after the pulse, until the registered room flags
    // have seen the cleared RING_READ.
    reg       flush_pending;
    reg [1:0] flush_wait;
    reg       hold_seen;

    // the hold of the power-on reset is no flush
    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset) begin
            hold_seen     <= 1'b1;
            flush_pending <= 1'b0;
        end else begin
            hold_seen <= hold_level;
            if (hold_level && !hold_seen)
                flush_pending <= 1'b1;
            else if (flush_wait == 2'd3)
                flush_pending <= 1'b0;
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            flush_wait   <= 2'd0;
            ring_flushed <= 1'b0;
        end else if (hold_seen || !flush_pending) begin
            flush_wait   <= 2'd0;
            ring_flushed <= 1'b0;
        end else begin
            ring_flushed <= flush_wait == 2'd0;
            if (flush_wait != 2'd3)
                flush_wait <= flush_wait + 2'd1;
        end

    // ring_read_written follows the host's write by a cycle, so only a write seen up to the
    // cycle after the pulse was cleared by the flush. A later write stands and restarts the buffer.
    wire flush_overrides = flush_pending && flush_wait != 2'd3;

    // Staged capture verdicts. A stage is decided from the cycle after it is loaded, when its
    // room flags have been registered.
    reg  [1:0]  stage_valid;
    reg  [1:0]  stage_fresh;
    reg  [22:0] stage_header   [0:1];
    reg  [31:0] stage_time     [0:1];
    reg  [10:0] stage_length   [0:1];
    reg  [8:0]  stage_captured [0:1];
    reg  [3:0]  stage_slot     [0:1];
    reg  [6:0]  stage_words    [0:1];
    reg  [5:0]  stage_entries  [0:1];

    wire [1:0]  take_stage;
    reg  [10:0] window_length [0:1];
    reg  [8:0]  captured      [0:1];
    always @* begin : snap
        integer l;

        for (l = 0; l < 2; l = l + 1) begin
            window_length[l] = verdict_token[23*l +: 11] < 11'd260 ? verdict_token[23*l +: 11] - 11'd4 : 11'd256;
            if (verdict_token[23*l +: 11] < 11'd4)
                window_length[l] = 11'd0;
            captured[l] = {2'd0, snap_length} < window_length[l] ? snap_length : window_length[l][8:0];
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : stages
            wire request = verdict_valid[lane] & verdict_action[4*lane + 1];

            always @(posedge clk or posedge reset)
                if (reset) begin
                    stage_valid[lane] <= 1'b0;
                    stage_fresh[lane] <= 1'b0;
                end else begin
                    stage_fresh[lane] <= request;
                    if (request)
                        stage_valid[lane] <= 1'b1;
                    else if (take_stage[lane])
                        stage_valid[lane] <= 1'b0;
                end

            always @(posedge clk)
                if (request) begin
                    stage_header[lane]   <= {verdict_token[23*lane + 20 +: 3], verdict_action[4*lane +: 4],
                                             verdict_kind[2*lane +: 2], verdict_exc[3*lane +: 3],
                                             verdict_rule[11*lane +: 11]};
                    stage_time[lane]     <= time_count;
                    stage_length[lane]   <= verdict_token[23*lane +: 11];
                    stage_captured[lane] <= captured[lane];
                    stage_slot[lane]     <= verdict_token[23*lane + 12 +: 4];
                    stage_words[lane]    <= 7'd4 + captured[lane][8:2] + {6'd0, captured[lane][1:0] != 2'd0};
                    stage_entries[lane]  <= 6'd2 + captured[lane][8:3] + {5'd0, captured[lane][2:0] != 3'd0};
                end
        end
    endgenerate

    // Committed ring position, sequence number and FIFO pointers survive a core reset and
    // are cleared by the hold. The reservation pointers run ahead of them by every accepted
    // record and fall back to them in the first cycle after a core reset.
    reg  [23:0] committed_ring;
    reg  [31:0] committed_sequence;
    reg  [9:0]  committed_pointer [0:1];
    reg  [23:0] reserved_ring;
    reg  [31:0] reserved_sequence;
    reg  [9:0]  reserved_pointer [0:1];
    reg         restore;

    reg  [9:0]  read_seen [0:1];

    // kept, because it matches the first stage of a reset synchronizer on core_reset and
    // synthesis merged it into one port's synchronizer
    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            restore <= 1'b1;
        else
            restore <= 1'b0;

    // one decision per cycle, the lanes in turn
    reg  turn;
    wire [1:0] ready = stage_valid & ~stage_fresh;
    wire pick = ready[1] & (~ready[0] | turn);
    wire decide = |ready;
    assign take_stage = decide ? (pick ? 2'b10 : 2'b01) : 2'b00;

    // room flags of both stages for the next cycle, registered
    wire [1:0] job_full;
    reg  [1:0] fits;

    // The open flag is registered, since the hold synchronizer sits far from the decision,
    // and the hold clears it without a clock.
    reg  open;
    wire flush_next = hold_level && !hold_seen ? 1'b1 : flush_wait == 2'd3 ? 1'b0 : flush_pending;

    always @(posedge clk or posedge pointer_reset)
        if (pointer_reset)
            open <= 1'b0;
        else
            open <= initialized_seen & ~flush_next;

    wire room  = open & fits[pick];
    wire accept = decide & room;
    wire drop   = decide & ~room;

    always @(posedge clk or posedge reset)
        if (reset)
            turn <= 1'b0;
        else if (decide)
            turn <= ~pick;

    // copy engines
    reg  [1:0]  commit;
    wire [1:0]  head_copied, head_stale, head_pop;
    wire [11:0] head_order;
    wire [13:0] head_words;
    wire [11:0] head_entries;
    wire [31:0] copy_free;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : copies
            capture_copy u_copy (
                .clk(clk),
                .reset(reset),
                .hold(hold_level),
                .push(accept && pick == lane),
                .push_sequence(reserved_sequence),
                .push_header(stage_header[lane]),
                .push_time(stage_time[lane]),
                .push_length(stage_length[lane]),
                .push_captured(stage_captured[lane]),
                .push_slot(stage_slot[lane]),
                .push_words(stage_words[lane]),
                .push_entries(stage_entries[lane]),
                .full(job_full[lane]),
                .head_copied(head_copied[lane]),
                .head_stale(head_stale[lane]),
                .head_order(head_order[6*lane +: 6]),
                .head_words(head_words[7*lane +: 7]),
                .head_entries(head_entries[6*lane +: 6]),
                .head_pop(head_pop[lane]),
                .window_read(window_read[lane]),
                .window_slot(window_slot[4*lane +: 4]),
                .window_index(window_index[5*lane +: 5]),
                .window_data(window_data[64*lane +: 64]),
                .ring_free(copy_free[16*lane +: 16]),
                .committed_address(committed_pointer[lane][8:0]),
                .fifo_write(fifo_write[lane]),
                .fifo_address(fifo_address[9*lane +: 9]),
                .fifo_data(fifo_data[64*lane +: 64])
            );
        end
    endgenerate

    // commit in acceptance order, and stale jobs counted as drops
    always @* begin : commit_order
        integer l;

        for (l = 0; l < 2; l = l + 1)
            commit[l] = head_copied[l] & ~head_stale[l] & ~hold_level & head_order[6*l +: 6] == committed_sequence[5:0];
    end

    assign head_pop = commit | (head_copied & head_stale);

    wire [6:0] commit_words = (commit[0] ? head_words[6:0] : 7'd0) | (commit[1] ? head_words[13:7] : 7'd0);

    always @(posedge clk or posedge pointer_reset)
        if (pointer_reset) begin
            committed_ring       <= 24'd0;
            committed_sequence   <= 32'd0;
            committed_pointer[0] <= 10'd0;
            committed_pointer[1] <= 10'd0;
        end else begin : commit_pointers
            integer l;

            committed_ring     <= committed_ring + {17'd0, commit_words};
            committed_sequence <= committed_sequence + {31'd0, |commit};
            for (l = 0; l < 2; l = l + 1)
                if (commit[l])
                    committed_pointer[l] <= committed_pointer[l] + {4'd0, head_entries[6*l +: 6]};
        end

    always @(posedge clk or posedge pointer_reset)
        if (pointer_reset) begin
            reserved_ring       <= 24'd0;
            reserved_sequence   <= 32'd0;
            reserved_pointer[0] <= 10'd0;
            reserved_pointer[1] <= 10'd0;
        end else if (restore) begin
            reserved_ring       <= committed_ring;
            reserved_sequence   <= committed_sequence;
            reserved_pointer[0] <= committed_pointer[0];
            reserved_pointer[1] <= committed_pointer[1];
        end else if (accept) begin
            reserved_ring               <= reserved_ring + {17'd0, stage_words[pick]};
            reserved_sequence           <= reserved_sequence + 32'd1;
            reserved_pointer[pick]      <= reserved_pointer[pick] + {4'd0, stage_entries[pick]};
        end

    // Room is taken from the reservation pointers, less the record accepted in the same cycle,
    // so that decisions can follow each other. Commits do not change it.
    wire [23:0] ring_from = restore ? committed_ring : reserved_ring;
    wire [23:0] ring_base = ring_read[25:2] - ring_from - 24'd1;
    reg  [9:0]  fifo_from [0:1];
    reg  [10:0] fifo_base [0:1];
    always @* begin : fifo_free
        integer l;

        for (l = 0; l < 2; l = l + 1) begin
            fifo_from[l] = restore ? committed_pointer[l] : reserved_pointer[l];
            fifo_base[l] = 11'd512 - {1'b0, fifo_from[l] - read_seen[l]};
        end
    end

    reg  [23:0] ring_after [0:1];
    reg  [10:0] fifo_after [0:1];
    always @* begin : room_after
        integer l;

        for (l = 0; l < 2; l = l + 1) begin
            ring_after[l] = ring_base - {17'd0, stage_words[l]};
            fifo_after[l] = fifo_base[l] - {5'd0, stage_entries[l]};
        end
    end

    // The flags compare registered room, which sees a RING_READ write and a FIFO read one
    // cycle late. A record of the other lane accepted in the same cycle is added to the ring
    // compare, and a job freed in the cycle of a decision is not seen by the next one.
    reg  [23:0] ring_room;
    reg  [10:0] fifo_room [0:1];
    wire [7:0]  both_words = {1'b0, stage_words[0]} + {1'b0, stage_words[1]};

    always @(posedge clk) begin : room_flags
        integer l;

        ring_room <= accept ? ring_after[pick] : ring_base;
        for (l = 0; l < 2; l = l + 1) begin
            fifo_room[l] <= accept && pick == l[0] ? fifo_after[l] : fifo_base[l];
            fits[l] <= (accept ? ring_room >= {16'd0, both_words} : ring_room >= {17'd0, stage_words[l]})
                     && fifo_room[l] >= {5'd0, stage_entries[l]}
                     && !job_full[l];
        end
    end

    // drops and slot release
    reg [31:0] drop_free;
    always @(posedge clk or posedge reset)
        if (reset)
            drop_free <= 32'd0;
        else
            drop_free <= drop ? 32'd1 << {pick, stage_slot[pick]} : 32'd0;

    assign capture_free = copy_free | drop_free;

    // The staged verdicts and queued jobs after each edge, stale or not, are also kept outside
    // the core reset, which clears the stages and job queues without a clock. The reset reaches
    // this count only through a synchronizer, whose output rises two edges after the first edge
    // in the reset, so the count of the edge before the reset is carried two edges further and
    // counted as drops then. The queue count needs no such delay, since no job is pushed or
    // popped in the reset, and it is cleared at the same edge.
    wire restore_level;
    sync_bit #(.RESET_VALUE(1'b1)) u_restore (
        .clk(clk),
        .reset(power_on_reset),
        .in(restore),
        .out(restore_level)
    );

    reg  [1:0] staged_kept;
    reg  [4:0] jobs_kept [0:1];
    reg  [5:0] held_1, held_2;
    reg        restore_seen;
    reg  [5:0] cut;
    wire [5:0] held = {5'd0, staged_kept[0]} + {5'd0, staged_kept[1]} + {1'b0, jobs_kept[0]} + {1'b0, jobs_kept[1]};
    wire       cutting = restore_level && !restore_seen;

    // the power-on reset is no cut
    always @(posedge clk or posedge power_on_reset) begin : held_count
        integer l;

        if (power_on_reset) begin
            staged_kept  <= 2'b00;
            jobs_kept[0] <= 5'd0;
            jobs_kept[1] <= 5'd0;
            held_1       <= 6'd0;
            held_2       <= 6'd0;
            restore_seen <= 1'b1;
            cut          <= 6'd0;
        end else begin
            staged_kept  <= (verdict_valid & {verdict_action[5], verdict_action[1]}) | (stage_valid & ~take_stage);
            for (l = 0; l < 2; l = l + 1)
                jobs_kept[l] <= (cutting ? 5'd0 : jobs_kept[l]) + {4'd0, accept && pick == l[0]} - {4'd0, head_pop[l]};
            held_1       <= held;
            held_2       <= held_1;
            restore_seen <= restore_level;
            cut          <= cutting ? held_2 : 6'd0;
        end
    end

    // drops are counted one cycle after they are pulsed
    wire [1:0] stale_pops = head_copied & head_stale;
    reg  [1:0] drop_count;
    always @(posedge clk or posedge power_on_reset)
        if (power_on_reset) begin
            capture_drops <= 32'd0;
            capture_drop  <= 1'b0;
            drop_count    <= 2'd0;
        end else begin
            drop_count    <= {1'b0, drop} + {1'b0, stale_pops[0]} + {1'b0, stale_pops[1]};
            capture_drops <= capture_drops + {30'd0, drop_count} + {26'd0, cut};
            capture_drop  <= drop | (|stale_pops) | (cutting && held_2 != 6'd0);
        end

    // published FIFO pointers follow the committed ones one entry per cycle
    reg [9:0] published [0:1];
    reg [9:0] read_sync_1 [0:1];
    reg [9:0] read_sync_2 [0:1];
    reg [9:0] gray_decoded [0:1];

    always @* begin : gray_decode
        integer l, bit_index;

        for (l = 0; l < 2; l = l + 1) begin
            gray_decoded[l][9] = read_sync_2[l][9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                gray_decoded[l][bit_index] = gray_decoded[l][bit_index + 1] ^ read_sync_2[l][bit_index];
        end
    end

    always @(posedge clk or posedge pointer_reset) begin : publish
        integer l;

        if (pointer_reset) begin
            for (l = 0; l < 2; l = l + 1) begin
                published[l]   <= 10'd0;
                read_sync_1[l] <= 10'd0;
                read_sync_2[l] <= 10'd0;
                read_seen[l]   <= 10'd0;
            end
            write_gray <= 20'd0;
        end else
            for (l = 0; l < 2; l = l + 1) begin
                if (published[l] != committed_pointer[l])
                    published[l] <= published[l] + 10'd1;
                write_gray[10*l +: 10] <= published[l] ^ {1'b0, published[l][9:1]};
                read_sync_1[l] <= read_gray[10*l +: 10];
                read_sync_2[l] <= read_sync_1[l];
                read_seen[l]   <= gray_decoded[l];
            end
    end

    // RING_WRITE, held data under a request toggle
    wire        ring_write_seen;
    reg  [23:0] ring_write_word;

    sync_bit u_ring_write (
        .clk(clk),
        .reset(pointer_reset),
        .in(ring_write_toggle),
        .out(ring_write_seen)
    );

    always @(posedge clk or posedge pointer_reset)
        if (pointer_reset) begin
            ring_write_word        <= 24'd0;
            ring_write_acknowledge <= 1'b0;
        end else if (ring_write_seen != ring_write_acknowledge) begin
            ring_write_word        <= ring_write_value;
            ring_write_acknowledge <= ring_write_seen;
        end

    assign ring_write = {6'd0, ring_write_word, 2'd0};

    // host read buffer, core side: one held word, thrown away when fetched before the last restart
    wire word_seen;
    reg  word_present;
    reg  word_present_epoch;

    sync_bit u_word (
        .clk(clk),
        .reset(pointer_reset),
        .in(word_toggle),
        .out(word_seen)
    );

    assign capture_available = word_present & (word_present_epoch == restart_toggle);

    always @(posedge clk or posedge pointer_reset)
        if (pointer_reset) begin
            word_present       <= 1'b0;
            word_present_epoch <= 1'b0;
            word_acknowledge   <= 1'b0;
            restart_toggle     <= 1'b0;
            restart_value      <= 24'd0;
        end else begin
            if (!word_present && word_seen != word_acknowledge) begin
                word_present       <= 1'b1;
                word_present_epoch <= word_epoch;
            end else if (word_present && (capture_take || word_present_epoch != restart_toggle)) begin
                word_present     <= 1'b0;
                word_acknowledge <= ~word_acknowledge;
            end

            if (ring_read_written && !flush_overrides) begin
                restart_toggle <= ~restart_toggle;
                restart_value  <= ring_read[25:2];
            end
        end

    always @(posedge clk)
        if (!word_present)
            capture_word <= word_value;

    wire unused = &{1'b0, ring_read[31:26], ring_read[1:0], verdict_token[42:39], verdict_token[34],
                    verdict_token[19:16], verdict_token[11]};

endmodule

`default_nettype wire
