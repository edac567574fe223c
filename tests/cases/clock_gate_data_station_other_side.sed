# Open each side's second data station for tensor beats of any tile (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating gemm: g_side
s/(|down1_tin_valid\[T1:T0\])/(|down1_tin_valid)/
