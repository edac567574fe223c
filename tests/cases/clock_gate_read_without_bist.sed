# Open the read register's gate for functional reads alone, not for BIST reads (rtl/tile/mxe_sram_wrap.sv)
# Expected: FAIL clock_gating bist: tile_nw.g_bank
s/      read_q <= macro_ce \&\& !macro_we;/      read_q <= macro_ce \&\& !macro_we \&\& !bist_en;/
