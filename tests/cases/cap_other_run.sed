# Power from another bench run than the workload
# Run: mxe_cluster
# Expected: FAIL power_cap mxe_cluster: .*not from the workload at TT
/"text": .* mW on the run /s/test=workload/test=regs/
