# Open each tile's result buffer on another tile's result (rtl/cluster/mxe_gemm_engine.sv)
# Expected: FAIL clock_gating gemm: u_gemm.g_result
s/      \.enable     (tout_valid\[t\] || !rst_n),/      .enable     (tout_valid[3 - t] || !rst_n),/
