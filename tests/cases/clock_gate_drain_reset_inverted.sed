# Invert the reset term of the drain gate in every tile, which then opens at every edge out of reset (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating idle: tile_nw.u_drain_gate
s/    \.enable     (drain_window || !rst_n),/    .enable     (drain_window || rst_n),/
