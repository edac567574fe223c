# Reset array_busy to 1 (rtl/tile/mxe_sequencer.sv)
# Expected: FAIL clock_gating idle: tile_nw
s/^      array_busy <= 1'b0;/      array_busy <= 1'b1;/
