# Open every SRAM macro's clock gate on the functional chip enable alone, so BIST accesses lose their edge (rtl/tile/mxe_sram_wrap.sv)
# Expected: FAIL clock_gating bist_operations: tile_nw.g_bank\[0\].u_bank_a.g_256x64.u_macro lost [1-9][0-9]* of [0-9]* accesses
s/    \.enable     (macro_ce || !rst_n),/    .enable     (ce_q || !rst_n),/
