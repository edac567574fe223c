# Every real-mode B beat goes to the next tile of the mask, so results go wrong and the bench sees the breach by itself
# Expected: contract_tin
# Verdict: is seen without the assertions
s/^      tin_valid\[t\] = beat_valid && tile_q == 2'(t);$/      tin_valid[t] = beat_valid \&\& (second_q \&\& !complex_q ? next_tile : tile_q) == 2'(t);/
