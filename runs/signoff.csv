name,figure,value
spmv_core,bench_accumulate_loop_cycles,6
spmv_core,bench_chain_hop_cycles,5
spmv_core,bench_spmv_cycles,2008
spmv_core,bench_spmv_end_ns,6052
spmv_core,bench_spmv_nonzeros,7200
spmv_core,bench_spmv_start_ns,3691
spmv_core,cell_area_um2,5034.34
spmv_core,core_area_um2,54245.1
spmv_core,die_area_um2,54753.1
spmv_core,excepted_endpoints,76
spmv_core,exceptions,18
spmv_core,hold_slack_ns,0.005476
spmv_core,max_delays_ns,6.176
spmv_core,period_ns,1.176
spmv_core,power_mw,137.803
spmv_core,setup_slack_ns,0.05187
spmv_core,spmv_nonzeros_per_cycle,3.58566
spmv_core,synth_cells,35500
spmv_core,timed_endpoints,24236
spmv_core,wire_length_um,309615
spmv_core_revb,bench_accumulate_loop_cycles,6
spmv_core_revb,bench_chain_hop_cycles,5
spmv_core_revb,bench_spmv_cycles,2008
spmv_core_revb,bench_spmv_end_ns,6052
spmv_core_revb,bench_spmv_nonzeros,7200
spmv_core_revb,bench_spmv_start_ns,3691
spmv_core_revb,cell_area_um2,5085.72
spmv_core_revb,core_area_um2,52053.6
spmv_core_revb,die_area_um2,52563.1
spmv_core_revb,excepted_endpoints,76
spmv_core_revb,exceptions,18
spmv_core_revb,hold_slack_ns,0.004258
spmv_core_revb,max_delays_ns,6.176
spmv_core_revb,period_ns,1.176
spmv_core_revb,power_mw,137.822
spmv_core_revb,setup_slack_ns,0.027657
spmv_core_revb,spmv_nonzeros_per_cycle,3.58566
spmv_core_revb,synth_cells,35500
spmv_core_revb,timed_endpoints,24236
spmv_core_revb,wire_length_um,322624
spmv_lane,bench_accumulate_loop_cycles,6
spmv_lane,bench_chain_hop_cycles,5
spmv_lane,bench_spmv_cycles,2008
spmv_lane,bench_spmv_end_ns,6052
spmv_lane,bench_spmv_nonzeros,7200
spmv_lane,bench_spmv_start_ns,3691
spmv_lane,cell_area_um2,2717.03
spmv_lane,core_area_um2,8775.99
spmv_lane,die_area_um2,9000.88
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005214
spmv_lane,period_ns,1.176
spmv_lane,power_mw,29.1515
spmv_lane,setup_slack_ns,0.013331
spmv_lane,synth_cells,20045
spmv_lane,timed_endpoints,11916
spmv_lane,wire_length_um,101909
