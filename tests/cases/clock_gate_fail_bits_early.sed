# Open the first return stations for the BIST operations instead of the whole run, so they shut before the last compare
# Expected: FAIL clock_gating bist_last_compare: g_return
s/tile_st_valid\[t\] || tile_tout_valid\[t\] || bist_run || !core_reset_n/tile_st_valid[t] || tile_tout_valid[t] || down1_bist_valid || !core_reset_n/
