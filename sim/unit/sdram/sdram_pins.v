`default_nettype none

// controller and pin stage on the pins of the pin plan, with a request pattern that keeps every path
module sdram_pins (
    input  wire        ref_clk,
    input  wire        reset_n,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,
    output wire        host_irq_n
);

    wire tx_clk, clk, capture_clk, core_clk, locked;

    ipf_clocks u_clocks (
        .ref_clk(ref_clk), .tx_clk(tx_clk), .sdram_clk(clk), .sdram_capture_clk(capture_clk),
        .core_clk(core_clk), .locked(locked)
    );

    wire reset;

    reset_sync u_reset (.clk(clk), .reset_in(!reset_n || !locked), .reset_out(reset));

    // requests
    wire        request_ready, write_next, read_valid, initialized;
    wire [31:0] read_data;
    reg  [23:0] address;
    reg  [31:0] pattern;
    reg  [31:0] sum;

    always @(posedge clk) begin
        if (request_ready)
            address <= address + 24'd8;
        if (write_next)
            pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        if (read_valid)
            sum <= sum ^ read_data;
    end

    assign host_irq_n = ^{sum, initialized, tx_clk, core_clk};

    // units
    wire        io_cke, io_drive;
    wire [3:0]  io_command, io_mask;
    wire [1:0]  io_bank;
    wire [12:0] io_address;
    wire [31:0] io_write_data, io_read_data;

    sdram_controller u_controller (
        .clk(clk), .reset(reset),
        .request_valid(1'b1), .request_ready(request_ready), .request_write(address[15]),
        .request_address(address), .write_next(write_next), .write_data(pattern),
        .write_mask(pattern[7:4]), .read_valid(read_valid), .read_data(read_data),
        .initialized(initialized),
        .io_cke(io_cke), .io_command(io_command), .io_bank(io_bank), .io_address(io_address),
        .io_mask(io_mask), .io_write_data(io_write_data), .io_drive(io_drive),
        .io_read_data(io_read_data)
    );

    sdram_io u_io (
        .clk(clk), .capture_clk(capture_clk), .reset(reset),
        .io_cke(io_cke), .io_command(io_command), .io_bank(io_bank), .io_address(io_address),
        .io_mask(io_mask), .io_write_data(io_write_data), .io_drive(io_drive),
        .io_read_data(io_read_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

endmodule

`default_nettype wire
