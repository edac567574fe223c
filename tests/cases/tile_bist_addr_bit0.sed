# Invert bit 0 of the BIST address at the tile's input register (rtl/tile/mxe_tile.sv)
s/    bist_addr_q <= bist_addr;/    bist_addr_q <= bist_addr ^ 8'd1;/
