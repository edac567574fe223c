# Cluster constraints common to all modes

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set control [at_mean_arrival reg_clk]
set core_half [expr {0.5 * $core_period}]
set control_half [expr {0.5 * $control_period}]

# Give a group of ports its delay outside the cluster, with no hold margin outside.
proc port_budget {direction clock delay ports} {
  if {![llength $ports]} return
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# DSP port
port_budget input $core $dsp_budget [get_ports {dsp_in_valid dsp_in_data[*]}]
port_budget output $core $dsp_budget [get_ports {dsp_in_ready dsp_out_valid dsp_out_data[*]}]

# DSP result ready, which fans out to every enable of the output stage
port_budget input $core $dsp_budget [get_ports dsp_out_ready]

# NoC streams
port_budget input $core $noc_budget [get_ports {noc_ld_valid noc_ld_data[*]}]
port_budget output $core $noc_budget [get_ports {noc_ld_ready noc_st_valid noc_st_data[*]}]

# NoC store ready, which fans out to every enable of the output stage
port_budget input $core $noc_budget [get_ports noc_st_ready]

# Report the paths from both ready inputs as a group of their own, so their fan-out shows apart from the port stages.
group_path -name stream_ready -from [get_ports {dsp_out_ready noc_st_ready}]

# Control port
port_budget input $control 2500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
port_budget output $control 2500 [get_ports {reg_ack reg_rdata[*]}]

# Test controls
port_budget input $core $core_half [get_ports {scan_en test_mode}]

# Sort the scan ports by the clock of the flops that they reach, because each chain stays in one clock domain.
set control_flops [lmap flop [all_registers -clock reg_clk -cells] {get_full_name $flop}]
set scan [dict create core,input {} core,output {} control,input {} control,output {}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set flops [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs all]
  } else {
    set flops [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs all]
  }
  set domain core
  foreach flop $flops {
    if {[get_full_name $flop] in $control_flops} {
      set domain control
    }
  }
  dict lappend scan $domain,$direction $port
}

# Scan chains
port_budget input $core $core_half [dict get $scan core,input]
port_budget output $core $core_half [dict get $scan core,output]
port_budget input $control $control_half [dict get $scan control,input]
port_budget output $control $control_half [dict get $scan control,output]

# Crossings between the clocks
# The control port's request and reset acknowledge enter core_clk through two-flop synchronizers, and its held fields are sampled only once the request has passed. Bound these paths to one core cycle.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so a hold check from reg_clk into core_clk means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge, the core reset flag and the read data cross back in the same way. Bound them to one core cycle as well.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks have no phase relation, so a hold check from core_clk into reg_clk means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
if {$test_mode} {
  port_budget input $core $core_half [get_ports core_rst_n]
  port_budget input $control $control_half [get_ports reg_rst_n]
} else {
  # Tie the asynchronous resets to their clocks at 0 ps, only so that the timer counts their synchronizers' first flops as constrained. The bounds below are what binds.
  # Name the clock alone, without the tree's mean arrival, because the bounds ignore clock latency and would otherwise count the tree against the path.
  port_budget input [list -clock core_clk] 0 [get_ports core_rst_n]
  port_budget input [list -clock reg_clk] 0 [get_ports reg_rst_n]

  # core_rst_n is asynchronous and enters only its synchronizer, since test_mode holds the bypass off. Synthesis can fold the bypass into the reset's loads, where case analysis does not cut it, so every path from the pin is bounded to one core cycle.
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports core_rst_n]
  # core_rst_n has no phase relation to core_clk, so its hold check means nothing.
  set_false_path -hold -from [get_ports core_rst_n]
  # reg_rst_n is asynchronous in the same way, and its paths are bounded to one core cycle, well inside a control cycle.
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports reg_rst_n]
  # reg_rst_n has no phase relation to reg_clk, so its hold check means nothing.
  set_false_path -hold -from [get_ports reg_rst_n]
}

# Time the tile pins against the tiles' own budgets as well, where the layout flow asks for it
if {[info exists ::tile_budgets] && $::tile_budgets} {
  source [file join $here mxe_cluster_budgets.sdc]
}
