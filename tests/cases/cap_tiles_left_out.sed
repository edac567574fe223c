# A top whose power counts no tile
# Run: mxe_cluster_1100
# Expected: FAIL power_cap mxe_cluster_1100: .*names no hardened tile
/counts with the .* mW of its own run/d
