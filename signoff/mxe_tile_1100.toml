# Sounder-MXE tile partition: sign-off configuration of the 1.1 GHz grade
include = ["signoff/mxe_tile_1100.limits.toml", "signoff/mxe_tile_common.toml"]

# Port budgets: every tile port is a flop-to-flop path through a spine station, and the spine takes 60% of the
# period from its station flop to the tile pin and back, the tile 40% from the pin to its own port flop.
# A station input changes no earlier than the station flop's clock-to-output at FF, of which 25 ps is budgeted as
# its minimum delay. That is a delay of the flop, not a share of the period, so it stays 25 ps in this grade
# (2.75% of 909 ps). The scan ports, which the cluster's chains drive without a station, keep none, and their
# inputs give the spine 70% of the period, since they come from the cluster's own ports.
[[timing.port]]
name = "*"
input_pct = [2.75, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 60.0]

# Power from the workload run at the grade's core period
[power]
workload = "test=workload +period_ns=0.909"

[[mode]]
name = "func"
sdc = ["constraints/mxe_tile_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_tile_1100_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mxe_tile_1100_bist.sdc"]
