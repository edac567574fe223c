# Tile constraints common to all modes

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so their delays take twice the cells' derate.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port loads and drivers
set_load 10 [all_outputs]

# Leave the drivers out when the timing views are written, because the model would count a driver into every arc.
if {![info exists drive_inputs] || $drive_inputs} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

# Give the spine 60% of the period on every port, from its station flop to the tile pin and back.
set outside [expr {0.6 * $period}]

# Inputs by interface: reset, command, load, store, tensor and BIST, launched by the spine's stations
set inputs [get_ports {
  core_rst_n
  op_valid op_cmd[*]
  ld_valid ld_data[*]
  st_rd
  tin_valid tin_data[*]
  bist_en bist_valid bist_we bist_addr[*] bist_data bist_clear
}]
set_input_delay {*}$spine -max $outside $inputs

# Give the station inputs 25 ps of minimum delay. A station flop launches each of them, so no pin changes before
# that flop's clock-to-output at FF (at least 39 ps from station clock to tile pin in the routed cluster).
# The cluster's own hold check on the tile pins, through the timing view, covers any clock skew beyond that.
set station_min 25
set_input_delay {*}$spine -min $station_min $inputs

# Scan inputs, which the cluster's ports drive without a station. The port takes half the shift period outside the
# cluster, and the wire across the top and the enable's tree about 0.7 ns more at SS, so the spine gets 70% of the
# period on these inputs and the tile 30%, which its own enable tree and first scan flops need well under.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outside [expr {0.7 * $period}]
set_input_delay {*}$spine -max $scan_outside $scan_inputs
set_input_delay {*}$spine -min 0 $scan_inputs

# Outputs by interface: command, store, tensor and BIST, captured by the spine's stations
set outputs [get_ports {
  op_done
  st_valid st_data[*]
  tout_valid tout_data[*]
  bist_fail[*]
}]
set_output_delay {*}$spine -max $outside $outputs

# Hold the station outputs for 30 ps after the edge. Every output register gives that with its clock-to-output and
# output buffer at FF: the earliest output changed 39 ps after the edge, clock variation included, on the first layout
# of release 1.1, which leaves the flow's 10 ps of hold margin. The spine's hold repair counts on it.
set station_hold 30
set_output_delay {*}$spine -min [expr {-$station_hold}] $outputs

# Scan outputs, which the cluster's chains and ports take without a station
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$spine -max $outside $scan_outputs
set_output_delay {*}$spine -min 0 $scan_outputs
