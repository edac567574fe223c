# Tile port budgets at the cluster

# The tile's budgets, as its own constraints set them
set tile_spine_share [expr {0.6 * $core_period}]
set tile_station_min 25
set tile_station_hold 30

# Count the clock uncertainty once. The tile's own analysis subtracts it from its share, and the budget tables compare
# without it. The budget model's arcs give it back by these amounts (mk/budget_model.mk).
set setup_allowance 30
set hold_allowance 8

# Time the tile pins against the tile's budget model (scripts/budget_model.py), which the layout flow reads in place of
# the tile's timing view. Each station pin's arc runs from the tile's clock pin: the insertion delay of the tile's own
# tree, measured on its layout at the corner, plus the budget share. Launch and capture of every budget check then share
# the top's tree down to their branch point, and the timer credits the common path. Stop where the real view is linked,
# since its arcs are the tile's present timing and no budget.
set tile_cells [get_lib_cells -quiet */mxe_tile]
if {![llength $tile_cells] || [lsearch -not -glob [lmap cell $tile_cells {get_full_name $cell}] mxe_tile_budget_*/mxe_tile] >= 0} {
  error "mxe_cluster_budgets.sdc: the tile's budget model is not read, only [lmap cell $tile_cells {get_full_name $cell}]"
}

# Keep the on-chip derate off the budget arcs. The insertion delay in each arc is the tile's own tree, whose variation
# the tile's analysis covers against its own edge, and the budget share is a fixed figure, so a derate would only move
# the budget by 5% of the arc.
set_timing_derate -early 1.0 -cell_delay $tile_cells
set_timing_derate -late 1.0 -cell_delay $tile_cells
