# Sounder-MXE cluster top: sign-off configuration of the 1.0 GHz grade
include = ["signoff/mxe_cluster.limits.toml", "signoff/mxe_cluster_common.toml"]

# The tile's views, which both grades share; an early run may point here at a placed tile's, by -D tile_views=FOLDER.
# The levels check reads the tile's sign-off run of the same grade.
[vars]
tile_views = "build/mxe_tile/abstract"
tile_run = "build/signoff/mxe_tile"

[[mode]]
name = "func"
sdc = ["constraints/mxe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_cluster_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_cluster_bist.sdc"]
