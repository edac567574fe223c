# Flat timing, bad case

# Take 950 ps of every core cycle as setup uncertainty, which no layout meets
source constraints/mxe_cluster_func.sdc
set_clock_uncertainty -setup 950 [get_clocks core_clk]
