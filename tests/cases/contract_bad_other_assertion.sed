# The beats outside the mask of contract_tin_outside_mask, named against the GEMM start assertion
# Expected: contract_gemm
# Verdict: does not fail on contract_gemm
s/^      tin_valid\[t\] = beat_valid && tile_q == 2'(t);$/      tin_valid[t] = beat_valid \&\& (tile_q == 2'(t) || !mask_q[t]);/
