`default_nettype none

module sdram_io (
    input  wire        clk,
    input  wire        capture_clk,
    input  wire        reset,

    input  wire        io_cke,
    input  wire [3:0]  io_command,
    input  wire [1:0]  io_bank,
    input  wire [12:0] io_address,
    input  wire [3:0]  io_mask,
    input  wire [31:0] io_write_data,
    input  wire        io_drive,
    output reg  [31:0] io_read_data,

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

    // forwarded clock, inverted so that the SDRAM samples half a period after each launch
    ODDRX1F u_clock (
        .SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk)
    );

    // command, address and mask in the I/O registers
    (* syn_useioff = 1 *) reg        cke_out;
    (* syn_useioff = 1 *) reg [3:0]  command_out;
    (* syn_useioff = 1 *) reg [1:0]  bank_out;
    (* syn_useioff = 1 *) reg [12:0] address_out;
    (* syn_useioff = 1 *) reg [3:0]  mask_out;

    always @(posedge clk or posedge reset)
        if (reset) begin
            cke_out <= 1'b0;
            command_out <= 4'b1111;
        end else begin
            cke_out <= io_cke;
            command_out <= io_command;
        end

    always @(posedge clk) begin
        bank_out <= io_bank;
        address_out <= io_address;
    end

    // The capture path writes whole words, so the four mask bits carry one value and
    // synthesis merged their flip-flops into one, which no I/O register can take. Each
    // bit has a process of its own, kept.
    genvar mask_index;
    generate
        for (mask_index = 0; mask_index < 4; mask_index = mask_index + 1) begin : mask
            (* keep *)
            always @(posedge clk)
                mask_out[mask_index] <= io_mask[mask_index];
        end
    endgenerate

    assign sdram_cke = cke_out;
    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_out;
    assign sdram_ba = bank_out;
    assign sdram_a = address_out;
    assign sdram_dqm = mask_out;

    // The I/O logic of a pin has one clock and the DQ inputs take the capture clock there, so
    // write data and its enable leave from fabric flip-flops with nothing between them and the pad.
    reg [31:0] data_out;

    always @(posedge clk)
        data_out <= io_write_data;

    // read capture, then the falling and the rising edge of clk
    wire [31:0] dq_in;
    (* syn_useioff = 1 *) reg [31:0] capture;
    reg [31:0] transfer;

    always @(posedge capture_clk)
        capture <= dq_in;

    always @(negedge clk)
        transfer <= capture;

    always @(posedge clk)
        io_read_data <= transfer;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq
            // one enable per pin, kept apart so that synthesis does not merge them
            (* keep = "true" *) reg release_out;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    release_out <= 1'b1;
                else
                    release_out <= ~io_drive;

            BB u_pad (
                .I(data_out[bit_index]), .T(release_out), .O(dq_in[bit_index]), .B(sdram_dq[bit_index])
            );
        end
    endgenerate

endmodule

`default_nettype wire
