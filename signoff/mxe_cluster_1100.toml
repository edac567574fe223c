# Sounder-MXE cluster top: sign-off configuration of the 1.1 GHz grade
include = ["signoff/mxe_cluster_1100.limits.toml", "signoff/mxe_cluster_common.toml"]

# The tile's views, which both grades share; an early run may point here at a placed tile's, by -D tile_views=FOLDER.
# The levels check reads the tile's sign-off run of the same grade.
[vars]
tile_views = "build/mxe_tile/abstract"
tile_run = "build/signoff/mxe_tile_1100"

# Power from the workload run at the grade's core period
[power]
workload = "test=workload +period_ns=0.909"

[[mode]]
name = "func"
sdc = ["constraints/mxe_cluster_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_cluster_1100_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_cluster_1100_bist.sdc"]
