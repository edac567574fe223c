# Drop the reset term of the first return stations' gates, which then stay shut in reset (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating reset: g_return\[0\].u_up1_data_gate
s/tile_st_valid\[t\] || tile_tout_valid\[t\] || bist_run || !core_reset_n/tile_st_valid[t] || tile_tout_valid[t] || bist_run || 1'b0/
