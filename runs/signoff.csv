name,figure,value
dfu,bench_cycles,12542
dfu,bench_cycles_per_pixel,2
dfu,bench_workload_end_ns,23982.5
dfu,bench_workload_start_ns,11099.5
dfu,cell_area_um2,6698.78
dfu,core_area_um2,201741
dfu,die_area_um2,205669
dfu,excepted_endpoints,264
dfu,exceptions,18
dfu,hold_slack_ns,0.007175
dfu,max_delays_ns,11
dfu,period_ns,1
dfu,power_mw,353.166
dfu,setup_slack_ns,0.008975
dfu,synth_cells,29232
dfu,timed_endpoints,34600
dfu,wire_length_um,937838
dfu_eco,bench_cycles,12542
dfu_eco,bench_cycles_per_pixel,2
dfu_eco,bench_workload_end_ns,23982.5
dfu_eco,bench_workload_start_ns,11099.5
dfu_eco,cell_area_um2,6698.78
dfu_eco,core_area_um2,201741
dfu_eco,die_area_um2,205669
dfu_eco,excepted_endpoints,264
dfu_eco,exceptions,18
dfu_eco,hold_slack_ns,0.007175
dfu_eco,max_delays_ns,11
dfu_eco,period_ns,1
dfu_eco,power_mw,353.171
dfu_eco,setup_slack_ns,0.008975
dfu_eco,synth_cells,29232
dfu_eco,timed_endpoints,34600
dfu_eco,wire_length_um,937838
fusion,bench_cycles,12542
fusion,bench_cycles_per_pixel,2
fusion,bench_workload_end_ns,23982.5
fusion,bench_workload_start_ns,11099.5
fusion,cell_area_um2,8162.57
fusion,core_area_um2,18931.5
fusion,die_area_um2,20139
fusion,excepted_endpoints,0
fusion,exceptions,4
fusion,hold_slack_ns,0.005431
fusion,period_ns,1
fusion,power_mw,66.4189
fusion,setup_slack_ns,0.024583
fusion,synth_cells,52198
fusion,timed_endpoints,41664
fusion,wire_length_um,362289
lane,bench_cycles,12542
lane,bench_cycles_per_pixel,2
lane,bench_workload_end_ns,23982.5
lane,bench_workload_start_ns,11099.5
lane,cell_area_um2,10289.8
lane,core_area_um2,24337.9
lane,die_area_um2,25704.4
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.006278
lane,period_ns,1
lane,power_mw,65.1673
lane,setup_slack_ns,0.066037
lane,synth_cells,67575
lane,timed_endpoints,42454
lane,wire_length_um,416834
lane_eco,bench_cycles,12542
lane_eco,bench_cycles_per_pixel,2
lane_eco,bench_workload_end_ns,23982.5
lane_eco,bench_workload_start_ns,11099.5
lane_eco,cell_area_um2,10290.5
lane_eco,core_area_um2,24337.9
lane_eco,die_area_um2,25704.4
lane_eco,eco_cells,7
lane_eco,excepted_endpoints,0
lane_eco,exceptions,4
lane_eco,hold_slack_ns,0.006211
lane_eco,period_ns,1
lane_eco,power_mw,65.1683
lane_eco,setup_slack_ns,0.063129
lane_eco,synth_cells,67253
lane_eco,timed_endpoints,42458
lane_eco,wire_length_um,416926
