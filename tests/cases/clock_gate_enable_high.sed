# Hold the enable of the array clock gate at 1 in every tile (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating idle: tile_nw
s/    \.enable     (gate_enable),/    .enable     (1'b1),/
