`timescale 1ps / 1ps
`default_nettype none

// behavioural pll: measures CLKI and derives each output from the dividers, feedback from CLKOP
// the parameter and port list is the vendor cell's, so most of it is unused here
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI, CLKFB,
    input  wire PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire STDBY, PLLWAKESYNC, RST,
    input  wire ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP, CLKOS, CLKOS2, CLKOS3,
    output reg  LOCK,
    output wire INTLOCK, REFCLK, CLKINTFB
);

    realtime last_edge;
    realtime input_period;
    integer  input_edges;

    initial begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        LOCK = 1'b0;
        last_edge = 0;
        input_period = 0;
        input_edges = 0;
    end

    always @(posedge CLKI) begin
        if (input_edges > 0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;
        if (input_edges < 64)
            input_edges = input_edges + 1;
        if (input_edges == 64)
            LOCK = 1'b1;
    end

    // vco period from the feedback divider on CLKOP
    function real vco_period(input real period_in);
        vco_period = period_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    endfunction

    task automatic run_output(input integer which, input integer divider, input integer cphase,
                              input integer fphase);
        real half;
        real offset;
        begin
            wait (input_edges >= 4);
            half = vco_period(input_period) * divider / 2.0;
            offset = vco_period(input_period) * (cphase + fphase / 8.0);
            #(offset);
            forever begin
                #(half);
                case (which)
                    0: CLKOP = ~CLKOP;
                    1: CLKOS = ~CLKOS;
                    2: CLKOS2 = ~CLKOS2;
                    default: CLKOS3 = ~CLKOS3;
                endcase
            end
        end
    endtask

    initial if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    initial if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

`default_nettype wire
