# Drop the reset term of the drain gate in every tile, which then stays shut in reset (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating reset: tile_nw.u_drain_gate
s/    \.enable     (drain_window || !rst_n),/    .enable     (drain_window || 1'b0),/
