# Leave result_load out of the tile's result gate, which then opens only in reset (rtl/tile/mxe_tile.sv)
# Expected: FAIL clock_gating gemm: tile_sw.u_result_gate
s/    \.enable     (result_load || !rst_n),/    .enable     (!rst_n),/
