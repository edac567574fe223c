# Tie the enable of the tile's store gate to 1 (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating idle: tile_nw.u_store_gate
s/    \.enable     (st_load || !rst_n),/    .enable     (1'b1),/
