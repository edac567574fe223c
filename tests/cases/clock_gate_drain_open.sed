# Tie the enable of the drain gate to 1 in every tile (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating idle: tile_nw.u_drain_gate
s/    \.enable     (drain_window || !rst_n),/    .enable     (1'b1),/
