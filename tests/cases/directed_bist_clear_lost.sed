# Hold the tile's registered BIST clear at 0, so that a clear leaves the wrappers' fail bits set (rtl/tile/mxe_tile.sv)
# Expected: FAIL directed bist_clear: BIST_CTRL reads
s/      bist_clear_q <= bist_clear;/      bist_clear_q <= 1'b0;/
