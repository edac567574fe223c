# Leave the LOAD beat out of the first lane station's gate, which then opens only in reset (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating load_a0_b1: u_down1_lanes_gate
s/    \.enable     (ld_beat_valid || !core_reset_n),/    .enable     (!core_reset_n),/
