# Tie the test enable of every SRAM macro's clock gate to 0, which then stays shut in scan (rtl/tile/mxe_sram_wrap.sv)
# Expected: FAIL clock_gating scan: tile_nw.g_bank\[0\].u_bank_a.g_256x64.u_macro has 0 idle edges at its clk pin, predicted [1-9]
/^  mxe_clock_gate u_macro_gate (/,/^  );/ s/    \.test_enable(test_enable),/    .test_enable(1'b0),/
