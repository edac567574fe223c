# Tie the enable of the first data station's gate to 1 (rtl/cluster/mxe_cluster.sv)
# Expected: FAIL clock_gating idle: u_down1_data_gate
s/    \.enable     ((|op_valid) || dsp_beat_valid || bist_run || !core_reset_n),/    .enable     (1'b1),/
