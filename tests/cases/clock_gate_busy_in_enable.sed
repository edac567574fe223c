# Hold array_busy at 1 where it opens the array clock gate (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating idle: tile_nw
s/  assign gate_enable = !rst_n || mode_load || array_busy;/  assign gate_enable = !rst_n || mode_load || 1'b1;/
