# Sounder-MXE tile partition: sign-off configuration of the 1.0 GHz grade
include = ["signoff/mxe_tile.limits.toml", "signoff/mxe_tile_common.toml"]

# Port budgets: every tile port is a flop-to-flop path through a spine station, and the spine takes 60% of the
# period from its station flop to the tile pin and back, the tile 40% from the pin to its own port flop.
# A station input changes no earlier than the station flop's clock-to-output at FF, of which 25 ps (2.5%) is
# budgeted as its minimum delay. The scan ports, which the cluster's chains drive without a station, keep none, and
# their inputs give the spine 70% of the period, since they come from the cluster's own ports.
[[timing.port]]
name = "*"
input_pct = [2.5, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 60.0]

[[mode]]
name = "func"
sdc = ["constraints/mxe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_tile_bist.sdc"]
