# Port budgets, bad case

# Cut every path through the tiles' BIST pins, which leaves that interface untimed
source constraints/mxe_cluster_bist.sdc
set_false_path -through [get_pins {u_tile_*/bist_*}]
