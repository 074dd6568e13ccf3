`default_nettype none

module ipf_clocks (
    input  wire ref_clk,
    output wire tx_clk,
    output wire sdram_clk,
    output wire sdram_capture_clk,
    output wire core_clk,
    output wire locked
);

    // tx and sdram pll, vco 500 MHz
    // capture clock lags sdram_clk by 324 degrees, the centre of the read window: 4 coarse steps of 72 and 4 fine steps of 9
    wire io_locked;

    // ref_clk sits on the upper-left pll's dedicated input, so this pll is held there
    (* LOC = "EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(8),
        .CLKOS2_FPHASE(4)
    ) u_io_pll (
        .RST(1'b0), .STDBY(1'b0),
        .CLKI(ref_clk), .CLKFB(tx_clk),
        .CLKOP(tx_clk), .CLKOS(sdram_clk), .CLKOS2(sdram_capture_clk), .CLKOS3(),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(io_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // core pll, vco 625 MHz
    wire core_locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "78.125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(8),
        .CLKFB_DIV(25),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(7),
        .CLKOP_FPHASE(0)
    ) u_core_pll (
        .RST(1'b0), .STDBY(1'b0),
        .CLKI(ref_clk), .CLKFB(core_clk),
        .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign locked = io_locked & core_locked;

endmodule

`default_nettype wire
