# A latch, which no rule places
# File: power/instances.tsv
# Expected: FAIL power_breakdown: mxe_tile[_a-z0-9]*: no rule places .* (DHLx1_ASAP7_75t_R)
0,/\tAO32x1_ASAP7_75t_R\t/s//\tDHLx1_ASAP7_75t_R\t/
