# Leave the BIST run out of the first data station's gate, which freezes bist_we, bist_addr and bist_data in a run
# Expected: FAIL clock_gating bist_operations: u_down1_data_gate
s/    \.enable     ((|op_valid) || dsp_beat_valid || bist_run || !core_reset_n),/    .enable     ((|op_valid) || dsp_beat_valid || !core_reset_n),/
