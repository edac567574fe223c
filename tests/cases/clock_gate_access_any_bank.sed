# Open the access registers of both A banks for a GEMM that reads one (rtl/tile/mxe_sequencer.sv)
# Expected: FAIL clock_gating systolic_a1_b0: tile_nw.g_bank
s/    assign a_access\[bank\] = (issuing \&\& a_next\[8\] == bank\[0\]) || a_load;/    assign a_access[bank] = issuing || a_load;/
