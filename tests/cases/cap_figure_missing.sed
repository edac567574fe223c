# A power check without its power_mw
# Run: mxe_cluster
# Expected: FAIL power_cap mxe_cluster: .*the power check has no power_mw
/^    "power_mw": {/,/^    }/d
