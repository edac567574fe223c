# A power_mw that is no number
# Run: mxe_cluster
# Expected: FAIL power_cap mxe_cluster: .*power_mw 'n/a' is no figure
/"power_mw": {/{n;s/"value": [^,]*/"value": "n\/a"/}
