# Tile port budgets at the cluster

# The tile's budgets, as its own constraints set them
set tile_spine_share [expr {0.6 * $core_period}]
set tile_station_min 25
set tile_station_hold 30

# Count the clock uncertainty once. The tile's own analysis subtracts it from its share, and the budget tables compare
# without it.
set setup_allowance 30
set hold_allowance 8

# Time the tile pins against the budgets, from the mean clock arrival, which the tree balances with the tiles' registers.
# An output delay at a tile input takes the place of the view's check there, which the budget contains. An input delay
# at a tile output launches beside the view's own arc.
foreach tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
  set inputs [get_pins [lmap pin {core_rst_n op_valid op_cmd[*] ld_valid ld_data[*] st_rd tin_valid tin_data[*]
                                   bist_en bist_valid bist_we bist_addr[*] bist_data bist_clear} {string cat $tile/ $pin}]]
  set outputs [get_pins [lmap pin {op_done st_valid st_data[*] tout_valid tout_data[*] bist_fail[*]} {string cat $tile/ $pin}]]
  set_output_delay {*}$core -max [expr {$core_period - $tile_spine_share - $setup_allowance}] $inputs
  set_output_delay {*}$core -min [expr {$hold_allowance - $tile_station_min}] $inputs
  set_input_delay {*}$core -max [expr {$core_period - $tile_spine_share - $setup_allowance}] $outputs
  set_input_delay {*}$core -min [expr {$tile_station_hold + $hold_allowance}] $outputs
}
