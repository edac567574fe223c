# A register whose switching power is no number
# File: power/instances.tsv
# Expected: FAIL power_breakdown: .*line 3: unparsed power figure
2a\
u_array.extra_q$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1.1e-06\t-\t2.7e-09\t1.1e-06
