# Port budgets, bad case

# Make the top's own cells five times faster at the early corner, so station outputs reach the tile pins before the
# tiles' minimum delay
source constraints/mxe_cluster_func.sdc
set_timing_derate -early 0.2 -cell_delay -net_delay [get_cells -filter "ref_name != mxe_tile" *]
