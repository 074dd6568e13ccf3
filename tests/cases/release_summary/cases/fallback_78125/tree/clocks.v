module core_pll_setting (input wire ref_clk, output wire core_clk);
    EHXPLLL #(
        .CLKI_DIV(8),
        .CLKFB_DIV(25),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(8)
    ) u_core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .CLKOP(core_clk)
    );
endmodule
