# Set array_busy instead of clearing it when a GEMM finishes (rtl/tile/mxe_sequencer.sv)
# Expected: FAIL clock_gating after_gemm: tile_sw
s/^        array_busy <= 1'b0;/        array_busy <= 1'b1;/
