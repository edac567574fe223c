name,figure,value
mxe_tile,bench_bist_cycles,2571
mxe_tile,bench_gemm64_cycles,2311
mxe_tile,bench_gemm64_end_ns,3529
mxe_tile,bench_gemm64_start_ns,1218
mxe_tile,bench_rows,8
mxe_tile,bench_tensor_latency_cycles,14
mxe_tile,cell_area_um2,3802.46
mxe_tile,core_area_um2,9523.66
mxe_tile,die_area_um2,9741.77
mxe_tile,excepted_endpoints,0
mxe_tile,exceptions,7
mxe_tile,hold_slack_ns,0.011182
mxe_tile,period_ns,1
mxe_tile,power_mw,45.5461
mxe_tile,setup_slack_ns,0.034466
mxe_tile,synth_cells,20113
mxe_tile,timed_endpoints,28926
mxe_tile,wire_length_um,149745
