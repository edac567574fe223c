# Invert bit 0 of the BIST address at the tile's input register (rtl/tile/mxe_tile.sv)
# Run: +test=bist_fault +sram_fault=g_bank[0] +sram_march
# Expected: March C- operation 0 is w at 1, expected w0 at 0
s/    bist_addr_q <= bist_addr;/    bist_addr_q <= bist_addr ^ 8'd1;/
