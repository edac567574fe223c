# Invert bit 2 of the address that B1's wrapper registers, for every functional access (rtl/tile/mxe_tile.sv)
# Expected: FAIL directed address_map: tile_nw B1 writes
s/^      \.addr         (b_addr\[bank\]),/      .addr         (b_addr[bank] ^ (bank == 1 ? 8'd4 : 8'd0)),/
