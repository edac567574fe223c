# SRAM slack, bad case: squeezed margin

# Take 950 ps of every cycle as setup uncertainty, which leaves each SRAM path under its 60 ps margin
set_clock_uncertainty -setup 950 [get_clocks core_clk]
