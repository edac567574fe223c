# Leave the BIST run out of the second return stations' gates, which freezes the fail bits in a run
# Expected: FAIL clock_gating bist: BIST_FAIL reads
s/    \.enable     (up1_st_valid\[t\] || bist_run || !core_reset_n),/    .enable     (up1_st_valid[t] || !core_reset_n),/
