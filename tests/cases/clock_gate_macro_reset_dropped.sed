# Drop the reset term of every SRAM macro's clock gate, which then stays shut in reset (rtl/tile/mxe_sram_wrap.sv)
# Expected: FAIL clock_gating reset: tile_nw.g_bank\[0\].u_bank_a.g_256x64.u_macro has 0 idle edges at its clk pin, predicted [1-9]
s/    \.enable     (macro_ce || !rst_n),/    .enable     (macro_ce || 1'b0),/
