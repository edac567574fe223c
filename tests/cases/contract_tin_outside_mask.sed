# Every tensor beat also reaches the tiles outside the GEMM's mask, which are not taking beats
# Expected: contract_tin
s/^      tin_valid\[t\] = beat_valid && tile_q == 2'(t);$/      tin_valid[t] = beat_valid \&\& (tile_q == 2'(t) || !mask_q[t]);/
