name,figure,value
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
