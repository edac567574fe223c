# The checks open at the first edge with rst_n at 0, which a random start of the cluster's unreset reset path can make up
# Start: 7
# Module: mxe_cluster
# Verdict: failed, on contract_tin
s/^    if (contract_edges == 3'd5 && !rst_n)$/    if (!rst_n)/
