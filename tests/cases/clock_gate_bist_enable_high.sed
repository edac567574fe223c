# Hold bist_active at 1 where it opens the BIST clock gate (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating idle: u_bist_gate
s/  assign bist_clock_enable = bist_active || bist_pending/  assign bist_clock_enable = 1'b1 || bist_pending/
