# Leave the LOAD beat out of the A banks' access enable (rtl/tile/mxe_sequencer.sv)
# Expected: FAIL clock_gating load_a0_b1: tile_nw.g_bank
s/    assign a_access\[bank\] = (issuing \&\& a_next\[8\] == bank\[0\]) || a_load;/    assign a_access[bank] = issuing \&\& a_next[8] == bank[0];/
