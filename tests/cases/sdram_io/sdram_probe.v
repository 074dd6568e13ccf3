`default_nettype none

// the sdram pin stage alone, fed from a scrambled shift register so that no pin register
// equals another flip-flop and every one can go into its i/o logic
module sdram_probe (
    input  wire        clk,
    input  wire        capture_clk,
    input  wire        reset,
    input  wire        serial_in,
    output reg         parity,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    reg  [58:0] shift;
    wire [57:0] stimulus = shift[57:0] ^ shift[58:1];
    wire [31:0] read_data;

    always @(posedge clk) begin
        shift <= {shift[57:0], serial_in};
        parity <= ^read_data;
    end

    sdram_io u_sdram_io (
        .clk(clk), .capture_clk(capture_clk), .reset(reset),
        .io_cke(stimulus[0]), .io_command(stimulus[4:1]), .io_bank(stimulus[6:5]),
        .io_address(stimulus[19:7]), .io_mask(stimulus[23:20]), .io_write_data(stimulus[55:24]),
        .io_drive(stimulus[57]), .io_read_data(read_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

endmodule

`default_nettype wire
