`default_nettype none

module qspi_slave (
    input  wire        power_on_reset,
    input  wire        core_running,

    input  wire        sck,
    input  wire        cs_n,
    input  wire [3:0]  io_in,
    output wire [3:0]  io_out,
    output wire [3:0]  io_release,

    output reg         request_toggle,
    output reg  [1:0]  request_kind,
    output reg  [23:0] request_address,
    output reg  [31:0] request_data,
    output reg         request_clear,
    output reg  [3:0]  request_tag,
    input  wire        acknowledge_toggle,
    input  wire [31:0] response_data,
    input  wire        response_failed,
    input  wire        response_empty
);

    localparam KIND_READ    = 2'd0;
    localparam KIND_WRITE   = 2'd1;
    localparam KIND_TABLE   = 2'd2;
    localparam KIND_CAPTURE = 2'd3;

    localparam PHASE_COMMAND = 3'd0;
    localparam PHASE_ADDRESS = 3'd1;
    localparam PHASE_DUMMY   = 3'd2;
    localparam PHASE_READ    = 3'd3;
    localparam PHASE_WRITE   = 3'd4;
    localparam PHASE_IGNORE  = 3'd5;

    // capture request flags in request_data
    localparam [31:0] CAPTURE_RESTART = 32'd1;
    localparam [31:0] CAPTURE_FETCH   = 32'd2;

    // Handshake state seen from sck. The handshake, the held request and a clear in flight
    // outlast every reset, the power-on reset too, so that a rule clear cut by a reset is
    // sent again once the core runs, and one that the core answered is not.
    wire acknowledge_synced;

    sync_bit #(.STAGES(2)) u_acknowledge_sync (
        .clk(sck), .reset(1'b0), .in(acknowledge_toggle), .out(acknowledge_synced)
    );

    // set by the core reset without an sck edge, so that a read that overlaps
    // a core reset is never reported ready. the power-on reset counts as one
    reg  reset_flag;
    wire reset_seen;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_reset_flag_sync (
        .clk(sck), .reset(power_on_reset), .in(reset_flag), .out(reset_seen)
    );

    // no request leaves from the power-on reset until two edges after it, as the core could
    // not take it, while one already in flight is kept and answered after the release
    wire power_on_seen;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_power_on_sync (
        .clk(sck), .reset(power_on_reset), .in(1'b0), .out(power_on_seen)
    );

    wire channel_idle = acknowledge_synced == request_toggle && !power_on_seen;

    // low from the start of a core reset until two edges after it ends
    wire core_up;

    sync_bit #(.STAGES(2)) u_core_up_sync (
        .clk(sck), .reset(~core_running), .in(1'b1), .out(core_up)
    );

    // transaction state, cleared while chip select is high
    reg [2:0]  phase;
    reg [3:0]  count;
    reg [1:0]  kind;
    reg [23:0] address;
    reg        issued;
    reg        word_valid;
    reg        drive;
    reg [39:0] shift_out;
    reg [7:0]  last_status;

    // the host leaves 3.7 ns of setup at the pins, so each qspi_io bit reaches its flip-flops
    // through one LUT at most. the clocks that take the last nibble of the address and of a write
    // word are flagged one clock ahead, and the command is decoded from the shift register one
    // clock after its last nibble, where nothing depends on it yet
    reg        address_end;
    reg        write_end;

    reg [27:0] shift_in;
    reg [31:0] sent_word;

    wire [7:0]  command_byte = shift_in[7:0];
    wire [23:0] address_word = {shift_in[19:0], io_in};
    wire [31:0] data_word    = {shift_in, io_in};

    // a read-and-clear request stays in flight until the core answers it. the
    // core answers a rule statistics clear at the edge that writes it back, so
    // a failed answer means that a core reset lost the subtraction, and the same
    // request is sent again once the core is out of reset
    reg  clear_in_flight;
    reg  clear_resent;
    wire clear_lost = clear_in_flight && channel_idle && response_failed;
    wire resend     = clear_lost && core_up;

    wire        is_read      = kind == KIND_READ || kind == KIND_CAPTURE;
    wire        answered     = issued && (channel_idle || clear_resent);
    wire        ready        = issued && channel_idle && !response_failed && !response_empty && !reset_seen;
    wire [23:0] next_address = address + (kind == KIND_TABLE ? 24'd1 : 24'd4);

    // after a core reset, in_reset until the core answers and failed once it
    // has. a request that is being sent again was answered failed
    wire [7:0] decided_status = reset_seen                       ? (answered ? 8'h08 : 8'h04) :
                                !answered                        ? 8'h02 :
                                !channel_idle || response_failed ? 8'h08 :
                                response_empty                   ? 8'h02 : 8'h01;

    // once a word of a burst is flagged, every later word repeats its status
    wire       first_decision = phase == PHASE_DUMMY && count == 4'd15;
    wire       word_decision  = phase == PHASE_READ && count == 4'd9;
    wire [7:0] status_byte    = first_decision || word_valid ? decided_status : last_status;

    // requests
    reg         clear_pending;
    reg  [1:0]  clear_kind;
    reg  [23:0] clear_address;

    wire word_done      = word_decision && word_valid;
    wire first_slot     = (address_end && is_read) || (phase == PHASE_DUMMY && !issued && !first_decision);
    wire issue_first    = first_slot && channel_idle && !clear_pending && !clear_lost;
    wire issue_write    = write_end && channel_idle && !clear_pending && !clear_lost;
    wire issue_next     = (first_decision || word_done) && ready;
    wire issue_clear    = clear_pending && channel_idle && !clear_lost && core_up;
    wire issue_any      = issue_first || issue_write || issue_next || issue_clear;
    wire carries_clear  = issue_clear ? clear_kind != KIND_CAPTURE : issue_next && word_done && kind != KIND_CAPTURE;

    always @(posedge sck or posedge cs_n)
        if (cs_n) begin
            phase       <= PHASE_COMMAND;
            count       <= 4'd0;
            kind        <= KIND_READ;
            address_end <= 1'b0;
            write_end   <= 1'b0;
            address     <= 24'd0;
            issued      <= 1'b0;
            word_valid  <= 1'b0;
            drive       <= 1'b0;
            shift_out   <= 40'd0;
            last_status <= 8'd0;
        end else begin
            count       <= count + 4'd1;
            shift_out   <= {shift_out[35:0], 4'd0};
            address_end <= phase == PHASE_ADDRESS && count == 4'd4;
            write_end   <= phase == PHASE_WRITE && count == 4'd6;

            case (phase)
            PHASE_COMMAND:
                if (count == 4'd1) begin
                    count <= 4'd0;
                    phase <= PHASE_ADDRESS;
                end

            PHASE_ADDRESS: begin
                if (count == 4'd0)
                    case (command_byte)
                    8'h02: kind <= KIND_WRITE;
                    8'h0B: kind <= KIND_READ;
                    8'h12: kind <= KIND_TABLE;
                    8'h1B: kind <= KIND_CAPTURE;
                    default: begin
                        count <= 4'd0;
                        phase <= PHASE_IGNORE;
                    end
                    endcase
                if (address_end) begin
                    count  <= 4'd0;
                    issued <= issue_first;
                    phase  <= is_read ? PHASE_DUMMY : PHASE_WRITE;
                end
            end

            // a first request that found the channel busy goes as soon as it is free
            PHASE_DUMMY:
                if (issue_first)
                    issued <= 1'b1;

            PHASE_WRITE:
                if (write_end)
                    count <= 4'd0;

            PHASE_IGNORE:
                count <= 4'd0;

            default: ;
            endcase

            // address, its last nibble from the pins
            if (address_end)
                address <= address_word;
            else if (write_end || first_decision || word_decision)
                address <= next_address;

            // every word of a read goes out behind its own status byte, decided
            // at the last clock before it
            if (first_decision || word_decision) begin
                count       <= 4'd0;
                phase       <= PHASE_READ;
                drive       <= 1'b1;
                issued      <= issue_next;
                word_valid  <= ready;
                last_status <= status_byte;
                shift_out   <= {status_byte, ready ? response_data : 32'd0};
            end
        end

    // shifters, no reset needed. sent_word changes only with a valid word, so
    // it still holds the amount of a held clear when that is sent
    always @(posedge sck) begin
        shift_in <= data_word[27:0];
        if ((first_decision || word_decision) && ready)
            sent_word <= response_data;
    end

    // a clear that cannot go with the next request is held, across chip select,
    // until the channel is free and the core out of reset, and other requests
    // wait behind it so that no read overtakes it
    initial begin
        clear_pending = 1'b0;
        clear_kind    = KIND_READ;
        clear_address = 24'd0;
    end

    always @(posedge sck)
        if (word_done && !ready) begin
            clear_pending <= 1'b1;
            clear_kind    <= kind;
            clear_address <= next_address;
        end else if (issue_clear)
            clear_pending <= 1'b0;

    initial begin
        clear_in_flight = 1'b0;
        clear_resent    = 1'b0;
    end

    always @(posedge sck) begin
        if (issue_any)
            clear_in_flight <= carries_clear;
        else if (channel_idle && !response_failed)
            clear_in_flight <= 1'b0;
        clear_resent <= resend || (clear_resent && !channel_idle);
    end

    // only the first request of a read and a write request take a nibble from the pins, each
    // only when no clear is held, so the choice depends on flip-flops alone. the choice and the
    // other contents are kept as nets of their own, which leaves one LUT between each pin and
    // the held request
    (* keep *) wire address_from_pins = address_end && is_read && !clear_pending;
    (* keep *) wire data_from_pins    = write_end && !clear_pending;

    (* keep *) wire [23:0] other_address = issue_first || issue_write ? address :
                                           issue_clear ? clear_address : next_address;
    (* keep *) wire [31:0] other_data    = issue_first ? (kind == KIND_CAPTURE ? CAPTURE_RESTART | CAPTURE_FETCH : 32'd0) :
                                           (issue_clear ? clear_kind : kind) != KIND_CAPTURE ? sent_word :
                                           issue_clear ? 32'd0 : CAPTURE_FETCH;

    // a request in 0x300008 to 0x304004 clears the rule word two behind it
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] clear_request_address = issue_clear ? clear_address : next_address;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        rule_clear = clear_request_address[1:0] == 2'b00 &&
                             (clear_request_address[23:14] == 10'h0C0 ? clear_request_address[13:3] != 11'd0 :
                              clear_request_address[23:14] == 10'h0C1 && clear_request_address[13:3] == 11'd0);

    // held request, changed only while the channel is idle. a request sent
    // again keeps its contents, and its tag tells the statistics unit whether
    // it has already subtracted that clear
    initial begin
        request_toggle  = 1'b0;
        request_kind    = KIND_READ;
        request_address = 24'd0;
        request_data    = 32'd0;
        request_clear   = 1'b0;
        request_tag     = 4'd0;
    end

    always @(posedge sck)
        if (resend)
            request_toggle <= ~request_toggle;
        else if (issue_any) begin
            request_toggle  <= ~request_toggle;
            request_kind    <= issue_clear ? clear_kind : kind;
            request_address <= address_from_pins ? address_word : other_address;
            request_data    <= data_from_pins ? data_word : other_data;
            request_clear   <= issue_clear || word_done;
            if (carries_clear && rule_clear)
                request_tag <= request_tag + 4'd1;
        end

    wire transaction_start = phase == PHASE_COMMAND && count == 4'd0;

    always @(posedge sck or negedge core_running)
        if (!core_running)
            reset_flag <= 1'b1;
        else if (transaction_start || issue_first || issue_next)
            reset_flag <= 1'b0;

    // Launch on the falling edge for a full half period of host setup, from registers in the
    // I/O logic of the pads. Each line has its own release register, high while the line is
    // released, kept apart so that synthesis does not merge the four.
    (* syn_useioff = 1 *) reg [3:0] data_out;

    always @(negedge sck or posedge cs_n)
        if (cs_n)
            data_out <= 4'd0;
        else
            data_out <= shift_out[39:36];

    assign io_out = data_out;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : lines
            (* syn_useioff = 1, keep = "true" *) reg release_out;

            (* keep *)
            always @(negedge sck or posedge cs_n)
                if (cs_n)
                    release_out <= 1'b1;
                else
                    release_out <= !drive;

            assign io_release[line] = release_out;
        end
    endgenerate

endmodule

`default_nettype wire
