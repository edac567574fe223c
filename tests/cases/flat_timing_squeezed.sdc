# Flat timing, bad case: squeezed period

# Take 950 ps of every core cycle as setup uncertainty, which no layout meets
set_clock_uncertainty -setup 950 [get_clocks core_clk]
