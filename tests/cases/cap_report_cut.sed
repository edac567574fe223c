# A report cut short
# Run: mxe_cluster
# Expected: FAIL power_cap mxe_cluster: .*report.json can't be read
$d
