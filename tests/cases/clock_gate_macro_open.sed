# Tie the enable of every SRAM macro's clock gate to 1, which changes power alone (rtl/tile/mxe_sram_wrap.sv)
# Expected: FAIL clock_gating idle: tile_nw.g_bank\[0\].u_bank_a.g_256x64.u_macro has [0-9]* idle edges at its clk pin, predicted 0
s/    \.enable     (macro_ce || !rst_n),/    .enable     (1'b1),/
