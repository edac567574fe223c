name,figure,value
mxe_cluster,bench_bist_cycles,2571
mxe_cluster,bench_gemm64_cycles,2311
mxe_cluster,bench_gemm64_end_ns,3529
mxe_cluster,bench_gemm64_start_ns,1218
mxe_cluster,bench_rows,8
mxe_cluster,bench_tensor_latency_cycles,14
mxe_cluster,cell_area_um2,3680.39
mxe_cluster,core_area_um2,48819.9
mxe_cluster,die_area_um2,48925.3
mxe_cluster,excepted_endpoints,466
mxe_cluster,exceptions,15
mxe_cluster,gemm64_cycles_at_8_rows,2311
mxe_cluster,hold_slack_ns,0.006834
mxe_cluster,max_delays_ns,1
mxe_cluster,period_ns,1
mxe_cluster,power_mw,124.254
mxe_cluster,setup_slack_ns,0.099089
mxe_cluster,synth_cells,14969
mxe_cluster,timed_endpoints,44528
mxe_cluster,wire_length_um,271438
mxe_cluster_1100,bench_bist_cycles,2571
mxe_cluster_1100,bench_gemm64_cycles,2311
mxe_cluster_1100,bench_gemm64_end_ns,3529
mxe_cluster_1100,bench_gemm64_start_ns,1218
mxe_cluster_1100,bench_rows,8
mxe_cluster_1100,bench_tensor_latency_cycles,14
mxe_cluster_1100,cell_area_um2,3680.39
mxe_cluster_1100,core_area_um2,48819.9
mxe_cluster_1100,die_area_um2,48925.3
mxe_cluster_1100,excepted_endpoints,466
mxe_cluster_1100,exceptions,15
mxe_cluster_1100,gemm64_cycles_at_8_rows,2311
mxe_cluster_1100,hold_slack_ns,0.006834
mxe_cluster_1100,max_delays_ns,0.909
mxe_cluster_1100,period_ns,0.909
mxe_cluster_1100,power_mw,135.983
mxe_cluster_1100,setup_slack_ns,0.020691
mxe_cluster_1100,synth_cells,14969
mxe_cluster_1100,timed_endpoints,44528
mxe_cluster_1100,wire_length_um,271438
mxe_cluster_eco1,bench_bist_cycles,2571
mxe_cluster_eco1,bench_gemm64_cycles,2311
mxe_cluster_eco1,bench_gemm64_end_ns,3529
mxe_cluster_eco1,bench_gemm64_start_ns,1218
mxe_cluster_eco1,bench_rows,8
mxe_cluster_eco1,bench_tensor_latency_cycles,14
mxe_cluster_eco1,cell_area_um2,4172.8
mxe_cluster_eco1,core_area_um2,48819.9
mxe_cluster_eco1,die_area_um2,48925.3
mxe_cluster_eco1,excepted_endpoints,466
mxe_cluster_eco1,exceptions,15
mxe_cluster_eco1,gemm64_cycles_at_8_rows,2311
mxe_cluster_eco1,hold_slack_ns,0.013778
mxe_cluster_eco1,max_delays_ns,1
mxe_cluster_eco1,period_ns,1
mxe_cluster_eco1,power_mw,190.77
mxe_cluster_eco1,setup_slack_ns,0.037526
mxe_cluster_eco1,synth_cells,19304
mxe_cluster_eco1,timed_endpoints,44363
mxe_cluster_eco1,wire_length_um,281944
mxe_cluster_r6,bench_bist_cycles,2571
mxe_cluster_r6,bench_gemm64_cycles,3383
mxe_cluster_r6,bench_gemm64_end_ns,4701
mxe_cluster_r6,bench_gemm64_start_ns,1318
mxe_cluster_r6,bench_rows,6
mxe_cluster_r6,bench_tensor_latency_cycles,14
mxe_cluster_r6,cell_area_um2,3720.42
mxe_cluster_r6,core_area_um2,43032.7
mxe_cluster_r6,die_area_um2,43132.5
mxe_cluster_r6,excepted_endpoints,466
mxe_cluster_r6,exceptions,15
mxe_cluster_r6,gemm64_cycles_at_8_rows,2537.25
mxe_cluster_r6,hold_slack_ns,0.006922
mxe_cluster_r6,max_delays_ns,1
mxe_cluster_r6,period_ns,1
mxe_cluster_r6,power_mw,119.255
mxe_cluster_r6,setup_slack_ns,0.090743
mxe_cluster_r6,synth_cells,14968
mxe_cluster_r6,timed_endpoints,44153
mxe_cluster_r6,wire_length_um,265005
mxe_tile,bench_bist_cycles,2571
mxe_tile,bench_gemm64_cycles,2311
mxe_tile,bench_gemm64_end_ns,3529
mxe_tile,bench_gemm64_start_ns,1218
mxe_tile,bench_rows,8
mxe_tile,bench_tensor_latency_cycles,14
mxe_tile,cell_area_um2,3547.55
mxe_tile,core_area_um2,9192.4
mxe_tile,die_area_um2,9405.85
mxe_tile,excepted_endpoints,22
mxe_tile,exceptions,6
mxe_tile,hold_slack_ns,0.011071
mxe_tile,period_ns,1
mxe_tile,power_mw,30.1298
mxe_tile,setup_slack_ns,0.118056
mxe_tile,synth_cells,20022
mxe_tile,timed_endpoints,29034
mxe_tile,wire_length_um,157516
mxe_tile_1100,bench_bist_cycles,2571
mxe_tile_1100,bench_gemm64_cycles,2311
mxe_tile_1100,bench_gemm64_end_ns,3529
mxe_tile_1100,bench_gemm64_start_ns,1218
mxe_tile_1100,bench_rows,8
mxe_tile_1100,bench_tensor_latency_cycles,14
mxe_tile_1100,cell_area_um2,3547.55
mxe_tile_1100,core_area_um2,9192.4
mxe_tile_1100,die_area_um2,9405.85
mxe_tile_1100,excepted_endpoints,22
mxe_tile_1100,exceptions,6
mxe_tile_1100,hold_slack_ns,0.011071
mxe_tile_1100,period_ns,0.909
mxe_tile_1100,power_mw,32.9709
mxe_tile_1100,setup_slack_ns,0.027056
mxe_tile_1100,synth_cells,20022
mxe_tile_1100,timed_endpoints,29034
mxe_tile_1100,wire_length_um,157516
mxe_tile_r6,bench_bist_cycles,2571
mxe_tile_r6,bench_gemm64_cycles,3383
mxe_tile_r6,bench_gemm64_end_ns,4701
mxe_tile_r6,bench_gemm64_start_ns,1318
mxe_tile_r6,bench_rows,6
mxe_tile_r6,bench_tensor_latency_cycles,14
mxe_tile_r6,cell_area_um2,2896.23
mxe_tile_r6,core_area_um2,7953.22
mxe_tile_r6,die_area_um2,8151.74
mxe_tile_r6,excepted_endpoints,22
mxe_tile_r6,exceptions,6
mxe_tile_r6,hold_slack_ns,0.011263
mxe_tile_r6,period_ns,1
mxe_tile_r6,power_mw,28.9251
mxe_tile_r6,setup_slack_ns,0.132289
mxe_tile_r6,synth_cells,15991
mxe_tile_r6,timed_endpoints,24690
mxe_tile_r6,wire_length_um,129567
