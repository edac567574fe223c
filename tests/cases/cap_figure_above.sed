# The 1.1 GHz run's power_mw above its cap
# Run: mxe_cluster_1100
# Expected: FAIL power_cap mxe_cluster_1100: 152.40 mW, above its cap
/"power_mw": {/{n;s/"value": [^,]*/"value": 152.4/}
s/"text": "144.1 mW on/"text": "152.4 mW on/
