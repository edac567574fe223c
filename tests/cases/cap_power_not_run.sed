# A run that left its power check out
# Run: mxe_cluster_1100
# Expected: FAIL power_cap mxe_cluster_1100: .*sign-off did not run its power check
s/"not_run": \[\]/"not_run": ["power"]/
/^  "power": {/,/^  }/d
